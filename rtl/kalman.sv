// ----------------------------------------------------------------------
// kalman.sv    Kalman tracker: tap sequencer, gain and state update
// ----------------------------------------------------------------------

module kalman #(
    parameter int FB_TAPS = 192
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                func_block,

    input  logic                pass_start,
    input  logic                pass_gsel,
    output logic                busy,
    output logic                pass_done,

    input  logic [4:0]          cfg_step_ff,
    input  logic [4:0]          cfg_step_fb,
    input  logic [15:0]         cfg_q0,
    input  logic [15:0]         cfg_q1,
    input  logic [15:0]         cfg_rmeas,
    input  logic [255:0]        cfg_tap_en,
    input  logic [7:0]          cfg_dbg_tap,

    input  logic                init_we,
    input  logic [7:0]          init_addr,

    output logic                kst_req,
    output logic                kst_we,
    output logic [7:0]          kst_addr,
    output logic [31:0]         kst_wdata,
    input  logic [31:0]         kst_rdata,

    output logic                kcv_req,
    output logic                kcv_we,
    output logic [7:0]          kcv_addr,
    output logic [47:0]         kcv_wdata,
    input  logic [47:0]         kcv_rdata,

    output logic                trk_ff_rd,
    output logic                trk_ff_wr,
    output logic                trk_fb_rd,
    output logic                trk_fb_wr,
    output logic                trk_gsel,
    output logic [7:0]          trk_addr,
    input  logic [31:0]         trk_ff_rdata,
    input  logic [31:0]         trk_fb_rdata,

    output logic                op_req,
    output logic                op_we,
    output logic [2:0]          op_bank,
    output logic [3:0]          op_word,
    output logic [1:0]          op_lane,
    output logic [15:0]         op_wdata,
    input  logic                op_gnt,
    input  logic [15:0]         capp,
    input  logic                capp_valid,

    output logic [31:0]         dbg_grad,
    output logic [15:0]         dbg_capp,
    output logic [15:0]         dbg_coef
);

    localparam logic [7:0] LAST_TAP = 8'(63 + FB_TAPS);

    // ------------------------------------------------------------------
    // Saturation
    // ------------------------------------------------------------------

    function automatic logic signed [15:0] sat16(input logic signed [19:0] v);
        if (v > 20'sd32767) begin
            return 16'sd32767;
        end
        if (v < -20'sd32768) begin
            return -16'sd32768;
        end
        return v[15:0];
    endfunction

    function automatic logic [15:0] sat16u(input logic signed [19:0] v);
        if (v > 20'sd65535) begin
            return 16'hFFFF;
        end
        if (v < 20'sd0) begin
            return 16'h0000;
        end
        return v[15:0];
    endfunction

    // ------------------------------------------------------------------
    // Tap sequencer
    // ------------------------------------------------------------------

    // Each tap takes 36 cycles, tau = 0 to 35, and tap t + 1 follows at
    // once. Macro requests are registered one cycle ahead of tau.
    logic       running;
    logic [7:0] tap;
    logic [5:0] tau;
    logic       ff_tap;
    logic       next_read;

    assign ff_tap    = (tap < 8'd64);
    assign next_read = pass_start || (running && tau == 6'd35 && tap != LAST_TAP);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            tap     <= '0;
            tau     <= '0;
        end else if (pass_start) begin
            running <= 1'b1;
            tap     <= '0;
            tau     <= '0;
        end else if (running) begin
            if (tau == 6'd35) begin
                tau     <= '0;
                tap     <= tap + 8'd1;
                running <= (tap != LAST_TAP);
            end else begin
                tau <= tau + 6'd1;
            end
        end
    end

    // Bank, word and lane of the tap in the coefficient banks.
    logic [2:0] cur_bank;
    logic [3:0] cur_word;

    always_ff @(posedge clk) begin
        if (pass_start) begin
            cur_bank <= 3'd0;
            cur_word <= 4'd0;
        end else if (running && tau == 6'd35) begin
            if (tap == 8'd63) begin
                cur_bank <= 3'd2;
                cur_word <= 4'd0;
            end else if (tap[1:0] == 2'd3) begin
                if (cur_word == (ff_tap ? 4'd7 : 4'd9)) begin
                    cur_bank <= cur_bank + 3'd1;
                    cur_word <= 4'd0;
                end else begin
                    cur_word <= cur_word + 4'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Settings of the pass
    // ------------------------------------------------------------------

    logic [4:0]  step_ff;
    logic [4:0]  step_fb;
    logic [15:0] q0;
    logic [15:0] q1;
    logic [15:0] rmeas;

    always_ff @(posedge clk) begin
        if (pass_start) begin
            step_ff <= cfg_step_ff;
            step_fb <= cfg_step_fb;
            q0      <= cfg_q0;
            q1      <= cfg_q1;
            rmeas   <= cfg_rmeas;
        end
    end

    // ------------------------------------------------------------------
    // Gradient macro
    // ------------------------------------------------------------------

    // The total is read in tau 4 and cleared in tau 5, after the lanes'
    // last writes to the old macro at the start of the pass.
    always_ff @(posedge clk) begin
        if (pass_start) begin
            trk_gsel <= pass_gsel;
        end
    end

    assign trk_addr  = ff_tap ? tap : tap - 8'd64;
    assign trk_ff_rd = running && (tau == 6'd3) && ff_tap;
    assign trk_fb_rd = running && (tau == 6'd3) && !ff_tap;
    assign trk_ff_wr = running && (tau == 6'd4) && ff_tap;
    assign trk_fb_wr = running && (tau == 6'd4) && !ff_tap;

    logic signed [31:0] grad;

    assign grad = ff_tap ? trk_ff_rdata : trk_fb_rdata;

    // ------------------------------------------------------------------
    // Predict (tau 2)
    // ------------------------------------------------------------------

    logic signed [15:0] c_old;
    logic signed [15:0] r_old;
    logic        [15:0] p00_old;
    logic signed [15:0] p01_old;
    logic        [15:0] p11_old;

    assign c_old   = kst_rdata[15:0];
    assign r_old   = kst_rdata[31:16];
    assign p00_old = kcv_rdata[15:0];
    assign p01_old = kcv_rdata[31:16];
    assign p11_old = kcv_rdata[47:32];

    logic signed [15:0] c1;
    logic        [15:0] p00m;
    logic signed [15:0] p01m;
    logic        [15:0] p11m;

    always_ff @(posedge clk) begin
        if (running && tau == 6'd2) begin
            c1   <= sat16(20'(c_old) + 20'(r_old));
            p00m <= sat16u(20'({1'b0, p00_old}) + (20'(p01_old) <<< 1)
                           + 20'({1'b0, p11_old}) + 20'({1'b0, q0}));
            p01m <= sat16(20'(p01_old) + 20'({1'b0, p11_old}));
            p11m <= sat16u(20'({1'b0, p11_old}) + 20'({1'b0, q1}));
        end
    end

    // ------------------------------------------------------------------
    // Gain (tau 3 to 19)
    // ------------------------------------------------------------------

    // K0 and K1 share the divisor Sd and are found side by side, one
    // quotient bit a cycle.
    logic [16:0] divisor;
    logic [16:0] rem0;
    logic [16:0] rem1;
    logic [14:0] quo0;
    logic [14:0] quo1;
    logic        div_zero;
    logic        full0;
    logic        full1;
    logic        neg1;

    logic [16:0] sum_d;
    logic [16:0] mag1;
    logic [17:0] twice0;
    logic [17:0] twice1;
    logic        bit0;
    logic        bit1;

    assign sum_d  = 17'(p00m) + 17'(rmeas);
    assign mag1   = p01m[15] ? 17'(-$signed({p01m[15], p01m})) : 17'(p01m);
    assign twice0 = {rem0, 1'b0};
    assign twice1 = {rem1, 1'b0};
    assign bit0   = (twice0 >= 18'(divisor));
    assign bit1   = (twice1 >= 18'(divisor));

    always_ff @(posedge clk) begin
        if (running && tau == 6'd3) begin
            divisor  <= sum_d;
            rem0     <= 17'(p00m);
            rem1     <= mag1;
            div_zero <= (sum_d == 17'd0);
            full0    <= (17'(p00m) >= sum_d);
            full1    <= (mag1 >= sum_d);
            neg1     <= p01m[15];
        end else if (running && tau >= 6'd4 && tau <= 6'd18) begin
            rem0 <= bit0 ? 17'(twice0 - 18'(divisor)) : 17'(twice0);
            rem1 <= bit1 ? 17'(twice1 - 18'(divisor)) : 17'(twice1);
            quo0 <= {quo0[13:0], bit0};
            quo1 <= {quo1[13:0], bit1};
        end
    end

    logic signed [15:0] k0;
    logic signed [15:0] k1;
    logic        [14:0] gain1;

    assign gain1 = div_zero ? 15'd0 : (full1 ? 15'h7FFF : quo1);

    always_ff @(posedge clk) begin
        if (running && tau == 6'd19) begin
            k0 <= div_zero ? 16'sd0 : (full0 ? 16'sd32767 : 16'($unsigned(quo0)));
            k1 <= neg1 ? -16'($unsigned(gain1)) : 16'($unsigned(gain1));
        end
    end

    // ------------------------------------------------------------------
    // Measurement (tau 20 and 21)
    // ------------------------------------------------------------------

    logic signed [15:0] c_app;
    logic               have_capp;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            have_capp <= 1'b0;
        end else if (next_read) begin
            have_capp <= 1'b0;
        end else if (capp_valid) begin
            have_capp <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (capp_valid) begin
            c_app <= capp;
        end
    end

    logic [4:0]         step;
    logic signed [31:0] scaled;
    logic signed [32:0] z_wide;
    logic signed [15:0] z;
    logic signed [16:0] nu;

    assign step   = ff_tap ? step_ff : step_fb;
    assign scaled = grad >>> step;
    assign z_wide = 33'(c_app) - 33'(scaled);

    always_ff @(posedge clk) begin
        if (running && tau == 6'd20) begin
            if (z_wide > 33'sd32767) begin
                z <= 16'sd32767;
            end else if (z_wide < -33'sd32768) begin
                z <= -16'sd32768;
            end else begin
                z <= z_wide[15:0];
            end
        end
        if (running && tau == 6'd21) begin
            nu <= 17'(z) - 17'(c1);
        end
    end

    capp_before_use : assert property (
        @(posedge clk) disable iff (!rst_n)
        (running && tau == 6'd20) |-> have_capp);

    // ------------------------------------------------------------------
    // Multiplier (issue tau 20 to 24, two stages)
    // ------------------------------------------------------------------

    logic signed [15:0] mul_a;
    logic signed [16:0] mul_b;

    always_comb begin
        case (tau)
            6'd20:   begin mul_a = k0; mul_b = 17'($unsigned(p00m)); end
            6'd21:   begin mul_a = k0; mul_b = 17'(p01m);            end
            6'd22:   begin mul_a = k1; mul_b = 17'(p01m);            end
            6'd23:   begin mul_a = k0; mul_b = nu;                   end
            default: begin mul_a = k1; mul_b = nu;                   end
        endcase
    end

    logic signed [25:0] part_lo;
    logic signed [23:0] part_hi;
    logic signed [32:0] prod;
    logic signed [17:0] shifted;

    always_ff @(posedge clk) begin
        part_lo <= mul_a * $signed({1'b0, mul_b[8:0]});
        part_hi <= mul_a * $signed(mul_b[16:9]);
        prod    <= 33'(part_lo) + (33'(part_hi) <<< 9);
    end

    assign shifted = prod[32:15];

    // ------------------------------------------------------------------
    // Update (tau 22 to 27)
    // ------------------------------------------------------------------

    logic        [15:0] p00n;
    logic signed [15:0] p01n;
    logic        [15:0] p11n;
    logic signed [15:0] c2;
    logic signed [15:0] r2;
    logic signed [15:0] c_out;
    logic signed [15:0] written;

    assign c_out   = sat16(20'(c2) + (20'(r2) <<< 1));
    assign written = cfg_tap_en[tap] ? c_out : 16'sd0;

    always_ff @(posedge clk) begin
        if (running) begin
            case (tau)
                6'd22: p00n <= sat16u(20'({1'b0, p00m}) - 20'(shifted));
                6'd23: p01n <= sat16(20'(p01m) - 20'(shifted));
                6'd24: p11n <= sat16u(20'({1'b0, p11m}) - 20'(shifted));
                6'd25: c2   <= sat16(20'(c1) + 20'(shifted));
                6'd26: r2   <= sat16(20'(r_old) + 20'(shifted));
                default: ;
            endcase
        end
    end

    // ------------------------------------------------------------------
    // State and covariance macros
    // ------------------------------------------------------------------

    // Read for tau 0, written in tau 28. During the initialization the same
    // registers load every tap with its reset state.
    logic state_write;

    assign state_write = running && (tau == 6'd27);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            kst_req <= 1'b0;
            kst_we  <= 1'b0;
            kcv_req <= 1'b0;
            kcv_we  <= 1'b0;
        end else begin
            kst_req <= !func_block && (init_we || next_read || state_write);
            kst_we  <= init_we || state_write;
            kcv_req <= !func_block && (init_we || next_read || state_write);
            kcv_we  <= init_we || state_write;
        end
    end

    always_ff @(posedge clk) begin
        if (init_we) begin
            kst_addr  <= init_addr;
            kcv_addr  <= init_addr;
            kst_wdata <= {16'd0, (init_addr == 8'd16) ? 16'd16384 : 16'd0};
            kcv_wdata <= {16'd64, 16'd0, 16'd4096};
        end else begin
            kst_addr  <= next_read ? (pass_start ? 8'd0 : tap + 8'd1) : tap;
            kcv_addr  <= next_read ? (pass_start ? 8'd0 : tap + 8'd1) : tap;
            kst_wdata <= {r2, c2};
            kcv_wdata <= {p11n, p01n, p00n};
        end
    end

    // ------------------------------------------------------------------
    // Shadow half
    // ------------------------------------------------------------------

    // One read of c_app and one masked write of the result a tap, each in a
    // free cycle of the tap's bank. A write still waiting when the next tap
    // starts goes first.
    logic       rd_pend;
    logic       wr_pend;
    logic       wr_last;
    logic [2:0] wr_bank;
    logic [3:0] wr_word;
    logic [1:0] wr_lane;
    logic [15:0] wr_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_pend   <= 1'b0;
            wr_pend   <= 1'b0;
            pass_done <= 1'b0;
        end else begin
            if (next_read) begin
                rd_pend <= 1'b1;
            end else if (op_gnt && !wr_pend) begin
                rd_pend <= 1'b0;
            end
            if (state_write) begin
                wr_pend <= 1'b1;
            end else if (op_gnt && wr_pend) begin
                wr_pend <= 1'b0;
            end
            pass_done <= op_gnt && wr_pend && wr_last;
        end
    end

    always_ff @(posedge clk) begin
        if (state_write) begin
            wr_bank <= cur_bank;
            wr_word <= cur_word;
            wr_lane <= tap[1:0];
            wr_data <= written;
            wr_last <= (tap == LAST_TAP);
        end
    end

    assign op_req   = rd_pend || wr_pend;
    assign op_we    = wr_pend;
    assign op_bank  = wr_pend ? wr_bank : cur_bank;
    assign op_word  = wr_pend ? wr_word : cur_word;
    assign op_lane  = wr_pend ? wr_lane : tap[1:0];
    assign op_wdata = wr_data;

    assign busy = running || wr_pend;

    // ------------------------------------------------------------------
    // Debug capture
    // ------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dbg_grad <= '0;
            dbg_capp <= '0;
            dbg_coef <= '0;
        end else if (state_write && tap == cfg_dbg_tap) begin
            dbg_grad <= grad;
            dbg_capp <= c_app;
            dbg_coef <= written;
        end
    end

endmodule
