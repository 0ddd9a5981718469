// ----------------------------------------------------------------------
// mem_2p_wrap.sv    Two-port macro with read registers and BIST
// ----------------------------------------------------------------------

module mem_2p_wrap #(
    parameter int WORDS = 256,
    parameter int BITS  = 32
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     scan_en,

    input  logic                     a_req,
    input  logic [$clog2(WORDS)-1:0] a_addr,
    output logic [BITS-1:0]          a_rdata,

    input  logic                     b_req,
    input  logic [$clog2(WORDS)-1:0] b_addr,
    input  logic [BITS-1:0]          b_wdata,

    input  logic                     bist_en,
    input  logic                     bist_req,
    input  logic                     bist_we,
    input  logic                     bist_port,
    input  logic [7:0]               bist_addr,
    input  logic                     bist_bg,
    input  logic                     bist_cmp,
    input  logic                     bist_clear,
    input  logic                     bist_shift,
    input  logic                     bist_si,
    output logic                     bist_so
);

    localparam int AW = $clog2(WORDS);

    // ------------------------------------------------------------------
    // BIST command decode
    // ------------------------------------------------------------------

    // bist_en switches both ports to their BIST pins at once. bist_port
    // then chooses the port that carries the command, so port B is tested
    // through its own decoder and drivers.
    logic bist_hit_a;
    logic bist_hit_b;

    assign bist_hit_a = bist_req && !bist_port;
    assign bist_hit_b = bist_req &&  bist_port;

    logic [AW-1:0]   macro_bist_addr;
    logic [BITS-1:0] macro_bist_din;

    assign macro_bist_addr = bist_addr[AW-1:0];
    assign macro_bist_din  = {BITS{bist_bg}};

    // ------------------------------------------------------------------
    // Macro
    // ------------------------------------------------------------------

    logic [BITS-1:0] macro_dout_a;
    logic [BITS-1:0] macro_dout_b;

    if (WORDS == 256 && BITS == 32) begin : g_macro
        RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
            .A_CLK       (clk),
            .A_MEN       (a_req),
            .A_WEN       (1'b0),
            .A_REN       (a_req),
            .A_ADDR      (a_addr),
            .A_DIN       ({BITS{1'b0}}),
            .A_DLY       (1'b1),
            .A_DOUT      (macro_dout_a),
            .A_BM        ({BITS{1'b0}}),
            .A_BIST_CLK  (clk),
            .A_BIST_EN   (bist_en),
            .A_BIST_MEN  (bist_hit_a),
            .A_BIST_WEN  (bist_hit_a && bist_we),
            .A_BIST_REN  (bist_hit_a && !bist_we),
            .A_BIST_ADDR (macro_bist_addr),
            .A_BIST_DIN  (macro_bist_din),
            .A_BIST_BM   ({BITS{1'b1}}),
            .B_CLK       (clk),
            .B_MEN       (b_req),
            .B_WEN       (b_req),
            .B_REN       (1'b0),
            .B_ADDR      (b_addr),
            .B_DIN       (b_wdata),
            .B_DLY       (1'b1),
            .B_DOUT      (macro_dout_b),
            .B_BM        ({BITS{1'b1}}),
            .B_BIST_CLK  (clk),
            .B_BIST_EN   (bist_en),
            .B_BIST_MEN  (bist_hit_b),
            .B_BIST_WEN  (bist_hit_b && bist_we),
            .B_BIST_REN  (bist_hit_b && !bist_we),
            .B_BIST_ADDR (macro_bist_addr),
            .B_BIST_DIN  (macro_bist_din),
            .B_BIST_BM   ({BITS{1'b1}})
        );
    end

    // ------------------------------------------------------------------
    // Read registers
    // ------------------------------------------------------------------

    // The comparator and the result register change only under BIST, so
    // they stay behind a gate until the first BIST run clears them.
    logic bist_clk;

    cell_clock_gate u_cg_bist (
        .clk     (clk),
        .en      (bist_en || bist_clear),
        .test_en (scan_en),
        .gclk    (bist_clk)
    );

    // Port B reads only under BIST. Both registers take DOUT with no logic
    // in front, because the access time fills that cycle.
    logic [BITS-1:0] b_rdata;

    always_ff @(posedge clk) begin
        a_rdata <= macro_dout_a;
    end

    always_ff @(posedge bist_clk) begin
        b_rdata <= macro_dout_b;
    end

    // ------------------------------------------------------------------
    // Comparators
    // ------------------------------------------------------------------

    logic [1:0] cmp_pipe;
    logic [1:0] port_pipe;
    logic [1:0] bg_pipe;
    logic [7:0] addr_pipe [2];
    logic       mismatch_a;
    logic       mismatch_b;
    logic       mismatch;

    always_ff @(posedge bist_clk or negedge rst_n) begin
        if (!rst_n) begin
            cmp_pipe     <= '0;
            port_pipe    <= '0;
            bg_pipe      <= '0;
            addr_pipe[0] <= '0;
            addr_pipe[1] <= '0;
        end else begin
            cmp_pipe     <= {cmp_pipe[0], bist_en && bist_req && !bist_we && bist_cmp};
            port_pipe    <= {port_pipe[0], bist_port};
            bg_pipe      <= {bg_pipe[0], bist_bg};
            addr_pipe[0] <= bist_addr;
            addr_pipe[1] <= addr_pipe[0];
        end
    end

    assign mismatch_a = a_rdata != {BITS{bg_pipe[1]}};
    assign mismatch_b = b_rdata != {BITS{bg_pipe[1]}};
    assign mismatch   = cmp_pipe[1] && (port_pipe[1] ? mismatch_b : mismatch_a);

    // ------------------------------------------------------------------
    // Result register {addr, port, fail}
    // ------------------------------------------------------------------

    logic [9:0] result;

    always_ff @(posedge bist_clk or negedge rst_n) begin
        if (!rst_n) begin
            result <= '0;
        end else if (bist_clear) begin
            result <= '0;
        end else if (bist_shift) begin
            result <= {bist_si, result[9:1]};
        end else if (mismatch && !result[0]) begin
            result <= {addr_pipe[1], port_pipe[1], 1'b1};
        end
    end

    assign bist_so = result[0];

endmodule
