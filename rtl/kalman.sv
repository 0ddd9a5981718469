// ----------------------------------------------------------------------
// kalman.sv    Kalman tracker: tap sequencer, gain and state update
// ----------------------------------------------------------------------

module kalman #(
    parameter int FB_TAPS = 192
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,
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
    input  logic [15:0]         seg_mse,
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

    // ==================================================================
    // Tap sequencer
    // ==================================================================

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

    // phase[k] is high in tau = k of a running pass.
    logic [35:0] phase;

    assign phase = running ? (36'd1 << tau) : 36'd0;

    // ------------------------------------------------------------------
    // Clocks of the step registers
    // ------------------------------------------------------------------

    // Each group of registers loads in one step of the tap and is clocked
    // through its own gate.
    localparam int STEPS = 18;

    logic [STEPS-1:0] step_en;
    logic [STEPS-1:0] step_clk;

    assign step_en[0]  = pass_start;
    assign step_en[1]  = phase[2];
    assign step_en[2]  = phase[2];
    assign step_en[3]  = phase[4];
    assign step_en[4]  = running && (tau >= 6'd3) && (tau <= 6'd18);
    assign step_en[5]  = phase[5];
    assign step_en[6]  = phase[6];
    assign step_en[7]  = phase[19];
    assign step_en[8]  = phase[20];
    assign step_en[9]  = phase[21];
    assign step_en[10] = phase[23];
    assign step_en[11] = phase[25];
    assign step_en[12] = phase[27];
    assign step_en[13] = phase[29];
    assign step_en[14] = phase[31];
    assign step_en[15] = capp_valid;
    assign step_en[16] = phase[0] && (tap == 8'd0);
    assign step_en[17] = phase[1] && (tap == 8'd0);

    for (genvar i = 0; i < STEPS; i++) begin : g_gate
        cell_clock_gate u_cg (
            .clk     (clk),
            .en      (step_en[i]),
            .test_en (scan_en),
            .gclk    (step_clk[i])
        );
    end

    // ==================================================================
    // Settings of the pass
    // ==================================================================

    logic [4:0]  step_ff;
    logic [4:0]  step_fb;
    logic [15:0] q0;
    logic [15:0] q1;
    logic [15:0] rmeas;
    logic [15:0] mse;

    always_ff @(posedge step_clk[0]) begin
        step_ff  <= cfg_step_ff;
        step_fb  <= cfg_step_fb;
        q0       <= cfg_q0;
        q1       <= cfg_q1;
        rmeas    <= cfg_rmeas;
        mse      <= seg_mse;
        trk_gsel <= pass_gsel;
    end

    // ==================================================================
    // Measurement noise of the pass
    // ==================================================================

    // A tap's total, shifted right by 12 (FFE) or 5 (FBE), measures the
    // coefficient's error with a gain near one. Its variance follows the
    // error power of the segment: MSE for the FFE and 6 MSE for the FBE.
    // RMEAS adds to it, scaled by 4^(STEP - 12) or 4^(STEP - 5), so that a
    // larger STEP gives a smaller gain. Each value saturates at 17 bits.
    // One shifter forms the FFE's noise in tau 0 and the FBE's in tau 1 of
    // tap 0, from the settings that the pass took at its start.
    localparam int REF_FF = 12;
    localparam int REF_FB = 5;

    // STEP - ref of each filter, -12 to 26
    logic signed [6:0] excess_ff;
    logic signed [6:0] excess_fb;

    assign excess_ff = $signed({2'b00, step_ff}) - 7'sd12;
    assign excess_fb = $signed({2'b00, step_fb}) - 7'sd5;

    function automatic logic [16:0] scaled_rmeas(input logic [15:0] value, input logic signed [6:0] excess);
        logic [32:0] wide;
        if (excess > 7'sd8) begin
            wide = (value != 16'd0) ? 33'h1FFFF : 33'd0;
        end else if (excess >= 7'sd0) begin
            wide = 33'(value) << (2 * excess);
        end else if (excess > -7'sd9) begin
            wide = 33'(value) >> (-2 * excess);
        end else begin
            wide = 33'd0;
        end
        return (wide > 33'd131071) ? 17'h1FFFF : wide[16:0];
    endfunction

    logic        noise_fb_turn;
    logic [16:0] user_noise;
    logic [18:0] own_noise;
    logic [19:0] noise_sum;
    logic [16:0] noise_new;
    logic [16:0] noise_ff;
    logic [16:0] noise_fb;

    assign noise_fb_turn = phase[1];
    assign user_noise    = scaled_rmeas(rmeas, noise_fb_turn ? excess_fb : excess_ff);
    assign own_noise     = noise_fb_turn ? (19'(mse) << 2) + (19'(mse) << 1) : 19'(mse);
    assign noise_sum     = 20'(own_noise) + 20'(user_noise);
    assign noise_new     = (noise_sum > 20'd131071) ? 17'h1FFFF : noise_sum[16:0];

    always_ff @(posedge step_clk[16]) begin
        noise_ff <= noise_new;
    end

    always_ff @(posedge step_clk[17]) begin
        noise_fb <= noise_new;
    end

    // ==================================================================
    // Gradient macro
    // ==================================================================

    // The total is read in tau 4 and cleared in tau 5, after the lanes'
    // last writes to the old macro at the start of the pass.
    assign trk_addr  = ff_tap ? tap : tap - 8'd64;
    assign trk_ff_rd = phase[3] && ff_tap;
    assign trk_fb_rd = phase[3] && !ff_tap;
    assign trk_ff_wr = phase[4] && ff_tap;
    assign trk_fb_wr = phase[4] && !ff_tap;

    logic signed [31:0] grad;
    logic signed [31:0] scaled;
    logic signed [17:0] grad_part;

    assign grad   = ff_tap ? trk_ff_rdata : trk_fb_rdata;
    assign scaled = ff_tap ? (grad >>> REF_FF) : (grad >>> REF_FB);

    // Limiting the scaled total to 18 bits leaves sat16(c_app - total)
    // unchanged and keeps the adder at 20 bits.
    always_comb begin
        if (scaled[31:17] == {15{scaled[17]}}) begin
            grad_part = scaled[17:0];
        end else begin
            grad_part = scaled[31] ? -18'sd131071 : 18'sd131071;
        end
    end

    // The limited total is held from tau 19, so that the adder of tau 20
    // starts from a register and not from the macro's read register
    // through the shifter.
    logic signed [17:0] grad_held;

    always_ff @(posedge step_clk[7]) begin
        grad_held <= grad_part;
    end

    // ==================================================================
    // State of the tap
    // ==================================================================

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

    // ==================================================================
    // Shared adder
    // ==================================================================

    // One adder with saturation serves the sums of the tap in turn:
    //   tau  2  P01m = sat16(P01 + P11)       tau 21  nu   = z - c1
    //   tau  3  Sd   = P00m + R               tau 23  P00  = sat16u(P00m - p)
    //   tau  4  |P01m| - Sd, sign only        tau 25  P01  = sat16(P01m - p)
    //   tau  5  c1   = sat16(c + r)           tau 27  P11  = sat16u(P11m - p)
    //   tau  6  P11m = sat16u(P11/4 + Q1)     tau 29  c2   = sat16(c1 + p')
    //   tau 20  z    = sat16(c_app - g')      tau 31  r2   = sat16(r1 + p')
    //                                         tau 32  cout = sat16(c2 + 1.5 r2)
    // The drift rate halves each segment, so P01m is halved and P11
    // quartered, both by wiring; r1 is r / 2 rounded toward zero. p is a
    // product shifted right by 15, and p' the same product rounded to the
    // nearest, by a carry into the adder.
    // P00m has an adder of its own, so that the divider can start in tau 4.
    localparam logic [1:0] WIDE   = 2'd0;
    localparam logic [1:0] SIGNED = 2'd1;
    localparam logic [1:0] UNSIGN = 2'd2;

    logic signed [15:0] c1;
    logic        [15:0] p00m;
    logic signed [15:0] p01m;
    logic        [15:0] p11m;
    logic        [16:0] divisor;
    logic        [16:0] mag1;
    logic signed [15:0] c_app;
    logic signed [15:0] z;
    logic signed [16:0] nu;
    logic signed [17:0] shifted;
    logic        [15:0] p00n;
    logic signed [15:0] p01n;
    logic        [15:0] p11n;
    logic signed [15:0] c2;
    logic signed [15:0] r2;
    logic signed [19:0] r2_ahead;

    logic signed [19:0] alu_a;
    logic signed [19:0] alu_b;
    logic               alu_sub;
    logic               alu_cin;
    logic signed [15:0] r1;
    logic [1:0]         alu_mode;
    logic signed [19:0] alu_sum;
    logic signed [19:0] alu_out;

    always_comb begin
        case (tau)
            6'd2:    alu_a = 20'(p01_old);
            6'd3:    alu_a = 20'({1'b0, p00m});
            6'd4:    alu_a = 20'(mag1);
            6'd5:    alu_a = 20'(c_old);
            6'd6:    alu_a = 20'(p11_old[15:2]);
            6'd20:   alu_a = 20'(c_app);
            6'd21:   alu_a = 20'(z);
            6'd23:   alu_a = 20'({1'b0, p00m});
            6'd25:   alu_a = 20'(p01m);
            6'd27:   alu_a = 20'({1'b0, p11m});
            6'd29:   alu_a = 20'(c1);
            6'd31:   alu_a = 20'(r1);
            default: alu_a = 20'(c2);
        endcase
    end

    always_comb begin
        case (tau)
            6'd2:    alu_b = 20'({1'b0, p11_old});
            6'd3:    alu_b = 20'(ff_tap ? noise_ff : noise_fb);
            6'd4:    alu_b = 20'(divisor);
            6'd5:    alu_b = 20'(r_old);
            6'd6:    alu_b = 20'({1'b0, q1});
            6'd20:   alu_b = 20'(grad_held);
            6'd21:   alu_b = 20'(c1);
            6'd23,
            6'd25,
            6'd27,
            6'd29,
            6'd31:   alu_b = 20'(shifted);
            default: alu_b = r2_ahead;
        endcase
    end

    always_comb begin
        case (tau)
            6'd2,
            6'd5,
            6'd20,
            6'd25,
            6'd29,
            6'd31,
            6'd32:   alu_mode = SIGNED;
            6'd6,
            6'd23,
            6'd27:   alu_mode = UNSIGN;
            default: alu_mode = WIDE;
        endcase
    end

    assign alu_sub = (tau == 6'd4) || (tau == 6'd20) || (tau == 6'd21) || (tau == 6'd23)
                  || (tau == 6'd25) || (tau == 6'd27);
    assign alu_sum = alu_sub ? alu_a - alu_b : alu_a + alu_b + $signed({19'd0, alu_cin});

    // r / 2 rounded toward zero, so that a drift of -1 decays as +1 does
    logic signed [15:0] r_half;

    assign r_half = r_old >>> 1;
    assign r1     = r_half + $signed({15'd0, r_old[15] && r_old[0]});

    always_comb begin
        case (alu_mode)
            SIGNED: begin
                if (alu_sum > 20'sd32767) begin
                    alu_out = 20'sd32767;
                end else if (alu_sum < -20'sd32768) begin
                    alu_out = -20'sd32768;
                end else begin
                    alu_out = alu_sum;
                end
            end
            UNSIGN: begin
                if (alu_sum > 20'sd65535) begin
                    alu_out = 20'sd65535;
                end else if (alu_sum < 20'sd0) begin
                    alu_out = 20'sd0;
                end else begin
                    alu_out = alu_sum;
                end
            end
            default: alu_out = alu_sum;
        endcase
    end

    // ------------------------------------------------------------------
    // Predict (tau 2 to 6)
    // ------------------------------------------------------------------

    logic signed [19:0] p00_sum;

    assign p00_sum = 20'({1'b0, p00_old}) + (20'(p01_old) <<< 1) + 20'({1'b0, p11_old})
                   + 20'({1'b0, q0});

    always_ff @(posedge step_clk[1]) begin
        p01m <= $signed(alu_out[15:0]) >>> 1;
    end

    always_ff @(posedge step_clk[2]) begin
        if (p00_sum < 20'sd0) begin
            p00m <= 16'd0;
        end else if (p00_sum > 20'sd65535) begin
            p00m <= 16'hFFFF;
        end else begin
            p00m <= p00_sum[15:0];
        end
    end

    always_ff @(posedge step_clk[5]) begin
        c1 <= alu_out[15:0];
    end

    always_ff @(posedge step_clk[6]) begin
        p11m <= alu_out[15:0];
    end

    // ==================================================================
    // Gain (tau 3 to 20)
    // ==================================================================

    // K0 and K1 share the divisor Sd and are found side by side, one
    // quotient bit a cycle in tau 4 to 18.
    logic [16:0] rem0;
    logic [16:0] rem1;
    logic [14:0] quo0;
    logic [14:0] quo1;
    logic        div_zero;
    logic        full0;
    logic        full1;
    logic        neg1;

    logic [17:0] twice0;
    logic [17:0] twice1;
    logic        bit0;
    logic        bit1;

    assign mag1   = p01m[15] ? 17'(-$signed({p01m[15], p01m})) : 17'(p01m);
    assign twice0 = {rem0, 1'b0};
    assign twice1 = {rem1, 1'b0};
    assign bit0   = (twice0 >= 18'(divisor));
    assign bit1   = (twice1 >= 18'(divisor));

    always_ff @(posedge step_clk[4]) begin
        if (tau == 6'd3) begin
            divisor  <= (alu_out[19:17] != 3'd0) ? 17'h1FFFF : alu_out[16:0];
            rem0     <= 17'(p00m);
            rem1     <= mag1;
            div_zero <= (alu_out == 20'sd0);
            full0    <= ((ff_tap ? noise_ff : noise_fb) == 17'd0);
            neg1     <= p01m[15];
        end else begin
            rem0 <= bit0 ? 17'(twice0 - 18'(divisor)) : 17'(twice0);
            rem1 <= bit1 ? 17'(twice1 - 18'(divisor)) : 17'(twice1);
            quo0 <= {quo0[13:0], bit0};
            quo1 <= {quo1[13:0], bit1};
        end
    end

    always_ff @(posedge step_clk[3]) begin
        full1 <= !alu_out[19];
    end

    // Neither gain exceeds 2^(12 - STEP_FF) (FFE) or 2^(5 - STEP_FB) (FBE),
    // so that a tap moves by at most its total shifted right by STEP, and
    // a STEP of 27 (FFE) or 20 (FBE) and above freezes the filter. The FBE
    // gain also stays at or below 1/16, because the update noise of its many
    // taps, each with few products, returns through the error in every
    // other tap's total.
    function automatic logic [14:0] gain_limit(input logic signed [6:0] excess, input logic fb_lane);
        if (fb_lane && excess <= 7'sd4) begin
            return 15'h07FF;
        end else if (excess <= 7'sd0) begin
            return 15'h7FFF;
        end else if (excess >= 7'sd15) begin
            return 15'd0;
        end else begin
            return 15'h7FFF >> excess;
        end
    endfunction

    logic        [14:0] limit;
    logic        [14:0] limit1;
    logic        [14:0] gain0;
    logic        [14:0] gain1;
    logic        [14:0] k0;
    logic signed [15:0] k1;
    logic        [14:0] mag_k1;

    assign limit  = ff_tap ? gain_limit(excess_ff, 1'b0) : gain_limit(excess_fb, 1'b1);
    assign gain0  = div_zero ? 15'd0 : (full0 ? 15'h7FFF : quo0);
    assign gain1  = div_zero ? 15'd0 : (full1 ? 15'h7FFF : quo1);

    always_ff @(posedge step_clk[7]) begin
        k0 <= (gain0 > limit) ? limit : gain0;
    end

    // The drift rate halves each segment, so an update of it by K1 nu
    // moves the coefficient by 2 K1 nu in all. |K1| is held to
    // (limit - K0) / 2, so that one innovation moves the coefficient by at
    // most the limit, the coefficient gain and the drift gain together.
    // K1 is first used in tau 24 and loads in tau 20, from K0.
    assign limit1 = (limit - k0) >> 1;
    assign mag_k1 = (gain1 > limit1) ? limit1 : gain1;

    always_ff @(posedge step_clk[8]) begin
        k1 <= neg1 ? -16'($unsigned(mag_k1)) : 16'($unsigned(mag_k1));
    end

    // ==================================================================
    // Measurement (tau 20 and 21)
    // ==================================================================

    logic have_capp;

    always_ff @(posedge step_clk[15]) begin
        c_app <= capp;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            have_capp <= 1'b0;
        end else if (capp_valid) begin
            have_capp <= 1'b1;
        end else if (phase[20]) begin
            have_capp <= 1'b0;
        end
    end

    always_ff @(posedge step_clk[8]) begin
        z <= alu_out[15:0];
    end

    always_ff @(posedge step_clk[9]) begin
        nu <= alu_out[16:0];
    end

    capp_before_use : assert property (
        @(posedge clk) disable iff (!rst_n || func_block)
        phase[20] |-> have_capp);

    // ==================================================================
    // Multiplier (tau 20 to 29)
    // ==================================================================

    // One 16 x 10 multiplier forms each product in two passes, the low nine
    // bits of the second operand in an even tau and the high eight in the
    // next. The product follows three cycles after its first pass:
    //   tau 20  K0 P00m    tau 22  K0 P01m    tau 24  K1 P01m
    //   tau 26  K0 nu      tau 28  K1 nu
    // The operand selects are registered one cycle ahead.
    logic       pick_k1;
    logic       pick_hi;
    logic [1:0] pick_b;

    always_ff @(posedge clk) begin
        pick_k1 <= (tau == 6'd23) || (tau == 6'd24) || (tau == 6'd27) || (tau == 6'd28);
        pick_hi <= !tau[0];
        case (tau)
            6'd19,
            6'd20:   pick_b <= 2'd0;
            6'd21,
            6'd22,
            6'd23,
            6'd24:   pick_b <= 2'd1;
            default: pick_b <= 2'd2;
        endcase
    end

    logic signed [15:0] mul_a;
    logic signed [16:0] mul_b;
    logic signed [9:0]  mul_part;

    assign mul_a = pick_k1 ? k1 : $signed({1'b0, k0});

    always_comb begin
        case (pick_b)
            2'd0:    mul_b = 17'($unsigned(p00m));
            2'd1:    mul_b = 17'(p01m);
            default: mul_b = nu;
        endcase
    end

    assign mul_part = pick_hi ? 10'($signed(mul_b[16:9])) : $signed({1'b0, mul_b[8:0]});

    logic signed [25:0] part;
    logic signed [25:0] part_lo;
    logic signed [32:0] prod;

    always_ff @(posedge clk) begin
        part    <= mul_a * mul_part;
        part_lo <= part;
        prod    <= 33'(part_lo) + (33'(part) <<< 9);
    end

    assign shifted = prod[32:15];

    // Rounding carry of c2 and r2 into the shared adder
    assign alu_cin = ((tau == 6'd29) || (tau == 6'd31)) && prod[14];

    // ==================================================================
    // Update (tau 23 to 32)
    // ==================================================================

    always_ff @(posedge step_clk[10]) begin
        p00n <= alu_out[15:0];
    end

    always_ff @(posedge step_clk[11]) begin
        p01n <= alu_out[15:0];
    end

    always_ff @(posedge step_clk[12]) begin
        p11n <= alu_out[15:0];
    end

    always_ff @(posedge step_clk[13]) begin
        c2 <= alu_out[15:0];
    end

    always_ff @(posedge step_clk[14]) begin
        r2 <= alu_out[15:0];
    end

    // Drift over the two segments ahead: r2 + r2 / 2
    assign r2_ahead = 20'(r2) + 20'(r2 >>> 1);

    logic state_write;
    logic signed [15:0] written;

    assign state_write = phase[32];
    assign written     = cfg_tap_en[tap] ? alu_out[15:0] : 16'sd0;

    // ==================================================================
    // State and covariance macros
    // ==================================================================

    // Read for tau 0 and written in tau 33. The initialization writes
    // every tap with its reset state through the same ports.
    logic init_phase;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            kst_req    <= 1'b0;
            kst_we     <= 1'b0;
            kcv_req    <= 1'b0;
            kcv_we     <= 1'b0;
            init_phase <= 1'b1;
        end else begin
            kst_req    <= !func_block && (init_we || next_read || state_write);
            kst_we     <= init_we || state_write;
            kcv_req    <= !func_block && (init_we || next_read || state_write);
            kcv_we     <= init_we || state_write;
            init_phase <= init_we;
        end
    end

    always_ff @(posedge clk) begin
        if (init_we) begin
            kst_addr <= init_addr;
        end else if (next_read) begin
            kst_addr <= pass_start ? 8'd0 : tap + 8'd1;
        end else begin
            kst_addr <= tap;
        end
    end

    assign kcv_addr  = kst_addr;
    assign kst_wdata = init_phase ? {16'd0, (kst_addr == 8'd16) ? 16'd16384 : 16'd0}
                                  : {r2, c2};
    assign kcv_wdata = init_phase ? 48'd1024 : {p11n, p01n, p00n};

    // ==================================================================
    // Shadow half
    // ==================================================================

    // Each tap reads its c_app and writes its result once, in free cycles
    // of its bank. The read of tap t + 1 is asked for as soon as tap t has
    // used its c_app, and a waiting write goes first.
    logic        rd_pend;
    logic        wr_pend;
    logic [7:0]  rd_tap;
    logic [7:0]  wr_tap;
    logic [15:0] wr_data;
    logic        ask_read;

    assign ask_read = pass_start || (phase[21] && tap != LAST_TAP);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_pend   <= 1'b0;
            wr_pend   <= 1'b0;
            pass_done <= 1'b0;
        end else begin
            if (ask_read) begin
                rd_pend <= 1'b1;
            end else if (op_gnt && !wr_pend) begin
                rd_pend <= 1'b0;
            end
            if (state_write) begin
                wr_pend <= 1'b1;
            end else if (op_gnt && wr_pend) begin
                wr_pend <= 1'b0;
            end
            pass_done <= op_gnt && wr_pend && (wr_tap == LAST_TAP);
        end
    end

    always_ff @(posedge clk) begin
        if (ask_read) begin
            rd_tap <= pass_start ? 8'd0 : tap + 8'd1;
        end
        if (state_write) begin
            wr_tap  <= tap;
            wr_data <= written;
        end
    end

    // Bank, word and lane of a tap index.
    logic [7:0] op_tap;
    logic [7:0] fb_index;
    logic [2:0] fb_bank;
    logic [7:0] fb_rest;

    assign op_tap   = wr_pend ? wr_tap : rd_tap;
    assign fb_index = op_tap - 8'd64;

    always_comb begin
        if (fb_index >= 8'd160) begin
            fb_bank = 3'd4;
            fb_rest = fb_index - 8'd160;
        end else if (fb_index >= 8'd120) begin
            fb_bank = 3'd3;
            fb_rest = fb_index - 8'd120;
        end else if (fb_index >= 8'd80) begin
            fb_bank = 3'd2;
            fb_rest = fb_index - 8'd80;
        end else if (fb_index >= 8'd40) begin
            fb_bank = 3'd1;
            fb_rest = fb_index - 8'd40;
        end else begin
            fb_bank = 3'd0;
            fb_rest = fb_index;
        end
    end

    assign op_req   = rd_pend || wr_pend;
    assign op_we    = wr_pend;
    assign op_bank  = (op_tap < 8'd64) ? {2'b00, op_tap[5]} : fb_bank + 3'd2;
    assign op_word  = (op_tap < 8'd64) ? {1'b0, op_tap[4:2]} : fb_rest[5:2];
    assign op_lane  = op_tap[1:0];
    assign op_wdata = wr_data;

    assign busy = running || wr_pend;

    // ==================================================================
    // Debug capture
    // ==================================================================

    logic dbg_hit;
    logic dbg_take;
    logic dbg_take_clk;
    logic dbg_coef_clk;

    assign dbg_take = phase[20] && (tap == cfg_dbg_tap);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dbg_hit <= 1'b0;
        end else if (phase[20]) begin
            dbg_hit <= (tap == cfg_dbg_tap);
        end
    end

    cell_clock_gate u_cg_dbg_take (
        .clk     (clk),
        .en      (dbg_take),
        .test_en (scan_en),
        .gclk    (dbg_take_clk)
    );

    cell_clock_gate u_cg_dbg_coef (
        .clk     (clk),
        .en      (state_write && dbg_hit),
        .test_en (scan_en),
        .gclk    (dbg_coef_clk)
    );

    always_ff @(posedge dbg_take_clk or negedge rst_n) begin
        if (!rst_n) begin
            dbg_grad <= '0;
            dbg_capp <= '0;
        end else begin
            dbg_grad <= grad;
            dbg_capp <= c_app;
        end
    end

    always_ff @(posedge dbg_coef_clk or negedge rst_n) begin
        if (!rst_n) begin
            dbg_coef <= '0;
        end else begin
            dbg_coef <= written;
        end
    end

endmodule
