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

    // Word w of both banks arrives in cycle w + 2. The products of each
    // bank are added in pairs in that cycle and the pairs in the next, so
    // that no cycle holds a product and a four-way sum. Their samples are
    // picked from the line one cycle earlier, so that the products start
    // from registers.
    logic [2:0] word;

    assign word = 3'(slot_cyc - 4'd1);

    logic signed [27:0] group_sum [2];

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        logic signed [25:0] product [4];
        logic signed [26:0] pair_sum [2];

        for (genvar j = 0; j < 4; j++) begin : g_lane
            logic signed [15:0] coef;
            logic signed [9:0]  sample;

            always_ff @(posedge slot_clk) begin
                sample <= xline[32*bank + 4*word + j];
            end

            assign coef       = bank_rdata[bank][16*j +: 16];
            assign product[j] = coef * sample;
        end

        always_ff @(posedge slot_clk) begin
            pair_sum[0] <= 27'(product[0]) + 27'(product[1]);
            pair_sum[1] <= 27'(product[2]) + 27'(product[3]);
        end

        always_ff @(posedge slot_clk) begin
            group_sum[bank] <= 28'(pair_sum[0]) + 28'(pair_sum[1]);
        end
    end

    // ------------------------------------------------------------------
    // Accumulator
    // ------------------------------------------------------------------

    // Words 0 to 7 are summed in cycles 4 to 11. The total then holds until
    // cycle 4 of the next slot, past the slicer's read in its cycle 2.
    always_ff @(posedge acc_clk) begin
        if (slot_cyc == 4'd4) begin
            ffe_sum <= 32'(group_sum[0]) + 32'(group_sum[1]);
        end else begin
            ffe_sum <= ffe_sum + 32'(group_sum[0]) + 32'(group_sum[1]);
        end
    end

endmodule
