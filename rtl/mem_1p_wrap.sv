// ----------------------------------------------------------------------
// mem_1p_wrap.sv    Single-port macro with read register and BIST
// ----------------------------------------------------------------------

module mem_1p_wrap #(
    parameter int WORDS = 64,
    parameter int BITS  = 64,
    parameter bit GATED_READ = 1'b0
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     scan_en,

    input  logic                     req,
    input  logic                     we,
    input  logic [$clog2(WORDS)-1:0] addr,
    input  logic [BITS-1:0]          wdata,
    input  logic [BITS-1:0]          wmask,
    output logic [BITS-1:0]          rdata,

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

    // A single-port macro takes only port A commands, and a 64-word macro
    // drops the addresses it does not have so that no word is aliased.
    logic bist_hit;
    assign bist_hit = bist_req && !bist_port && ({1'b0, bist_addr} < 9'(WORDS));

    logic            macro_bist_men;
    logic            macro_bist_wen;
    logic            macro_bist_ren;
    logic [AW-1:0]   macro_bist_addr;
    logic [BITS-1:0] macro_bist_din;

    assign macro_bist_men  = bist_hit;
    assign macro_bist_wen  = bist_hit && bist_we;
    assign macro_bist_ren  = bist_hit && !bist_we;
    assign macro_bist_addr = bist_addr[AW-1:0];
    assign macro_bist_din  = {BITS{bist_bg}};

    // ------------------------------------------------------------------
    // Macro
    // ------------------------------------------------------------------

    logic [BITS-1:0] macro_dout;

    // The block name is the same in every branch, so the macro is always
    // <wrapper>.g_macro.u_macro.
    if (WORDS == 64 && BITS == 64) begin : g_macro
        RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
            .A_CLK       (clk),
            .A_MEN       (req),
            .A_WEN       (req && we),
            .A_REN       (req && !we),
            .A_ADDR      (addr),
            .A_DIN       (wdata),
            .A_DLY       (1'b1),
            .A_DOUT      (macro_dout),
            .A_BM        (wmask),
            .A_BIST_CLK  (clk),
            .A_BIST_EN   (bist_en),
            .A_BIST_MEN  (macro_bist_men),
            .A_BIST_WEN  (macro_bist_wen),
            .A_BIST_REN  (macro_bist_ren),
            .A_BIST_ADDR (macro_bist_addr),
            .A_BIST_DIN  (macro_bist_din),
            .A_BIST_BM   ({BITS{1'b1}})
        );
    end else if (WORDS == 256 && BITS == 32) begin : g_macro
        RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
            .A_CLK       (clk),
            .A_MEN       (req),
            .A_WEN       (req && we),
            .A_REN       (req && !we),
            .A_ADDR      (addr),
            .A_DIN       (wdata),
            .A_DLY       (1'b1),
            .A_DOUT      (macro_dout),
            .A_BM        (wmask),
            .A_BIST_CLK  (clk),
            .A_BIST_EN   (bist_en),
            .A_BIST_MEN  (macro_bist_men),
            .A_BIST_WEN  (macro_bist_wen),
            .A_BIST_REN  (macro_bist_ren),
            .A_BIST_ADDR (macro_bist_addr),
            .A_BIST_DIN  (macro_bist_din),
            .A_BIST_BM   ({BITS{1'b1}})
        );
    end else if (WORDS == 256 && BITS == 48) begin : g_macro
        RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
            .A_CLK       (clk),
            .A_MEN       (req),
            .A_WEN       (req && we),
            .A_REN       (req && !we),
            .A_ADDR      (addr),
            .A_DIN       (wdata),
            .A_DLY       (1'b1),
            .A_DOUT      (macro_dout),
            .A_BM        (wmask),
            .A_BIST_CLK  (clk),
            .A_BIST_EN   (bist_en),
            .A_BIST_MEN  (macro_bist_men),
            .A_BIST_WEN  (macro_bist_wen),
            .A_BIST_REN  (macro_bist_ren),
            .A_BIST_ADDR (macro_bist_addr),
            .A_BIST_DIN  (macro_bist_din),
            .A_BIST_BM   ({BITS{1'b1}})
        );
    end

    // ------------------------------------------------------------------
    // Read register
    // ------------------------------------------------------------------

    // DOUT goes straight into the register because the macro's access time
    // leaves no room for logic in that cycle. DOUT holds between reads, so
    // a macro that is seldom read loads the register only after a read.
    if (GATED_READ) begin : g_read
        logic read_next;
        logic read_clk;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                read_next <= 1'b0;
            end else begin
                read_next <= (req && !we) || macro_bist_ren;
            end
        end

        cell_clock_gate u_cg_read (
            .clk     (clk),
            .en      (read_next),
            .test_en (scan_en),
            .gclk    (read_clk)
        );

        always_ff @(posedge read_clk) begin
            rdata <= macro_dout;
        end
    end else begin : g_read
        always_ff @(posedge clk) begin
            rdata <= macro_dout;
        end
    end

    // ------------------------------------------------------------------
    // Comparator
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

    logic [1:0] cmp_pipe;
    logic [1:0] bg_pipe;
    logic [7:0] addr_pipe [2];
    logic       mismatch;

    always_ff @(posedge bist_clk or negedge rst_n) begin
        if (!rst_n) begin
            cmp_pipe     <= '0;
            bg_pipe      <= '0;
            addr_pipe[0] <= '0;
            addr_pipe[1] <= '0;
        end else begin
            cmp_pipe     <= {cmp_pipe[0], bist_en && macro_bist_ren && bist_cmp};
            bg_pipe      <= {bg_pipe[0], bist_bg};
            addr_pipe[0] <= bist_addr;
            addr_pipe[1] <= addr_pipe[0];
        end
    end

    assign mismatch = cmp_pipe[1] && (rdata != {BITS{bg_pipe[1]}});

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
            result <= {addr_pipe[1], 1'b0, 1'b1};
        end
    end

    assign bist_so = result[0];

endmodule
