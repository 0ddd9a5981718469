// ----------------------------------------------------------------------
// coef_ctrl.sv    Slot timer, segment counter, banks and initialization
// ----------------------------------------------------------------------

module coef_ctrl #(
    parameter int FB_TAPS = 192,
    parameter int NBK     = 7
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,
    input  logic                    func_block,

    input  logic                    rd_empty,
    input  logic [12:0]             rd_data,
    output logic                    rd_en,

    input  logic                    cfg_adapt,

    output logic                    slot_run,
    output logic [3:0]              slot_cyc,

    output logic signed [9:0]       sym_x,
    output logic                    sym_live,
    output logic                    sym_valid,
    output logic                    sym_seg,
    output logic                    sym_fld,
    output logic [9:0]              sym_idx,
    output logic                    sym_fs,
    output logic [1:0]              sym_class,

    output logic                    upd_live,
    output logic                    upd_gsel,
    output logic                    upd_restart,

    output logic [NBK-1:0]          bank_req,
    output logic [NBK-1:0]          bank_we,
    output logic [NBK-1:0][5:0]     bank_addr,
    output logic [63:0]             bank_wdata,
    output logic [63:0]             bank_wmask,
    input  logic [NBK-1:0][63:0]    bank_rdata,

    input  logic                    op_req,
    input  logic                    op_we,
    input  logic [2:0]              op_bank,
    input  logic [3:0]              op_word,
    input  logic [1:0]              op_lane,
    input  logic [15:0]             op_wdata,
    output logic                    op_gnt,
    output logic [15:0]             capp,
    output logic                    capp_valid,

    output logic                    pass_start,
    output logic                    pass_gsel,
    input  logic                    kal_busy,
    input  logic                    pass_done,

    output logic                    init_done,
    output logic                    init_we,
    output logic [7:0]              init_addr,

    output logic                    st_pass_busy,
    output logic [15:0]             st_busy_cycles,
    output logic [15:0]             st_pass_cycles,
    output logic [15:0]             st_pass_count,
    output logic [15:0]             st_seg_count,
    output logic                    ev_seg_error,
    output logic                    ev_pass_late
);

    localparam logic [1:0] NONE  = 2'd0;
    localparam logic [1:0] GOOD  = 2'd1;
    localparam logic [1:0] BAD   = 2'd2;
    localparam logic [1:0] FIRST = 2'd3;

    localparam logic [9:0] SEGMENT = 10'd832;

    function automatic int bank_words(input int b);
        int taps;
        if (b < 2) begin
            return 8;
        end
        taps = FB_TAPS - 40 * (b - 2);
        if (taps <= 0) begin
            return 0;
        end
        return (taps < 40) ? taps / 4 : 10;
    endfunction

    // ------------------------------------------------------------------
    // Initialization
    // ------------------------------------------------------------------

    // Cycles 0 to 63 clear both halves of every bank, 64 and 65 write
    // f(16) = 1.0 into both halves, and 0 to 255 clear the gradient macros
    // and load the tracker state.
    logic [8:0] init_cnt;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            init_cnt  <= '0;
            init_done <= 1'b0;
        end else if (!init_done) begin
            init_cnt  <= init_cnt + 9'd1;
            init_done <= (init_cnt == 9'd256);
        end
    end

    logic init_clear;
    logic init_main;

    assign init_we    = !init_done && !init_cnt[8];
    assign init_addr  = init_cnt[7:0];
    assign init_clear = !init_done && (init_cnt < 9'd64);
    assign init_main  = !init_done && (init_cnt == 9'd64 || init_cnt == 9'd65);

    // ------------------------------------------------------------------
    // Slot timer
    // ------------------------------------------------------------------

    logic       pop;
    logic       run_next;
    logic [3:0] cyc_next;

    assign pop      = init_done && !func_block && !rd_empty
                   && (!slot_run || slot_cyc == 4'd11);
    assign rd_en    = pop;
    assign run_next = pop || (slot_run && slot_cyc != 4'd11);
    assign cyc_next = pop ? 4'd0 : slot_cyc + 4'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_run <= 1'b0;
            slot_cyc <= 4'd0;
        end else begin
            slot_run <= run_next;
            slot_cyc <= run_next ? cyc_next : 4'd0;
        end
    end

    // ------------------------------------------------------------------
    // Segment counter
    // ------------------------------------------------------------------

    logic       started;
    logic       active;
    logic       gsel;
    logic [1:0] pend_cnt;
    logic       pass_busy;

    logic       in_valid;
    logic       in_seg;
    logic       in_fld;
    logic [9:0] expected;
    logic [1:0] boundary;
    logic       late;

    assign in_valid  = rd_data[10];
    assign in_seg    = rd_data[11];
    assign in_fld    = rd_data[12];
    assign expected  = sym_idx + 10'd1;
    assign pass_busy = (pend_cnt != 2'd0) || kal_busy;

    always_comb begin
        late = 1'b0;
        if (!started) begin
            boundary = FIRST;
        end else if (in_seg && expected == SEGMENT) begin
            boundary = pass_busy ? BAD : GOOD;
            late     = pass_busy;
        end else if (in_seg || expected == SEGMENT) begin
            boundary = BAD;
        end else begin
            boundary = NONE;
        end
    end

    logic good_adapt;

    assign good_adapt = pop && (boundary == GOOD) && cfg_adapt;

    logic pop_clk;

    cell_clock_gate u_cg_pop (
        .clk     (clk),
        .en      (pop),
        .test_en (scan_en),
        .gclk    (pop_clk)
    );

    always_ff @(posedge pop_clk or negedge rst_n) begin
        if (!rst_n) begin
            started   <= 1'b0;
            sym_live  <= 1'b0;
            sym_idx   <= '0;
            sym_class <= NONE;
            sym_fs    <= 1'b0;
            active    <= 1'b0;
            gsel      <= 1'b0;
            pass_gsel <= 1'b0;
        end else begin
            started   <= 1'b1;
            sym_live  <= 1'b1;
            sym_idx   <= (boundary == NONE) ? expected : 10'd0;
            sym_class <= boundary;
            if (boundary != NONE) begin
                sym_fs <= in_seg && in_fld;
            end
            if (boundary == GOOD) begin
                gsel      <= !gsel;
                pass_gsel <= gsel;
            end
            if (good_adapt) begin
                active <= !active;
            end
        end
    end

    always_ff @(posedge pop_clk) begin
        sym_x     <= in_valid ? rd_data[9:0] : 10'd0;
        sym_valid <= in_valid;
        sym_seg   <= in_seg;
        sym_fld   <= in_fld;
    end

    // gsel names the macro of the segment of the symbol in this slot.
    logic sym_gsel;

    assign sym_gsel = gsel;

    // ------------------------------------------------------------------
    // Error attributes
    // ------------------------------------------------------------------

    // The lanes of slot n use the error of symbol n - 2 and need its
    // segment's macro and whether it starts a segment.
    logic lag_live [2];
    logic lag_first [2];
    logic lag_gsel [2];
    logic lag_clk;

    cell_clock_gate u_cg_lag (
        .clk     (clk),
        .en      (slot_run && slot_cyc == 4'd11),
        .test_en (scan_en),
        .gclk    (lag_clk)
    );

    always_ff @(posedge lag_clk or negedge rst_n) begin
        if (!rst_n) begin
            lag_live[0]  <= 1'b0;
            lag_live[1]  <= 1'b0;
            lag_first[0] <= 1'b0;
            lag_first[1] <= 1'b0;
            lag_gsel[0]  <= 1'b0;
            lag_gsel[1]  <= 1'b0;
        end else begin
            lag_live[0]  <= sym_live;
            lag_live[1]  <= lag_live[0];
            lag_first[0] <= sym_live && (sym_class != NONE);
            lag_first[1] <= lag_first[0];
            lag_gsel[0]  <= sym_gsel;
            lag_gsel[1]  <= lag_gsel[0];
        end
    end

    assign upd_live    = lag_live[1];
    assign upd_gsel    = lag_gsel[1];
    assign upd_restart = lag_first[0];

    // ------------------------------------------------------------------
    // Pass start
    // ------------------------------------------------------------------

    // A pass starts in cycle 0 of slot N + 2, after the last updates of
    // the old segment have been issued.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pend_cnt <= 2'd0;
        end else if (good_adapt) begin
            pend_cnt <= 2'd3;
        end else if (slot_run && slot_cyc == 4'd0 && pend_cnt != 2'd0) begin
            pend_cnt <= pend_cnt - 2'd1;
        end
    end

    assign pass_start   = slot_run && (slot_cyc == 4'd0) && (pend_cnt == 2'd1);
    assign st_pass_busy = pass_busy;

    // ------------------------------------------------------------------
    // Bank arbitration
    // ------------------------------------------------------------------

    // Requests for the next cycle are decided here and registered. The
    // filter reads word w in slot cycle w; the tracker takes any other
    // cycle of the bank.
    logic             active_next;
    logic [NBK-1:0]   filter_read;
    logic [NBK-1:0]   op_hit;

    assign active_next = good_adapt ? !active : active;

    for (genvar b = 0; b < NBK; b++) begin : g_filter
        assign filter_read[b] = run_next && (cyc_next < 4'(bank_words(b)));
        assign op_hit[b]      = op_gnt && (op_bank == 3'(b));
    end

    assign op_gnt = op_req && init_done && !func_block && !(|(filter_read & (NBK'(1) << op_bank)));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_req <= '0;
            bank_we  <= '0;
        end else begin
            for (int b = 0; b < NBK; b++) begin
                bank_req[b] <= !func_block && (filter_read[b] || op_hit[b] || init_clear
                                               || (init_main && b == 0));
                bank_we[b]  <= !filter_read[b] && ((op_hit[b] && op_we) || init_clear
                                                   || (init_main && b == 0));
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < NBK; b++) begin
            if (filter_read[b]) begin
                bank_addr[b] <= {active_next, 1'b0, cyc_next};
            end else if (op_hit[b]) begin
                bank_addr[b] <= {!active, 1'b0, op_word};
            end else if (init_main) begin
                bank_addr[b] <= init_cnt[0] ? 6'd36 : 6'd4;
            end else begin
                bank_addr[b] <= init_cnt[5:0];
            end
        end
    end

    // The banks read the write word only in a write cycle, so it is loaded
    // only while a write is pending or the banks are initialized.
    logic wdata_clk;

    cell_clock_gate u_cg_wdata (
        .clk     (clk),
        .en      (init_main || init_clear || (op_req && op_we)),
        .test_en (scan_en),
        .gclk    (wdata_clk)
    );

    always_ff @(posedge wdata_clk) begin
        if (init_main) begin
            bank_wdata <= {48'd0, 16'd16384};
            bank_wmask <= {48'd0, 16'hFFFF};
        end else if (init_clear) begin
            bank_wdata <= '0;
            bank_wmask <= '1;
        end else begin
            bank_wdata <= {4{op_wdata}};
            bank_wmask <= {{16{op_lane == 2'd3}}, {16{op_lane == 2'd2}},
                           {16{op_lane == 2'd1}}, {16{op_lane == 2'd0}}};
        end
    end

    // ------------------------------------------------------------------
    // Applied coefficient
    // ------------------------------------------------------------------

    // The word read for the tracker is in rdata three cycles after the
    // grant and is taken before the next filter read replaces it.
    logic [2:0] cap_pipe;
    logic [2:0] cap_bank [3];
    logic [1:0] cap_lane [3];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cap_pipe   <= '0;
            capp_valid <= 1'b0;
        end else begin
            cap_pipe   <= {cap_pipe[1:0], op_gnt && !op_we};
            capp_valid <= cap_pipe[2];
        end
    end

    logic capp_clk;

    cell_clock_gate u_cg_capp (
        .clk     (clk),
        .en      (cap_pipe[2]),
        .test_en (scan_en),
        .gclk    (capp_clk)
    );

    always_ff @(posedge clk) begin
        cap_bank[0] <= op_bank;
        cap_lane[0] <= op_lane;
        cap_bank[1] <= cap_bank[0];
        cap_lane[1] <= cap_lane[0];
        cap_bank[2] <= cap_bank[1];
        cap_lane[2] <= cap_lane[1];
    end

    logic [63:0] cap_word;

    always_comb begin
        cap_word = '0;
        for (int b = 0; b < NBK; b++) begin
            if (cap_bank[2] == 3'(b)) begin
                cap_word = bank_rdata[b];
            end
        end
    end

    always_ff @(posedge capp_clk) begin
        capp <= cap_word[16*cap_lane[2] +: 16];
    end

    // ------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------

    logic [15:0] busy_cnt;
    logic [15:0] pass_cnt;
    logic        pass_timing;
    logic        seg_clk;
    logic        busy_clk;
    logic        done_clk;
    logic        time_clk;
    logic        seg_end;

    assign seg_end = pop && (boundary != NONE);

    cell_clock_gate u_cg_seg (
        .clk     (clk),
        .en      (pop && boundary == GOOD),
        .test_en (scan_en),
        .gclk    (seg_clk)
    );

    cell_clock_gate u_cg_busy (
        .clk     (clk),
        .en      (slot_run || seg_end),
        .test_en (scan_en),
        .gclk    (busy_clk)
    );

    cell_clock_gate u_cg_done (
        .clk     (clk),
        .en      (pass_done),
        .test_en (scan_en),
        .gclk    (done_clk)
    );

    cell_clock_gate u_cg_time (
        .clk     (clk),
        .en      (good_adapt || pass_timing),
        .test_en (scan_en),
        .gclk    (time_clk)
    );

    always_ff @(posedge busy_clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_cnt <= '0;
        end else if (seg_end) begin
            busy_cnt <= '0;
        end else begin
            busy_cnt <= busy_cnt + 16'd1;
        end
    end

    always_ff @(posedge seg_clk or negedge rst_n) begin
        if (!rst_n) begin
            st_busy_cycles <= '0;
            st_seg_count   <= '0;
        end else begin
            st_busy_cycles <= busy_cnt + 16'(slot_run);
            st_seg_count   <= st_seg_count + 16'd1;
        end
    end

    always_ff @(posedge time_clk) begin
        pass_cnt <= good_adapt ? 16'd0 : pass_cnt + 16'd1;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_timing <= 1'b0;
        end else if (good_adapt) begin
            pass_timing <= 1'b1;
        end else if (pass_done) begin
            pass_timing <= 1'b0;
        end
    end

    always_ff @(posedge done_clk or negedge rst_n) begin
        if (!rst_n) begin
            st_pass_cycles <= '0;
            st_pass_count  <= '0;
        end else begin
            st_pass_cycles <= pass_cnt + 16'd1;
            st_pass_count  <= st_pass_count + 16'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ev_seg_error <= 1'b0;
            ev_pass_late <= 1'b0;
        end else begin
            ev_seg_error <= pop && (boundary == BAD);
            ev_pass_late <= pop && late;
        end
    end

    // ------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------

    for (genvar b = 0; b < NBK; b++) begin : g_check
        filter_read_served : assert property (
            @(posedge clk) disable iff (!rst_n || func_block)
            (slot_run && slot_cyc < 4'(bank_words(b)))
            |-> (bank_req[b] && !bank_we[b] && bank_addr[b] == {active, 1'b0, slot_cyc}));
    end

    pass_ends_before_good_boundary : assert property (
        @(posedge clk) disable iff (!rst_n)
        !(pop && late));

endmodule
