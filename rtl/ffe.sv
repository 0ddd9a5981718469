// ----------------------------------------------------------------------
// ffe.sv    Feedforward filter: sample line, products, sum
// ----------------------------------------------------------------------

module ffe (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,

    input  logic                    slot_run,
    input  logic [3:0]              slot_cyc,
    input  logic signed [9:0]       sym_x,

    input  logic [1:0][63:0]        bank_rdata,

    output logic signed [31:0]      ffe_sum,
    output logic [65:0][9:0]        xline
);

    // ------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------

    logic slot_clk;
    logic line_clk;
    logic acc_clk;

    logic acc_en;

    assign acc_en = slot_run && (slot_cyc >= 4'd4);

    cell_clock_gate u_cg_slot (
        .clk     (clk),
        .en      (slot_run),
        .test_en (scan_en),
        .gclk    (slot_clk)
    );

    cell_clock_gate u_cg_line (
        .clk     (clk),
        .en      (slot_run && (slot_cyc == 4'd0)),
        .test_en (scan_en),
        .gclk    (line_clk)
    );

    cell_clock_gate u_cg_acc (
        .clk     (clk),
        .en      (acc_en),
        .test_en (scan_en),
        .gclk    (acc_clk)
    );

    // ------------------------------------------------------------------
    // Sample line
    // ------------------------------------------------------------------

    // The line resets to zero, which stands for the samples before n = 0.
    always_ff @(posedge line_clk or negedge rst_n) begin
        if (!rst_n) begin
            xline <= '0;
        end else begin
            xline <= {xline[64:0], sym_x};
        end
    end

    // ------------------------------------------------------------------
    // Products
    // ------------------------------------------------------------------

    // Word w of both banks arrives in cycle w + 2.
    logic [2:0] word;

    assign word = 3'(slot_cyc - 4'd2);

    logic signed [25:0] product [8];

    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
        localparam int BANK = lane / 4;
        localparam int J    = lane % 4;

        logic signed [15:0] coef;
        logic signed [9:0]  sample;

        assign coef   = bank_rdata[BANK][16*J +: 16];
        assign sample = xline[32*BANK + 4*word + J];

        always_ff @(posedge slot_clk) begin
            product[lane] <= coef * sample;
        end
    end

    // ------------------------------------------------------------------
    // Sum of a word
    // ------------------------------------------------------------------

    logic signed [28:0] word_sum;

    always_ff @(posedge slot_clk) begin
        word_sum <= 29'(product[0]) + 29'(product[1]) + 29'(product[2])
                  + 29'(product[3]) + 29'(product[4]) + 29'(product[5])
                  + 29'(product[6]) + 29'(product[7]);
    end

    // ------------------------------------------------------------------
    // Accumulator
    // ------------------------------------------------------------------

    // Words 0 to 7 are summed in cycles 4 to 11. The total then holds until
    // cycle 4 of the next slot.
    always_ff @(posedge acc_clk) begin
        if (slot_cyc == 4'd4) begin
            ffe_sum <= 32'(word_sum);
        end else begin
            ffe_sum <= ffe_sum + 32'(word_sum);
        end
    end

endmodule
