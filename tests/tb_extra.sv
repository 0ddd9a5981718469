// ----------------------------------------------------------------------
// tb_extra.sv    Extra chip-level bench: scan shift of gated registers
// ----------------------------------------------------------------------
`timescale 1ns/1ps

module tb_extra;

  localparam real CORE_PERIOD_NS = 7.519;
  localparam real SYM_PERIOD_NS  = 92.92;
  localparam real TCK_PERIOD_NS  = 100.0;
  localparam real SCAN_PERIOD_NS = 50.0;

  // Longer than the longest chain, as in the sign-off bench's scan run
  localparam int  SCAN_SHIFTS    = 2048;

  // ======================================================================
  // Pads
  // ======================================================================
  `include "bench_pads.svh"

  logic tdo_bias;

  assign (weak0, weak1) tdo = tdo_bias;

  `include "bench_report.svh"
  `include "bench_clocks.svh"
  `include "bench_vectors.svh"
  `include "bench_stream.svh"
  `include "bench_spi.svh"
  `include "bench_jtag.svh"
  `include "bench_common.svh"
  `include "bench_levels.svh"
  `include "bench_segment.svh"

  real clock_period_arg;

  // ======================================================================
  // Bench state
  // ======================================================================

  // Every variable is set here, because a run may start them from random
  // values or all ones
  task automatic bench_init();
    error_count      = 0;
    first_error      = "";
    run_closed       = 0;
    run_phase        = "start";
    watchdog_ns      = 0.5e6;
    core_on          = 0;
    sym_on           = 0;
    tck_on           = 0;
    mon_on           = 0;
    mon_count        = 0;
    mon_limit        = 0;
    lock_check       = 0;
    irq_check        = 0;
    latency_check    = 0;
    entry_wait       = 12;
    latency_min      = 1000;
    latency_max      = -1;
    rst_fall_ns      = 0.0;
    watch_on         = 0;
    watch_put        = 0;
    watch_get        = 0;
    watch_reads      = 0;
    spi_ticket_next  = 0;
    spi_ticket_now   = 0;
    spi_priority     = 0;
    spi_frames       = 0;
    drv_stop         = 0;
    drv_busy         = 0;
    first_word_on    = 0;
    first_word       = 13'd0;
    line_edge0       = 0;
    acc_edge0        = 1 << 30;
    dropped_expected = 0;
    n_expect         = 1;
    cnt_pre          = 0;
    rst_n            = 1;
    trst_n           = 1;
    test_mode        = 0;
    spi_cs_n         = 1;
    spi_sclk         = 0;
    spi_mosi         = 0;
    tms              = 1;
    tdi              = 0;
    tdo_bias         = 0;
    tap_known        = 0;
    tdo_seen_clear();
    segment_init();
    macro_fault::target = "";
    put_word(13'd0);
  endtask

  // ======================================================================
  // Gated registers in scan shift
  // ======================================================================

  // Pattern written to TAP_EN word i before scan mode
  function automatic logic [15:0] tap_pattern(input int i);
    return 16'hA5C3 ^ {i[3:0], i[3:0], i[3:0], i[3:0]};
  endfunction

  // Every clock gate passes the clock while the scan enable is high, so
  // each TAP_EN word, which has a gate of its own, loads the frame
  // shifter at every edge. The shifter takes spi_mosi, held low, so the
  // shift clears every word, as a flush of zeros through the chains
  // would. The words are read back in capture, with the scan enable low
  // and core_clk alone running.
  task automatic run_scan_load();
    logic [15:0] got;
    logic [6:0]  addr;
    begin_phase("scan load: TAP_EN before scan mode");
    power_up();
    rst_n = 1;
    wait_init_done();
    for (int i = 0; i < 16; i++)
      reg_write(REG_TAP_EN0 + 7'(i), tap_pattern(i));
    for (int i = 0; i < 16; i++)
      reg_expect_shadow(REG_TAP_EN0 + 7'(i), "TAP_EN before scan mode");

    // Both clocks shift in phase at 20 MHz with smp_valid high
    begin_phase("scan load: shift");
    test_mode = 1;
    tap_load(IR_SCAN_MODE);
    macro_rules::same_word   = 0;
    macro_rules::bist_switch = 0;
    core_on = 0;
    sym_on  = 0;
    #(200.0);
    put_word(13'h0400);
    core_period_ns = SCAN_PERIOD_NS;
    sym_period_ns  = SCAN_PERIOD_NS;
    core_on = 1;
    sym_on  = 1;
    repeat (SCAN_SHIFTS)
      @(posedge core_clk);

    // Capture at the functional rate, sym_clk stopped
    begin_phase("scan load: capture");
    core_on = 0;
    sym_on  = 0;
    #(100.0);
    put_word(13'd0);
    #(100.0);
    core_period_ns = clock_period_arg;
    sym_period_ns  = SYM_PERIOD_NS;
    core_on = 1;
    #(200.0);
    wait_init_done();
    for (int i = 0; i < 16; i++) begin
      addr = REG_TAP_EN0 + 7'(i);
      spi_read(addr, got);
      if (got !== 16'h0000)
        fail($sformatf("TAP_EN%0d read %04h after %0d scan shifts of zeros, expected 0000: its clock gate did not pass the clock with the scan enable high",
                       i, got, SCAN_SHIFTS));
    end
    irq_expect(1'b0, "in scan mode after the shift");

    // The reset that ends scan mode restores the reset values
    begin_phase("scan load: exit");
    tap_load(IR_BYPASS);
    test_mode = 0;
    sym_on    = 1;
    rst_n     = 0;
    rst_fall_ns = $realtime;
    #(1000.0);
    macro_rules::same_word   = 1;
    macro_rules::bist_switch = 1;
    reset_shadow();
    rst_n = 1;
    wait_init_done();
    for (int i = 0; i < 16; i += 5)
      reg_expect_shadow(REG_TAP_EN0 + 7'(i), "TAP_EN after the reset that ends scan mode");
  endtask

  // ======================================================================
  // Run selection
  // ======================================================================
  initial begin : bench_main
    bench_init();
    if (!$value$plusargs("test=%s", run_name))
      run_name = "scan_load";
    if (!$value$plusargs("period_ns=%f", clock_period_arg))
      clock_period_arg = CORE_PERIOD_NS;
    trace_outputs = 0;
    cases_root    = "tests/cases";
    core_period_ns = clock_period_arg;
    sym_period_ns  = SYM_PERIOD_NS;
    tck_period_ns  = TCK_PERIOD_NS;
    note($sformatf("run %s, core_clk %0.3f ns, sym_clk %0.2f ns, tck %0.1f ns", run_name, core_period_ns,
                   sym_period_ns, tck_period_ns));
    case (run_name)
      "scan_load": run_scan_load();
      default:     fail($sformatf("unknown run +test=%s", run_name));
    endcase
    finish_run();
  end

endmodule
