// ----------------------------------------------------------------------
// out_fifo.sv    Output FIFO to sym_clk and output registers
// ----------------------------------------------------------------------

module out_fifo (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        sym_clk,
    input  logic        sym_rst_n,
    input  logic        scan_en,

    input  logic        wr_en,
    input  logic [15:0] wr_data,
    output logic        wr_full,

    output logic [9:0]  out_soft,
    output logic [2:0]  out_dec,
    output logic        out_valid,
    output logic        out_seg_sync,
    output logic        out_fld_sync
);

    localparam int DEPTH = 16;
    localparam int AW    = 4;

    function automatic logic [AW:0] bin_to_gray(logic [AW:0] bin);
        return bin ^ (bin >> 1);
    endfunction

    // ------------------------------------------------------------------
    // Write side on core_clk
    // ------------------------------------------------------------------

    logic [DEPTH-1:0][15:0] storage;
    logic [AW:0] wr_bin;
    logic [AW:0] wr_gray;
    logic [AW:0] rd_gray_core;
    logic        write;

    assign wr_full = wr_gray == {~rd_gray_core[AW:AW-1], rd_gray_core[AW-2:0]};
    assign write   = wr_en && !wr_full;

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic entry_clk;

        cell_clock_gate u_cg (
            .clk     (core_clk),
            .en      (write && wr_bin[AW-1:0] == AW'(i)),
            .test_en (scan_en),
            .gclk    (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            storage[i] <= wr_data;
        end
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            wr_bin  <= '0;
            wr_gray <= '0;
        end else if (write) begin
            wr_bin  <= wr_bin + 1'b1;
            wr_gray <= bin_to_gray(wr_bin + 1'b1);
        end
    end

    // ------------------------------------------------------------------
    // Pointer synchronizers
    // ------------------------------------------------------------------

    logic [AW:0] rd_bin;
    logic [AW:0] rd_gray;
    logic [AW:0] wr_gray_sym;

    for (genvar i = 0; i <= AW; i++) begin : g_ptr_sync
        cell_sync2 #(.RESET_VALUE(1'b0)) u_wr_sync (
            .clk   (sym_clk),
            .rst_n (sym_rst_n),
            .d     (wr_gray[i]),
            .q     (wr_gray_sym[i])
        );
        cell_sync2 #(.RESET_VALUE(1'b0)) u_rd_sync (
            .clk   (core_clk),
            .rst_n (core_rst_n),
            .d     (rd_gray[i]),
            .q     (rd_gray_core[i])
        );
    end

    // ------------------------------------------------------------------
    // Read side and output registers on sym_clk
    // ------------------------------------------------------------------

    logic        empty;
    logic [15:0] entry;

    assign empty = rd_gray == wr_gray_sym;
    assign entry = empty ? 16'd0 : storage[rd_bin[AW-1:0]];

    always_ff @(posedge sym_clk or negedge sym_rst_n) begin
        if (!sym_rst_n) begin
            rd_bin       <= '0;
            rd_gray      <= '0;
            out_fld_sync <= 1'b0;
            out_seg_sync <= 1'b0;
            out_valid    <= 1'b0;
            out_dec      <= '0;
            out_soft     <= '0;
        end else begin
            if (!empty) begin
                rd_bin  <= rd_bin + 1'b1;
                rd_gray <= bin_to_gray(rd_bin + 1'b1);
            end
            {out_fld_sync, out_seg_sync, out_valid, out_dec, out_soft} <= entry;
        end
    end

endmodule
