// ----------------------------------------------------------------------
// lock_mon.sv    Segment mean-square error and lock with hysteresis
// ----------------------------------------------------------------------

module lock_mon (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,

    input  logic                slot_run,
    input  logic [3:0]          slot_cyc,
    input  logic signed [11:0]  err,
    input  logic                err_live,
    input  logic [1:0]          err_class,

    input  logic [15:0]         cfg_lock_thr,
    input  logic [15:0]         cfg_lock_hyst,

    output logic                lock,
    output logic [15:0]         mse,
    output logic                ev_lock_change,
    output logic                judge
);

    localparam logic [1:0] NONE = 2'd0;
    localparam logic [1:0] GOOD = 2'd1;

    // ------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------

    logic slot_clk;
    logic judge_clk;
    logic take;

    assign take  = slot_run && (slot_cyc == 4'd5) && err_live;
    assign judge = take && (err_class == GOOD);

    cell_clock_gate u_cg_slot (
        .clk     (clk),
        .en      (slot_run),
        .test_en (scan_en),
        .gclk    (slot_clk)
    );

    cell_clock_gate u_cg_judge (
        .clk     (clk),
        .en      (judge),
        .test_en (scan_en),
        .gclk    (judge_clk)
    );

    // ------------------------------------------------------------------
    // Segment sum
    // ------------------------------------------------------------------

    // The error of symbol n is new in cycle 5 of slot n + 1, and its square
    // is added one bit of |e| a cycle in the eleven slot cycles before the
    // next error. |e| = 2048 has only bit 11 set and is added at once. A
    // boundary symbol closes the sum of the segment before it.
    logic [11:0] magnitude;
    logic [20:0] mcand;
    logic [10:0] mplier;
    logic [31:0] sum;
    logic [31:0] base;
    logic [31:0] addend;
    logic [15:0] mse_now;

    assign magnitude = err[11] ? 12'(-err) : 12'(err);
    assign base      = (take && err_class != NONE) ? 32'd0 : sum;
    assign mse_now   = (sum[31:28] != 4'd0) ? 16'hFFFF : sum[27:12];

    always_comb begin
        if (take) begin
            addend = magnitude[11] ? 32'h0040_0000 : 32'd0;
        end else begin
            addend = mplier[0] ? 32'(mcand) : 32'd0;
        end
    end

    always_ff @(posedge slot_clk or negedge rst_n) begin
        if (!rst_n) begin
            sum    <= '0;
            mplier <= '0;
        end else begin
            sum <= base + addend;
            if (take) begin
                mplier <= magnitude[10:0];
            end else begin
                mplier <= {1'b0, mplier[10:1]};
            end
        end
    end

    always_ff @(posedge slot_clk) begin
        if (take) begin
            mcand <= 21'(magnitude[10:0]);
        end else begin
            mcand <= {mcand[19:0], 1'b0};
        end
    end

    // ------------------------------------------------------------------
    // Lock
    // ------------------------------------------------------------------

    logic [16:0] unlock_level;
    logic        hit;
    logic        count;

    assign unlock_level = 17'(cfg_lock_thr) + 17'(cfg_lock_hyst);
    assign hit          = lock ? (17'(mse_now) >= unlock_level) : (mse_now < cfg_lock_thr);

    always_ff @(posedge judge_clk or negedge rst_n) begin
        if (!rst_n) begin
            mse   <= '0;
            lock  <= 1'b0;
            count <= 1'b0;
        end else begin
            mse <= mse_now;
            if (!hit) begin
                count <= 1'b0;
            end else if (count) begin
                count <= 1'b0;
                lock  <= !lock;
            end else begin
                count <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ev_lock_change <= 1'b0;
        end else begin
            ev_lock_change <= judge && hit && count;
        end
    end

endmodule
