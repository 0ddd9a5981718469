// ----------------------------------------------------------------------
// dfe_core.sv    Equalizer core: units, macro wrappers and registers
// ----------------------------------------------------------------------

module dfe_core #(
    parameter int FB_TAPS = 164
) (
    input  logic        core_clk,
    input  logic        rst_n,
    input  logic        sym_clk,

    input  logic [9:0]  smp_data,
    input  logic        smp_valid,
    input  logic        smp_seg_sync,
    input  logic        smp_fld_sync,

    output logic [9:0]  out_soft,
    output logic [2:0]  out_dec,
    output logic        out_valid,
    output logic        out_seg_sync,
    output logic        out_fld_sync,

    input  logic        spi_sclk,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,

    input  logic        tck,
    input  logic        tms,
    input  logic        tdi,
    input  logic        trst_n,
    output logic        tdo,
    output logic        tdo_en,

    output logic        irq,
    output logic        lock,
    input  logic        test_mode
);

    localparam int FB_BANKS = (FB_TAPS + 39) / 40;

    // ==================================================================
    // Test control and resets
    // ==================================================================

    logic       scan_mode;
    logic       scan_en;
    logic       core_rst_n;
    logic       sym_rst_n;
    logic       ir_scan_mode;
    logic [9:0] fifo_soft;

    test_ctrl u_test_ctrl (
        .core_clk     (core_clk),
        .sym_clk      (sym_clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .ir_scan_mode (ir_scan_mode),
        .smp_valid    (smp_valid),
        .func_soft_lo (fifo_soft[7:0]),
        .scan_mode    (scan_mode),
        .scan_en      (scan_en),
        .core_rst_n   (core_rst_n),
        .sym_rst_n    (sym_rst_n),
        .out_soft_lo  (out_soft[7:0])
    );

    assign out_soft[9:8] = fifo_soft[9:8];

    // ==================================================================
    // BIST and TAP
    // ==================================================================

    logic         bist_start;
    logic         bist_active;
    logic         bist_done;
    logic [131:0] bist_status;
    logic         bist_en;
    logic         bist_req;
    logic         bist_we;
    logic         bist_port;
    logic [7:0]   bist_addr;
    logic         bist_bg;
    logic         bist_cmp;
    logic         bist_clear;
    logic         bist_shift;

    // Status chain, from mbist through u_kcov to u_ffbank0 and back.
    logic chain_kcov;
    logic chain_kstate;
    logic chain_gfb_pong;
    logic chain_gfb_ping;
    logic chain_gff_pong;
    logic chain_gff_ping;
    logic chain_fbbank4;
    logic chain_fbbank3;
    logic chain_fbbank2;
    logic chain_fbbank1;
    logic chain_fbbank0;
    logic chain_ffbank1;
    logic chain_ffbank0;
    logic chain_start;

    mbist u_mbist (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .start_req   (bist_start),
        .bist_so_in  (chain_ffbank0),
        .active      (bist_active),
        .done        (bist_done),
        .status      (bist_status),
        .bist_en     (bist_en),
        .bist_req    (bist_req),
        .bist_we     (bist_we),
        .bist_port   (bist_port),
        .bist_addr   (bist_addr),
        .bist_bg     (bist_bg),
        .bist_cmp    (bist_cmp),
        .bist_clear  (bist_clear),
        .bist_shift  (bist_shift),
        .bist_si_out (chain_start)
    );

    jtag_tap u_jtag_tap (
        .tck          (tck),
        .trst_n       (trst_n),
        .tms          (tms),
        .tdi          (tdi),
        .tdo          (tdo),
        .tdo_en       (tdo_en),
        .test_mode    (test_mode),
        .bist_done    (bist_done),
        .bist_status  (bist_status),
        .ir_scan_mode (ir_scan_mode),
        .bist_req     (bist_start)
    );

    // ==================================================================
    // FIFOs
    // ==================================================================

    logic        init_done;
    logic        rd_en;
    logic        rd_empty;
    logic [12:0] rd_data;
    logic        ev_drop;
    logic        ev_overflow;
    logic        out_wr_en;
    logic [15:0] out_wr_data;
    logic        out_wr_full;

    in_fifo u_in_fifo (
        .sym_clk      (sym_clk),
        .sym_rst_n    (sym_rst_n),
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .scan_en      (scan_en),
        .smp_data     (smp_data),
        .smp_valid    (smp_valid),
        .smp_seg_sync (smp_seg_sync),
        .smp_fld_sync (smp_fld_sync),
        .init_done    (init_done),
        .rd_en        (rd_en),
        .rd_empty     (rd_empty),
        .rd_data      (rd_data),
        .ev_drop      (ev_drop),
        .ev_overflow  (ev_overflow)
    );

    out_fifo u_out_fifo (
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .scan_en      (scan_en),
        .sym_clk      (sym_clk),
        .sym_rst_n    (sym_rst_n),
        .wr_en        (out_wr_en),
        .wr_data      (out_wr_data),
        .wr_full      (out_wr_full),
        .out_soft     (fifo_soft),
        .out_dec      (out_dec),
        .out_valid    (out_valid),
        .out_seg_sync (out_seg_sync),
        .out_fld_sync (out_fld_sync)
    );

    // ==================================================================
    // Registers
    // ==================================================================

    logic         cfg_adapt;
    logic         cfg_train;
    logic [4:0]   cfg_step_ff;
    logic [4:0]   cfg_step_fb;
    logic [15:0]  cfg_q0;
    logic [15:0]  cfg_q1;
    logic [15:0]  cfg_rmeas;
    logic [15:0]  cfg_lock_thr;
    logic [15:0]  cfg_lock_hyst;
    logic [255:0] cfg_tap_en;
    logic [7:0]   cfg_dbg_tap;

    logic         pn63_pol;
    logic         pass_busy;
    logic [15:0]  mse;
    logic [15:0]  seg_count;
    logic [15:0]  busy_cycles;
    logic [15:0]  pass_cycles;
    logic [15:0]  pass_count;
    logic [31:0]  dbg_grad;
    logic [15:0]  dbg_capp;
    logic [15:0]  dbg_coef;
    logic         ev_seg_error;
    logic         ev_pass_late;
    logic         ev_lock_change;
    logic         pass_done;
    logic         seg_judged;

    spi_regs u_spi_regs (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .init_done      (init_done),
        .spi_sclk       (spi_sclk),
        .spi_cs_n       (spi_cs_n),
        .spi_mosi       (spi_mosi),
        .spi_miso       (spi_miso),
        .irq            (irq),
        .scan_mode      (scan_mode),
        .cfg_adapt      (cfg_adapt),
        .cfg_train      (cfg_train),
        .cfg_step_ff    (cfg_step_ff),
        .cfg_step_fb    (cfg_step_fb),
        .cfg_q0         (cfg_q0),
        .cfg_q1         (cfg_q1),
        .cfg_rmeas      (cfg_rmeas),
        .cfg_lock_thr   (cfg_lock_thr),
        .cfg_lock_hyst  (cfg_lock_hyst),
        .cfg_tap_en     (cfg_tap_en),
        .cfg_dbg_tap    (cfg_dbg_tap),
        .st_lock        (lock),
        .st_init_done   (init_done),
        .st_pn63_pol    (pn63_pol),
        .st_pass_busy   (pass_busy),
        .st_mse         (mse),
        .st_seg_count   (seg_count),
        .st_busy_cycles (busy_cycles),
        .st_pass_cycles (pass_cycles),
        .st_pass_count  (pass_count),
        .st_dbg_grad    (dbg_grad),
        .st_dbg_capp    (dbg_capp),
        .st_dbg_coef    (dbg_coef),
        .ev_seg_error   (ev_seg_error),
        .ev_pass_late   (ev_pass_late),
        .ev_lock_change (ev_lock_change),
        .ev_drop        (ev_drop),
        .ev_overflow    (ev_overflow),
        .ev_pass_done   (pass_done),
        .ev_segment     (seg_judged)
    );

    // ==================================================================
    // Slot control and coefficient banks
    // ==================================================================

    logic              slot_run;
    logic [3:0]        slot_cyc;
    logic signed [9:0] sym_x;
    logic              sym_live;
    logic              sym_valid;
    logic              sym_seg;
    logic              sym_fld;
    logic [9:0]        sym_idx;
    logic              sym_fs;
    logic [1:0]        sym_class;
    logic              upd_live;
    logic              upd_gsel;
    logic              upd_restart;

    logic [6:0]        bank_req;
    logic [6:0]        bank_we;
    logic [6:0][5:0]   bank_addr;
    logic [63:0]       bank_wdata;
    logic [63:0]       bank_wmask;
    logic [6:0][63:0]  bank_rdata;

    logic              op_req;
    logic              op_we;
    logic [2:0]        op_bank;
    logic [3:0]        op_word;
    logic [1:0]        op_lane;
    logic [15:0]       op_wdata;
    logic              op_gnt;
    logic [15:0]       capp;
    logic              capp_valid;

    logic              pass_start;
    logic              pass_gsel;
    logic              kal_busy;
    logic              init_we;
    logic [7:0]        init_addr;

    coef_ctrl #(
        .FB_TAPS (FB_TAPS)
    ) u_coef_ctrl (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .func_block     (bist_active),
        .rd_empty       (rd_empty),
        .rd_data        (rd_data),
        .rd_en          (rd_en),
        .cfg_adapt      (cfg_adapt),
        .slot_run       (slot_run),
        .slot_cyc       (slot_cyc),
        .sym_x          (sym_x),
        .sym_live       (sym_live),
        .sym_valid      (sym_valid),
        .sym_seg        (sym_seg),
        .sym_fld        (sym_fld),
        .sym_idx        (sym_idx),
        .sym_fs         (sym_fs),
        .sym_class      (sym_class),
        .upd_live       (upd_live),
        .upd_gsel       (upd_gsel),
        .upd_restart    (upd_restart),
        .bank_req       (bank_req),
        .bank_we        (bank_we),
        .bank_addr      (bank_addr),
        .bank_wdata     (bank_wdata),
        .bank_wmask     (bank_wmask),
        .bank_rdata     (bank_rdata),
        .op_req         (op_req),
        .op_we          (op_we),
        .op_bank        (op_bank),
        .op_word        (op_word),
        .op_lane        (op_lane),
        .op_wdata       (op_wdata),
        .op_gnt         (op_gnt),
        .capp           (capp),
        .capp_valid     (capp_valid),
        .pass_start     (pass_start),
        .pass_gsel      (pass_gsel),
        .kal_busy       (kal_busy),
        .pass_done      (pass_done),
        .init_done      (init_done),
        .init_we        (init_we),
        .init_addr      (init_addr),
        .st_pass_busy   (pass_busy),
        .st_busy_cycles (busy_cycles),
        .st_pass_cycles (pass_cycles),
        .st_pass_count  (pass_count),
        .st_seg_count   (seg_count),
        .ev_seg_error   (ev_seg_error),
        .ev_pass_late   (ev_pass_late)
    );

    mem_1p_wrap #(.WORDS(64), .BITS(64)) u_ffbank0 (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .req        (bank_req[0]),
        .we         (bank_we[0]),
        .addr       (bank_addr[0]),
        .wdata      (bank_wdata),
        .wmask      (bank_wmask),
        .rdata      (bank_rdata[0]),
        .bist_en    (bist_en),
        .bist_req   (bist_req),
        .bist_we    (bist_we),
        .bist_port  (bist_port),
        .bist_addr  (bist_addr),
        .bist_bg    (bist_bg),
        .bist_cmp   (bist_cmp),
        .bist_clear (bist_clear),
        .bist_shift (bist_shift),
        .bist_si    (chain_ffbank1),
        .bist_so    (chain_ffbank0)
    );

    mem_1p_wrap #(.WORDS(64), .BITS(64)) u_ffbank1 (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .req        (bank_req[1]),
        .we         (bank_we[1]),
        .addr       (bank_addr[1]),
        .wdata      (bank_wdata),
        .wmask      (bank_wmask),
        .rdata      (bank_rdata[1]),
        .bist_en    (bist_en),
        .bist_req   (bist_req),
        .bist_we    (bist_we),
        .bist_port  (bist_port),
        .bist_addr  (bist_addr),
        .bist_bg    (bist_bg),
        .bist_cmp   (bist_cmp),
        .bist_clear (bist_clear),
        .bist_shift (bist_shift),
        .bist_si    (chain_fbbank0),
        .bist_so    (chain_ffbank1)
    );

    mem_1p_wrap #(.WORDS(64), .BITS(64)) u_fbbank0 (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .req        (bank_req[2]),
        .we         (bank_we[2]),
        .addr       (bank_addr[2]),
        .wdata      (bank_wdata),
        .wmask      (bank_wmask),
        .rdata      (bank_rdata[2]),
        .bist_en    (bist_en),
        .bist_req   (bist_req),
        .bist_we    (bist_we),
        .bist_port  (bist_port),
        .bist_addr  (bist_addr),
        .bist_bg    (bist_bg),
        .bist_cmp   (bist_cmp),
        .bist_clear (bist_clear),
        .bist_shift (bist_shift),
        .bist_si    (chain_fbbank1),
        .bist_so    (chain_fbbank0)
    );

    mem_1p_wrap #(.WORDS(64), .BITS(64)) u_fbbank1 (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .req        (bank_req[3]),
        .we         (bank_we[3]),
        .addr       (bank_addr[3]),
        .wdata      (bank_wdata),
        .wmask      (bank_wmask),
        .rdata      (bank_rdata[3]),
        .bist_en    (bist_en),
        .bist_req   (bist_req),
        .bist_we    (bist_we),
        .bist_port  (bist_port),
        .bist_addr  (bist_addr),
        .bist_bg    (bist_bg),
        .bist_cmp   (bist_cmp),
        .bist_clear (bist_clear),
        .bist_shift (bist_shift),
        .bist_si    (chain_fbbank2),
        .bist_so    (chain_fbbank1)
    );

    mem_1p_wrap #(.WORDS(64), .BITS(64)) u_fbbank2 (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .req        (bank_req[4]),
        .we         (bank_we[4]),
        .addr       (bank_addr[4]),
        .wdata      (bank_wdata),
        .wmask      (bank_wmask),
        .rdata      (bank_rdata[4]),
        .bist_en    (bist_en),
        .bist_req   (bist_req),
        .bist_we    (bist_we),
        .bist_port  (bist_port),
        .bist_addr  (bist_addr),
        .bist_bg    (bist_bg),
        .bist_cmp   (bist_cmp),
        .bist_clear (bist_clear),
        .bist_shift (bist_shift),
        .bist_si    (chain_fbbank3),
        .bist_so    (chain_fbbank2)
    );

    mem_1p_wrap #(.WORDS(64), .BITS(64)) u_fbbank3 (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .req        (bank_req[5]),
        .we         (bank_we[5]),
        .addr       (bank_addr[5]),
        .wdata      (bank_wdata),
        .wmask      (bank_wmask),
        .rdata      (bank_rdata[5]),
        .bist_en    (bist_en),
        .bist_req   (bist_req),
        .bist_we    (bist_we),
        .bist_port  (bist_port),
        .bist_addr  (bist_addr),
        .bist_bg    (bist_bg),
        .bist_cmp   (bist_cmp),
        .bist_clear (bist_clear),
        .bist_shift (bist_shift),
        .bist_si    (chain_fbbank4),
        .bist_so    (chain_fbbank3)
    );

    mem_1p_wrap #(.WORDS(64), .BITS(64)) u_fbbank4 (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .req        (bank_req[6]),
        .we         (bank_we[6]),
        .addr       (bank_addr[6]),
        .wdata      (bank_wdata),
        .wmask      (bank_wmask),
        .rdata      (bank_rdata[6]),
        .bist_en    (bist_en),
        .bist_req   (bist_req),
        .bist_we    (bist_we),
        .bist_port  (bist_port),
        .bist_addr  (bist_addr),
        .bist_bg    (bist_bg),
        .bist_cmp   (bist_cmp),
        .bist_clear (bist_clear),
        .bist_shift (bist_shift),
        .bist_si    (chain_gff_ping),
        .bist_so    (chain_fbbank4)
    );

    // ==================================================================
    // Filters and slicer
    // ==================================================================

    logic signed [31:0]         ffe_sum;
    logic signed [27:0]         fbe_sum;
    logic [65:0][9:0]           xline;
    logic [FB_TAPS:0][2:0]      dline;
    logic [3:0][15:0]           b1_multiple;
    logic                       b1_exact;
    logic [2:0]                 dec;
    logic signed [11:0]         err;
    logic                       err_live;
    logic [1:0]                 err_class;

    ffe u_ffe (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .slot_run   (slot_run),
        .slot_cyc   (slot_cyc),
        .sym_x      (sym_x),
        .bank_rdata (bank_rdata[1:0]),
        .ffe_sum    (ffe_sum),
        .xline      (xline)
    );

    fbe #(
        .FB_TAPS (FB_TAPS)
    ) u_fbe (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .slot_run    (slot_run),
        .slot_cyc    (slot_cyc),
        .dec         (dec),
        .bank_rdata  (bank_rdata[FB_BANKS+1:2]),
        .fbe_sum     (fbe_sum),
        .b1_multiple (b1_multiple),
        .b1_exact    (b1_exact),
        .dline       (dline)
    );

    slicer u_slicer (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .slot_run    (slot_run),
        .slot_cyc    (slot_cyc),
        .sym_live    (sym_live),
        .sym_valid   (sym_valid),
        .sym_seg     (sym_seg),
        .sym_fld     (sym_fld),
        .sym_idx     (sym_idx),
        .sym_fs      (sym_fs),
        .sym_class   (sym_class),
        .cfg_train   (cfg_train),
        .ffe_sum     (ffe_sum),
        .fbe_sum     (fbe_sum),
        .b1_multiple (b1_multiple),
        .b1_exact    (b1_exact),
        .dec         (dec),
        .err         (err),
        .err_live    (err_live),
        .err_class   (err_class),
        .out_wr_en   (out_wr_en),
        .out_wr_data (out_wr_data),
        .pn63_pol    (pn63_pol)
    );

    lock_mon u_lock_mon (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .slot_run       (slot_run),
        .slot_cyc       (slot_cyc),
        .err            (err),
        .err_live       (err_live),
        .err_class      (err_class),
        .cfg_lock_thr   (cfg_lock_thr),
        .cfg_lock_hyst  (cfg_lock_hyst),
        .lock           (lock),
        .mse            (mse),
        .ev_lock_change (ev_lock_change),
        .judge          (seg_judged)
    );

    // ==================================================================
    // Gradient lanes
    // ==================================================================

    logic              trk_ff_rd;
    logic              trk_ff_wr;
    logic              trk_fb_rd;
    logic              trk_fb_wr;
    logic              trk_gsel;
    logic [7:0]        trk_addr;
    logic [31:0]       trk_ff_rdata;
    logic [31:0]       trk_fb_rdata;

    logic [1:0]        gff_a_req;
    logic [1:0][7:0]   gff_a_addr;
    logic [1:0][31:0]  gff_a_rdata;
    logic [1:0]        gff_b_req;
    logic [1:0][7:0]   gff_b_addr;
    logic [1:0][31:0]  gff_b_wdata;
    logic [1:0]        gfb_a_req;
    logic [1:0][7:0]   gfb_a_addr;
    logic [1:0][31:0]  gfb_a_rdata;
    logic [1:0]        gfb_b_req;
    logic [1:0][7:0]   gfb_b_addr;
    logic [1:0][31:0]  gfb_b_wdata;

    grad_lane #(
        .TAPS      (64),
        .LINE_LEN  (66),
        .OPW       (10),
        .OFFSET    (2),
        .DECISIONS (1'b0)
    ) u_grad_ff (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .func_block  (bist_active),
        .slot_run    (slot_run),
        .slot_cyc    (slot_cyc),
        .line        (xline),
        .err         (err),
        .upd_live    (upd_live),
        .upd_gsel    (upd_gsel),
        .upd_restart (upd_restart),
        .trk_rd      (trk_ff_rd),
        .trk_wr      (trk_ff_wr),
        .trk_gsel    (trk_gsel),
        .trk_addr    (trk_addr),
        .trk_rdata   (trk_ff_rdata),
        .init_we     (init_we),
        .init_addr   (init_addr),
        .a_req       (gff_a_req),
        .a_addr      (gff_a_addr),
        .a_rdata     (gff_a_rdata),
        .b_req       (gff_b_req),
        .b_addr      (gff_b_addr),
        .b_wdata     (gff_b_wdata)
    );

    grad_lane #(
        .TAPS      (FB_TAPS),
        .LINE_LEN  (FB_TAPS + 1),
        .OPW       (3),
        .OFFSET    (1),
        .DECISIONS (1'b1)
    ) u_grad_fb (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .func_block  (bist_active),
        .slot_run    (slot_run),
        .slot_cyc    (slot_cyc),
        .line        (dline),
        .err         (err),
        .upd_live    (upd_live),
        .upd_gsel    (upd_gsel),
        .upd_restart (upd_restart),
        .trk_rd      (trk_fb_rd),
        .trk_wr      (trk_fb_wr),
        .trk_gsel    (trk_gsel),
        .trk_addr    (trk_addr),
        .trk_rdata   (trk_fb_rdata),
        .init_we     (init_we),
        .init_addr   (init_addr),
        .a_req       (gfb_a_req),
        .a_addr      (gfb_a_addr),
        .a_rdata     (gfb_a_rdata),
        .b_req       (gfb_b_req),
        .b_addr      (gfb_b_addr),
        .b_wdata     (gfb_b_wdata)
    );

    mem_2p_wrap #(.WORDS(256), .BITS(32)) u_gff_ping (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .a_req      (gff_a_req[0]),
        .a_addr     (gff_a_addr[0]),
        .a_rdata    (gff_a_rdata[0]),
        .b_req      (gff_b_req[0]),
        .b_addr     (gff_b_addr[0]),
        .b_wdata    (gff_b_wdata[0]),
        .bist_en    (bist_en),
        .bist_req   (bist_req),
        .bist_we    (bist_we),
        .bist_port  (bist_port),
        .bist_addr  (bist_addr),
        .bist_bg    (bist_bg),
        .bist_cmp   (bist_cmp),
        .bist_clear (bist_clear),
        .bist_shift (bist_shift),
        .bist_si    (chain_gff_pong),
        .bist_so    (chain_gff_ping)
    );

    mem_2p_wrap #(.WORDS(256), .BITS(32)) u_gff_pong (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .a_req      (gff_a_req[1]),
        .a_addr     (gff_a_addr[1]),
        .a_rdata    (gff_a_rdata[1]),
        .b_req      (gff_b_req[1]),
        .b_addr     (gff_b_addr[1]),
        .b_wdata    (gff_b_wdata[1]),
        .bist_en    (bist_en),
        .bist_req   (bist_req),
        .bist_we    (bist_we),
        .bist_port  (bist_port),
        .bist_addr  (bist_addr),
        .bist_bg    (bist_bg),
        .bist_cmp   (bist_cmp),
        .bist_clear (bist_clear),
        .bist_shift (bist_shift),
        .bist_si    (chain_gfb_ping),
        .bist_so    (chain_gff_pong)
    );

    mem_2p_wrap #(.WORDS(256), .BITS(32)) u_gfb_ping (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .a_req      (gfb_a_req[0]),
        .a_addr     (gfb_a_addr[0]),
        .a_rdata    (gfb_a_rdata[0]),
        .b_req      (gfb_b_req[0]),
        .b_addr     (gfb_b_addr[0]),
        .b_wdata    (gfb_b_wdata[0]),
        .bist_en    (bist_en),
        .bist_req   (bist_req),
        .bist_we    (bist_we),
        .bist_port  (bist_port),
        .bist_addr  (bist_addr),
        .bist_bg    (bist_bg),
        .bist_cmp   (bist_cmp),
        .bist_clear (bist_clear),
        .bist_shift (bist_shift),
        .bist_si    (chain_gfb_pong),
        .bist_so    (chain_gfb_ping)
    );

    mem_2p_wrap #(.WORDS(256), .BITS(32)) u_gfb_pong (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .a_req      (gfb_a_req[1]),
        .a_addr     (gfb_a_addr[1]),
        .a_rdata    (gfb_a_rdata[1]),
        .b_req      (gfb_b_req[1]),
        .b_addr     (gfb_b_addr[1]),
        .b_wdata    (gfb_b_wdata[1]),
        .bist_en    (bist_en),
        .bist_req   (bist_req),
        .bist_we    (bist_we),
        .bist_port  (bist_port),
        .bist_addr  (bist_addr),
        .bist_bg    (bist_bg),
        .bist_cmp   (bist_cmp),
        .bist_clear (bist_clear),
        .bist_shift (bist_shift),
        .bist_si    (chain_kstate),
        .bist_so    (chain_gfb_pong)
    );

    // ==================================================================
    // Kalman tracker
    // ==================================================================

    logic        kst_req;
    logic        kst_we;
    logic [7:0]  kst_addr;
    logic [31:0] kst_wdata;
    logic [31:0] kst_rdata;
    logic        kcv_req;
    logic        kcv_we;
    logic [7:0]  kcv_addr;
    logic [47:0] kcv_wdata;
    logic [47:0] kcv_rdata;

    kalman #(
        .FB_TAPS (FB_TAPS)
    ) u_kalman (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .func_block   (bist_active),
        .pass_start   (pass_start),
        .pass_gsel    (pass_gsel),
        .busy         (kal_busy),
        .pass_done    (pass_done),
        .cfg_step_ff  (cfg_step_ff),
        .cfg_step_fb  (cfg_step_fb),
        .cfg_q0       (cfg_q0),
        .cfg_q1       (cfg_q1),
        .cfg_rmeas    (cfg_rmeas),
        .seg_mse      (mse),
        .cfg_tap_en   (cfg_tap_en),
        .cfg_dbg_tap  (cfg_dbg_tap),
        .init_we      (init_we),
        .init_addr    (init_addr),
        .kst_req      (kst_req),
        .kst_we       (kst_we),
        .kst_addr     (kst_addr),
        .kst_wdata    (kst_wdata),
        .kst_rdata    (kst_rdata),
        .kcv_req      (kcv_req),
        .kcv_we       (kcv_we),
        .kcv_addr     (kcv_addr),
        .kcv_wdata    (kcv_wdata),
        .kcv_rdata    (kcv_rdata),
        .trk_ff_rd    (trk_ff_rd),
        .trk_ff_wr    (trk_ff_wr),
        .trk_fb_rd    (trk_fb_rd),
        .trk_fb_wr    (trk_fb_wr),
        .trk_gsel     (trk_gsel),
        .trk_addr     (trk_addr),
        .trk_ff_rdata (trk_ff_rdata),
        .trk_fb_rdata (trk_fb_rdata),
        .op_req       (op_req),
        .op_we        (op_we),
        .op_bank      (op_bank),
        .op_word      (op_word),
        .op_lane      (op_lane),
        .op_wdata     (op_wdata),
        .op_gnt       (op_gnt),
        .capp         (capp),
        .capp_valid   (capp_valid),
        .dbg_grad     (dbg_grad),
        .dbg_capp     (dbg_capp),
        .dbg_coef     (dbg_coef)
    );

    mem_1p_wrap #(.WORDS(256), .BITS(32), .GATED_READ(1'b1)) u_kstate (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .req        (kst_req),
        .we         (kst_we),
        .addr       (kst_addr),
        .wdata      (kst_wdata),
        .wmask      ({32{1'b1}}),
        .rdata      (kst_rdata),
        .bist_en    (bist_en),
        .bist_req   (bist_req),
        .bist_we    (bist_we),
        .bist_port  (bist_port),
        .bist_addr  (bist_addr),
        .bist_bg    (bist_bg),
        .bist_cmp   (bist_cmp),
        .bist_clear (bist_clear),
        .bist_shift (bist_shift),
        .bist_si    (chain_kcov),
        .bist_so    (chain_kstate)
    );

    mem_1p_wrap #(.WORDS(256), .BITS(48), .GATED_READ(1'b1)) u_kcov (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .req        (kcv_req),
        .we         (kcv_we),
        .addr       (kcv_addr),
        .wdata      (kcv_wdata),
        .wmask      ({48{1'b1}}),
        .rdata      (kcv_rdata),
        .bist_en    (bist_en),
        .bist_req   (bist_req),
        .bist_we    (bist_we),
        .bist_port  (bist_port),
        .bist_addr  (bist_addr),
        .bist_bg    (bist_bg),
        .bist_cmp   (bist_cmp),
        .bist_clear (bist_clear),
        .bist_shift (bist_shift),
        .bist_si    (chain_start),
        .bist_so    (chain_kcov)
    );

    // ==================================================================
    // Checks
    // ==================================================================

    output_fifo_never_full : assert property (
        @(posedge core_clk) disable iff (!core_rst_n)
        out_wr_en |-> !out_wr_full);

endmodule
