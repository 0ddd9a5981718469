// ----------------------------------------------------------------------
// slicer.sv    Final stage, slicer, error and training symbols
// ----------------------------------------------------------------------

module slicer (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,

    input  logic                    slot_run,
    input  logic [3:0]              slot_cyc,

    input  logic                    sym_live,
    input  logic                    sym_valid,
    input  logic                    sym_seg,
    input  logic                    sym_fld,
    input  logic [9:0]              sym_idx,
    input  logic                    sym_fs,
    input  logic [1:0]              sym_class,

    input  logic                    cfg_train,

    input  logic signed [31:0]      ffe_sum,
    input  logic signed [27:0]      fbe_sum,
    input  logic [3:0][15:0]        b1_multiple,
    input  logic                    b1_exact,

    output logic [2:0]              dec,
    output logic signed [11:0]      err,
    output logic                    err_live,
    output logic [1:0]              err_class,

    output logic                    out_wr_en,
    output logic [15:0]             out_wr_data,

    output logic                    pn63_pol
);

    // ------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------

    logic hold_clk;
    logic sum_clk;
    logic final_clk;
    logic error_clk;

    logic hold_live;

    cell_clock_gate u_cg_hold (
        .clk     (clk),
        .en      (slot_run && (slot_cyc == 4'd11)),
        .test_en (scan_en),
        .gclk    (hold_clk)
    );

    cell_clock_gate u_cg_sum (
        .clk     (clk),
        .en      (slot_run && (slot_cyc == 4'd2)),
        .test_en (scan_en),
        .gclk    (sum_clk)
    );

    cell_clock_gate u_cg_final (
        .clk     (clk),
        .en      (slot_run && (slot_cyc == 4'd3) && hold_live),
        .test_en (scan_en),
        .gclk    (final_clk)
    );

    cell_clock_gate u_cg_error (
        .clk     (clk),
        .en      (slot_run && (slot_cyc == 4'd4) && hold_live),
        .test_en (scan_en),
        .gclk    (error_clk)
    );

    // ------------------------------------------------------------------
    // Training symbols
    // ------------------------------------------------------------------

    localparam logic [8:0]  G9_SEED  = 9'b000000010;
    localparam logic [5:0]  G6_SEED  = 6'b111001;
    localparam logic [31:0] VSB_MODE = {24'b0000_1010_0101_1111_0101_1010, 8'd0};

    logic [8:0] g9;
    logic [5:0] g6;
    logic [8:0] g9_now;
    logic [5:0] g6_now;

    assign g9_now = (sym_idx == 10'd4) ? G9_SEED : g9;
    assign g6_now = (sym_idx == 10'd515 || sym_idx == 10'd578 || sym_idx == 10'd641)
                  ? G6_SEED : g6;

    logic       known_bit;
    logic [4:0] vsb_pos;

    assign vsb_pos = 5'(sym_idx - 10'd704);

    always_comb begin
        if (sym_idx < 10'd4) begin
            known_bit = (sym_idx == 10'd0) || (sym_idx == 10'd3);
        end else if (sym_idx < 10'd515) begin
            known_bit = g9_now[8];
        end else if (sym_idx < 10'd578) begin
            known_bit = g6_now[5];
        end else if (sym_idx < 10'd641) begin
            known_bit = g6_now[5] ^ pn63_pol;
        end else if (sym_idx < 10'd704) begin
            known_bit = g6_now[5];
        end else begin
            known_bit = VSB_MODE[5'd31 - vsb_pos];
        end
    end

    // ------------------------------------------------------------------
    // Symbol hold
    // ------------------------------------------------------------------

    // The attributes of symbol n are taken in cycle 11 of slot n and serve
    // the final stage and the error in cycles 3 and 4 of slot n + 1.
    logic       hold_valid;
    logic       hold_seg;
    logic       hold_fld;
    logic [1:0] hold_class;
    logic       hold_known;
    logic [2:0] hold_code;
    logic       pol_in;
    logic       pol_first;
    logic       pol_last;
    logic       pol_weight;

    always_ff @(posedge hold_clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_live <= 1'b0;
        end else begin
            hold_live <= sym_live;
        end
    end

    always_ff @(posedge hold_clk) begin
        hold_valid <= sym_valid;
        hold_seg   <= sym_seg;
        hold_fld   <= sym_fld;
        hold_class <= sym_class;
        hold_known <= cfg_train && sym_fs && (sym_idx < 10'd728);
        hold_code  <= known_bit ? 3'd6 : 3'd1;
        pol_in     <= sym_fs && (sym_idx >= 10'd578) && (sym_idx <= 10'd640);
        pol_first  <= (sym_idx == 10'd578);
        pol_last   <= (sym_idx == 10'd640);
        pol_weight <= g6_now[5];
        g9         <= {g9_now[7:0], g9_now[8] ^ g9_now[7] ^ g9_now[5] ^ g9_now[4]
                                  ^ g9_now[2] ^ g9_now[1]};
        g6         <= {g6_now[4:0], g6_now[5] ^ g6_now[4]};
    end

    // ------------------------------------------------------------------
    // Sum of both filters
    // ------------------------------------------------------------------

    logic signed [25:0] partial;

    always_ff @(posedge sum_clk) begin
        partial <= 26'(ffe_sum >>> 8) + 26'(fbe_sum >>> 3);
    end

    // ------------------------------------------------------------------
    // Final stage
    // ------------------------------------------------------------------

    // a(d(n-1)) = +-(2i + 1): the multiple is chosen by the low code bits
    // and negated as ~h + (low bits of b(1) zero), since
    // floor(-x / 8) = ~floor(x / 8) + (x mod 8 == 0).
    logic [1:0]         pick;
    logic               negative;
    logic [15:0]        chosen;
    logic signed [25:0] s_now;
    logic [2:0]         slice;
    logic [2:0]         d_now;

    assign negative = !dec[2];
    assign pick     = dec[2] ? dec[1:0] : ~dec[1:0];
    assign chosen   = b1_multiple[pick] ^ {16{negative}};
    assign s_now    = partial + 26'($signed(chosen)) + 26'(negative && b1_exact);

    always_comb begin
        if (s_now[25:14] == {12{s_now[14]}}) begin
            slice = {~s_now[14], s_now[13:12]};
        end else begin
            slice = s_now[25] ? 3'd0 : 3'd7;
        end
    end

    assign d_now = hold_known ? hold_code : slice;

    logic signed [25:0] s_sum;

    always_ff @(posedge final_clk or negedge rst_n) begin
        if (!rst_n) begin
            dec <= 3'd0;
        end else begin
            dec <= d_now;
        end
    end

    always_ff @(posedge final_clk) begin
        s_sum <= s_now;
    end

    // ------------------------------------------------------------------
    // Soft symbol and error
    // ------------------------------------------------------------------

    logic signed [9:0]  soft_y;
    logic signed [24:0] diff;
    logic signed [11:0] e_now;

    always_comb begin
        if (s_sum[25:15] == {11{s_sum[15]}}) begin
            soft_y = s_sum[15:6];
        end else begin
            soft_y = s_sum[25] ? -10'sd512 : 10'sd511;
        end
    end

    assign diff = 25'(s_sum >>> 2) - 25'($signed({~dec[2], dec[1:0], 1'b1, 9'd0}));

    always_comb begin
        if (!hold_valid) begin
            e_now = '0;
        end else if (diff[24:11] == {14{diff[11]}}) begin
            e_now = diff[11:0];
        end else begin
            e_now = diff[24] ? -12'sd2048 : 12'sd2047;
        end
    end

    always_ff @(posedge error_clk) begin
        err <= e_now;
    end

    assign err_live  = hold_live;
    assign err_class = hold_class;

    assign out_wr_en   = slot_run && (slot_cyc == 4'd4) && hold_live;
    assign out_wr_data = {hold_fld, hold_seg, hold_valid, dec, soft_y};

    // ------------------------------------------------------------------
    // PN63 polarity
    // ------------------------------------------------------------------

    logic signed [16:0] pol_sum;
    logic signed [16:0] pol_next;

    assign pol_next = (pol_first ? 17'sd0 : pol_sum)
                    + (pol_weight ? 17'(soft_y) : -17'(soft_y));

    always_ff @(posedge error_clk or negedge rst_n) begin
        if (!rst_n) begin
            pn63_pol <= 1'b0;
        end else if (pol_in && pol_last) begin
            pn63_pol <= !pol_next[16];
        end
    end

    always_ff @(posedge error_clk) begin
        if (pol_in) begin
            pol_sum <= pol_next;
        end
    end

endmodule
