// ----------------------------------------------------------------------
// lock_mon.sv    Segment mean-square error and lock with hysteresis
// ----------------------------------------------------------------------

module lock_mon (
    input  logic                clk,
    input  logic                rst_n,

    input  logic                slot_run,
    input  logic [3:0]          slot_cyc,
    input  logic signed [11:0]  err,
    input  logic                err_live,
    input  logic [1:0]          err_class,

    input  logic [15:0]         cfg_lock_thr,
    input  logic [15:0]         cfg_lock_hyst,

    output logic                lock,
    output logic [15:0]         mse,
    output logic                ev_lock_change
);

    localparam logic [1:0] NONE = 2'd0;
    localparam logic [1:0] GOOD = 2'd1;

    // ------------------------------------------------------------------
    // Segment sum
    // ------------------------------------------------------------------

    // The error of symbol n is new in cycle 5 of slot n + 1. A boundary
    // symbol closes the sum of the segment before it.
    logic        take;
    logic [22:0] square;
    logic [31:0] sum;
    logic [15:0] mse_now;

    assign take    = slot_run && (slot_cyc == 4'd5) && err_live;
    assign square  = 23'(err) * 23'(err);
    assign mse_now = (sum[31:28] != 4'd0) ? 16'hFFFF : sum[27:12];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum <= '0;
        end else if (take) begin
            if (err_class == NONE) begin
                sum <= sum + 32'(square);
            end else begin
                sum <= 32'(square);
            end
        end
    end

    // ------------------------------------------------------------------
    // Lock
    // ------------------------------------------------------------------

    logic [16:0] unlock_level;
    logic        hit;
    logic        count;
    logic        judge;

    assign unlock_level = 17'(cfg_lock_thr) + 17'(cfg_lock_hyst);
    assign hit          = lock ? (17'(mse_now) >= unlock_level) : (mse_now < cfg_lock_thr);
    assign judge        = take && (err_class == GOOD);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mse            <= '0;
            lock           <= 1'b0;
            count          <= 1'b0;
            ev_lock_change <= 1'b0;
        end else begin
            ev_lock_change <= judge && hit && count;
            if (judge) begin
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
    end

endmodule
