// ----------------------------------------------------------------------
// test_ctrl.sv    Reset synchronizers, scan mode and scan outputs
// ----------------------------------------------------------------------

module test_ctrl (
    input  logic       core_clk,
    input  logic       sym_clk,
    input  logic       rst_n,

    input  logic       test_mode,
    input  logic       ir_scan_mode,
    input  logic       smp_valid,
    output logic       scan_mode,
    output logic       scan_en,

    output logic       core_rst_n,
    output logic       sym_rst_n,

    input  logic [7:0] func_soft_lo,
    output logic [7:0] out_soft_lo
);

    // ------------------------------------------------------------------
    // Scan mode and scan enable
    // ------------------------------------------------------------------

    // No flip-flop may sit in this path, because a scan shift would clear it
    // and end scan mode in the middle of a pattern.
    assign scan_mode = test_mode && ir_scan_mode;

    logic scan_en_raw;
    assign scan_en_raw = smp_valid && scan_mode;

    (* keep *)
    sg13g2_buf_4 u_scan_en_buf (
        .A (scan_en_raw),
        .X (scan_en)
    );

    // ------------------------------------------------------------------
    // Reset synchronizers
    // ------------------------------------------------------------------

    logic core_rst_sync;
    logic sym_rst_sync;

    cell_sync2 #(.RESET_VALUE(1'b0)) u_core_rst_sync (
        .clk   (core_clk),
        .rst_n (rst_n),
        .d     (1'b1),
        .q     (core_rst_sync)
    );

    cell_sync2 #(.RESET_VALUE(1'b0)) u_sym_rst_sync (
        .clk   (sym_clk),
        .rst_n (rst_n),
        .d     (1'b1),
        .q     (sym_rst_sync)
    );

    // In scan mode the pad drives the resets, so that the synchronizer
    // flops can be shifted without resetting the chains. Kit muxes keep
    // the reset paths as single cells, free of gate-level glitches.
    (* keep *)
    sg13g2_mux2_1 u_core_rst_mux (
        .A0 (core_rst_sync),
        .A1 (rst_n),
        .S  (scan_mode),
        .X  (core_rst_n)
    );

    (* keep *)
    sg13g2_mux2_1 u_sym_rst_mux (
        .A0 (sym_rst_sync),
        .A1 (rst_n),
        .S  (scan_mode),
        .X  (sym_rst_n)
    );

    // ------------------------------------------------------------------
    // Scan outputs
    // ------------------------------------------------------------------

    // The buffer inputs are tied low here; the stitching step joins them to
    // the chain ends. Kit muxes keep synthesis from folding the constant.
    logic [7:0] scan_out;

    (* keep *)
    sg13g2_buf_1 u_scan_out0 (
        .A (1'b0),
        .X (scan_out[0])
    );

    (* keep *)
    sg13g2_buf_1 u_scan_out1 (
        .A (1'b0),
        .X (scan_out[1])
    );

    (* keep *)
    sg13g2_buf_1 u_scan_out2 (
        .A (1'b0),
        .X (scan_out[2])
    );

    (* keep *)
    sg13g2_buf_1 u_scan_out3 (
        .A (1'b0),
        .X (scan_out[3])
    );

    (* keep *)
    sg13g2_buf_1 u_scan_out4 (
        .A (1'b0),
        .X (scan_out[4])
    );

    (* keep *)
    sg13g2_buf_1 u_scan_out5 (
        .A (1'b0),
        .X (scan_out[5])
    );

    (* keep *)
    sg13g2_buf_1 u_scan_out6 (
        .A (1'b0),
        .X (scan_out[6])
    );

    (* keep *)
    sg13g2_buf_1 u_scan_out7 (
        .A (1'b0),
        .X (scan_out[7])
    );

    (* keep *)
    sg13g2_mux2_1 u_scan_mux0 (
        .A0 (func_soft_lo[0]),
        .A1 (scan_out[0]),
        .S  (scan_mode),
        .X  (out_soft_lo[0])
    );

    (* keep *)
    sg13g2_mux2_1 u_scan_mux1 (
        .A0 (func_soft_lo[1]),
        .A1 (scan_out[1]),
        .S  (scan_mode),
        .X  (out_soft_lo[1])
    );

    (* keep *)
    sg13g2_mux2_1 u_scan_mux2 (
        .A0 (func_soft_lo[2]),
        .A1 (scan_out[2]),
        .S  (scan_mode),
        .X  (out_soft_lo[2])
    );

    (* keep *)
    sg13g2_mux2_1 u_scan_mux3 (
        .A0 (func_soft_lo[3]),
        .A1 (scan_out[3]),
        .S  (scan_mode),
        .X  (out_soft_lo[3])
    );

    (* keep *)
    sg13g2_mux2_1 u_scan_mux4 (
        .A0 (func_soft_lo[4]),
        .A1 (scan_out[4]),
        .S  (scan_mode),
        .X  (out_soft_lo[4])
    );

    (* keep *)
    sg13g2_mux2_1 u_scan_mux5 (
        .A0 (func_soft_lo[5]),
        .A1 (scan_out[5]),
        .S  (scan_mode),
        .X  (out_soft_lo[5])
    );

    (* keep *)
    sg13g2_mux2_1 u_scan_mux6 (
        .A0 (func_soft_lo[6]),
        .A1 (scan_out[6]),
        .S  (scan_mode),
        .X  (out_soft_lo[6])
    );

    (* keep *)
    sg13g2_mux2_1 u_scan_mux7 (
        .A0 (func_soft_lo[7]),
        .A1 (scan_out[7]),
        .S  (scan_mode),
        .X  (out_soft_lo[7])
    );

endmodule
