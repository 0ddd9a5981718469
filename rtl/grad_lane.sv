// ----------------------------------------------------------------------
// grad_lane.sv    Gradient lane: line read, product, read-modify-write
// ----------------------------------------------------------------------

module grad_lane #(
    parameter int TAPS      = 64,
    parameter int LINE_LEN  = 66,
    parameter int OPW       = 10,
    parameter int OFFSET    = 2,
    parameter bit DECISIONS = 1'b0
) (
    input  logic                            clk,
    input  logic                            rst_n,
    input  logic                            func_block,

    input  logic                            slot_run,
    input  logic [3:0]                      slot_cyc,
    input  logic [LINE_LEN-1:0][OPW-1:0]    line,
    input  logic signed [11:0]              err,

    input  logic                            upd_live,
    input  logic                            upd_gsel,
    input  logic                            upd_restart,

    input  logic                            trk_rd,
    input  logic                            trk_wr,
    input  logic                            trk_gsel,
    input  logic [7:0]                      trk_addr,
    output logic [31:0]                     trk_rdata,

    input  logic                            init_we,
    input  logic [7:0]                      init_addr,

    output logic [1:0]                      a_req,
    output logic [1:0][7:0]                 a_addr,
    input  logic [1:0][31:0]                a_rdata,
    output logic [1:0]                      b_req,
    output logic [1:0][7:0]                 b_addr,
    output logic [1:0][31:0]                b_wdata
);

    // ------------------------------------------------------------------
    // Tap sequence
    // ------------------------------------------------------------------

    // tap is the tap of the update issued in this slot cycle. The first
    // update that uses the error of a segment's first symbol restarts the
    // rotation, and the first rotation writes the product in place of the
    // sum.
    logic [7:0] tap;
    logic       first_rot;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tap       <= '0;
            first_rot <= 1'b1;
        end else if (slot_run) begin
            if (slot_cyc == 4'd11 && upd_restart) begin
                tap       <= '0;
                first_rot <= 1'b1;
            end else if (tap == 8'(TAPS - 1)) begin
                tap       <= '0;
                first_rot <= 1'b0;
            end else begin
                tap       <= tap + 8'd1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Line read port
    // ------------------------------------------------------------------

    // The line shifts at the end of cycle 0, so the update of cycle 0 finds
    // its operand one place nearer the head.
    logic [8:0]     position;
    logic [OPW-1:0] operand;

    assign position = 9'(tap) + 9'(OFFSET) - 9'(slot_cyc == 4'd0);
    assign operand  = line[position];

    // ------------------------------------------------------------------
    // Update pipeline
    // ------------------------------------------------------------------

    logic           issue;
    logic           s1_valid;
    logic [7:0]     s1_addr;
    logic           s1_ovw;
    logic           s1_gsel;
    logic [OPW-1:0] s1_op;
    logic           s2_valid;
    logic [7:0]     s2_addr;
    logic           s2_ovw;
    logic           s2_gsel;
    logic [OPW-1:0] s2_op;
    logic           s3_valid;
    logic [7:0]     s3_addr;
    logic           s3_ovw;
    logic           s3_gsel;

    assign issue = slot_run && upd_live && !func_block;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
        end else begin
            s1_valid <= issue;
            s2_valid <= s1_valid;
            s3_valid <= s2_valid;
        end
    end

    always_ff @(posedge clk) begin
        s1_addr <= tap;
        s1_ovw  <= first_rot;
        s1_gsel <= upd_gsel;
        s1_op   <= operand;
        s2_addr <= s1_addr;
        s2_ovw  <= s1_ovw;
        s2_gsel <= s1_gsel;
        s2_op   <= s1_op;
        s3_addr <= s2_addr;
        s3_ovw  <= s2_ovw;
        s3_gsel <= s2_gsel;
    end

    // ------------------------------------------------------------------
    // Error product
    // ------------------------------------------------------------------

    // The error of slot n is taken in cycle 1, after the last product of
    // slot n - 1 has been formed.
    logic signed [11:0] err_lane;

    always_ff @(posedge clk) begin
        if (slot_run && slot_cyc == 4'd1) begin
            err_lane <= err;
        end
    end

    logic signed [21:0] factor;
    logic signed [21:0] product;

    if (DECISIONS) begin : g_level
        assign factor = 22'($signed({~s2_op[2], s2_op[1:0], 1'b1}));
    end else begin : g_sample
        assign factor = 22'($signed(s2_op));
    end

    always_ff @(posedge clk) begin
        product <= err_lane * factor;
    end

    // ------------------------------------------------------------------
    // Sum
    // ------------------------------------------------------------------

    logic [31:0] total;
    logic [31:0] sum;

    assign total = s3_gsel ? a_rdata[1] : a_rdata[0];

    always_ff @(posedge clk) begin
        sum <= (s3_ovw ? 32'd0 : total) + 32'($signed(product));
    end

    // ------------------------------------------------------------------
    // Macro ports
    // ------------------------------------------------------------------

    // Port A reads for the lane and the tracker, port B writes the lane's
    // sums and the tracker's and the initialization's zeros. The lane and
    // the tracker never meet on one macro.
    logic       trk_sel;
    logic [1:0] zero;

    for (genvar g = 0; g < 2; g++) begin : g_macro
        logic lane_read;
        logic lane_write;
        logic trk_read;
        logic trk_write;

        assign lane_read  = issue && !first_rot && (upd_gsel == 1'(g));
        assign lane_write = s3_valid && (s3_gsel == 1'(g));
        assign trk_read   = trk_rd && !func_block && (trk_gsel == 1'(g));
        assign trk_write  = trk_wr && !func_block && (trk_gsel == 1'(g));

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                a_req[g] <= 1'b0;
                b_req[g] <= 1'b0;
            end else begin
                a_req[g] <= lane_read || trk_read;
                b_req[g] <= !func_block && (lane_write || trk_write || init_we);
            end
        end

        always_ff @(posedge clk) begin
            a_addr[g] <= trk_read ? trk_addr : tap;
            b_addr[g] <= lane_write ? s3_addr : (init_we ? init_addr : trk_addr);
            zero[g]   <= !lane_write;
        end

        assign b_wdata[g] = zero[g] ? 32'd0 : sum;

        no_lane_meets_tracker : assert property (
            @(posedge clk) disable iff (!rst_n)
            !((lane_read && trk_read) || (lane_write && trk_write)));

        no_word_read_and_written : assert property (
            @(posedge clk) disable iff (!rst_n)
            !(a_req[g] && b_req[g] && a_addr[g] == b_addr[g]));
    end

    always_ff @(posedge clk) begin
        if (trk_rd) begin
            trk_sel <= trk_gsel;
        end
    end

    assign trk_rdata = trk_sel ? a_rdata[1] : a_rdata[0];

endmodule
