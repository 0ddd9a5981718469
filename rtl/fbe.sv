// ----------------------------------------------------------------------
// fbe.sv    Feedback filter: decision line, lanes, partial sum
// ----------------------------------------------------------------------

module fbe #(
    parameter int FB_TAPS = 192
) (
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic                        scan_en,

    input  logic                        slot_run,
    input  logic [3:0]                  slot_cyc,
    input  logic [2:0]                  dec,

    input  logic [(FB_TAPS+39)/40-1:0][63:0] bank_rdata,

    output logic signed [27:0]          fbe_sum,
    output logic [3:0][15:0]            b1_multiple,
    output logic                        b1_exact,
    output logic [FB_TAPS:0][2:0]       dline
);

    localparam int BANKS = (FB_TAPS + 39) / 40;

    // ------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------

    logic slot_clk;
    logic line_clk;
    logic b1_clk;
    logic multiple_clk;
    logic acc_clk;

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

    cell_clock_gate u_cg_b1 (
        .clk     (clk),
        .en      (slot_run && (slot_cyc == 4'd2)),
        .test_en (scan_en),
        .gclk    (b1_clk)
    );

    cell_clock_gate u_cg_multiple (
        .clk     (clk),
        .en      (slot_run && (slot_cyc == 4'd3)),
        .test_en (scan_en),
        .gclk    (multiple_clk)
    );

    cell_clock_gate u_cg_acc (
        .clk     (clk),
        .en      (slot_run && (slot_cyc == 4'd0 || slot_cyc >= 4'd3)),
        .test_en (scan_en),
        .gclk    (acc_clk)
    );

    // ------------------------------------------------------------------
    // Decision line
    // ------------------------------------------------------------------

    // In cycle 0 of slot n the final stage still holds d(n-2), so after the
    // shift dline[i] is d(n-2-i). The reset value is code 0, the decision
    // taken for symbols before n = 0.
    always_ff @(posedge line_clk or negedge rst_n) begin
        if (!rst_n) begin
            dline <= '0;
        end else begin
            dline <= {dline[FB_TAPS-1:0], dec};
        end
    end

    // ------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------

    function automatic logic signed [3:0] level(input logic [2:0] code);
        return {~code[2], code[1:0], 1'b1};
    endfunction

    // The code of each lane is picked from the line one cycle before its
    // coefficient arrives, so that the products start from registers.
    logic [3:0] word;
    logic [3:0] pick;

    assign word = slot_cyc - 4'd2;
    assign pick = slot_cyc - 4'd1;

    logic signed [20:0] group_sum [BANKS];

    for (genvar q = 0; q < BANKS; q++) begin : g_bank
        localparam int TAPS_Q = (FB_TAPS - 40 * q < 40) ? FB_TAPS - 40 * q : 40;
        localparam int WORDS  = TAPS_Q / 4;

        logic signed [19:0] product [4];

        for (genvar j = 0; j < 4; j++) begin : g_lane
            // Tap k = 40q + 4w + j + 1 takes d(n-k), which is dline[k-2].
            // Tap 1 belongs to the final stage and is left out here.
            logic [2:0] code;
            logic [2:0] choice [WORDS];

            for (genvar w = 0; w < WORDS; w++) begin : g_word
                localparam int POS = 40 * q + 4 * w + j - 1;
                if (POS < 0) begin : g_none
                    assign choice[w] = 3'd0;
                end else begin : g_tap
                    assign choice[w] = dline[POS];
                end
            end

            always_ff @(posedge slot_clk) begin
                code <= 3'd0;
                for (int w = 0; w < WORDS; w++) begin
                    if (pick == 4'(w)) begin
                        code <= choice[w];
                    end
                end
            end

            if (q == 0 && j == 0) begin : g_main
                assign product[j] = (word == 4'd0) ? 20'sd0
                                  : $signed(bank_rdata[q][16*j +: 16]) * level(code);
            end else begin : g_side
                assign product[j] = $signed(bank_rdata[q][16*j +: 16]) * level(code);
            end
        end

        always_ff @(posedge slot_clk) begin
            if (slot_cyc >= 4'd2 && word < 4'(WORDS)) begin
                group_sum[q] <= 21'(product[0]) + 21'(product[1])
                              + 21'(product[2]) + 21'(product[3]);
            end else begin
                group_sum[q] <= '0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Accumulator
    // ------------------------------------------------------------------

    // Words 0 to 9 are summed in cycles 3 to 11 and in cycle 0 of the next
    // slot. The total holds in cycles 1 to 3, and the slicer takes it in
    // cycle 2.
    logic signed [23:0] word_sum;

    always_comb begin
        word_sum = '0;
        for (int q = 0; q < BANKS; q++) begin
            word_sum = word_sum + 24'(group_sum[q]);
        end
    end

    always_ff @(posedge acc_clk) begin
        if (slot_cyc == 4'd3) begin
            fbe_sum <= 28'(word_sum);
        end else begin
            fbe_sum <= fbe_sum + 28'(word_sum);
        end
    end

    // ------------------------------------------------------------------
    // Multiples of b(1)
    // ------------------------------------------------------------------

    // b1_multiple[i] is floor(b(1) * (2i + 1) / 8). The low three bits of
    // every odd multiple are zero exactly when those of b(1) are, and the
    // final stage needs that flag to negate a multiple after the shift.
    logic signed [15:0] b1;

    always_ff @(posedge b1_clk) begin
        b1 <= bank_rdata[0][15:0];
    end

    logic signed [18:0] times [4];

    assign times[0] = 19'(b1);
    assign times[1] = 19'(b1) + (19'(b1) <<< 1);
    assign times[2] = 19'(b1) + (19'(b1) <<< 2);
    assign times[3] = (19'(b1) <<< 3) - 19'(b1);

    always_ff @(posedge multiple_clk) begin
        for (int i = 0; i < 4; i++) begin
            b1_multiple[i] <= times[i][18:3];
        end
        b1_exact <= (b1[2:0] == 3'd0);
    end

endmodule
