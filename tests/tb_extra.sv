// ----------------------------------------------------------------------
// tb_extra.sv    Extra chip-level bench: scan, BIST status, training, tracking
// ----------------------------------------------------------------------
`timescale 1ns/1ps

module tb_extra;

  localparam real CORE_PERIOD_NS = 7.519;
  localparam real SYM_PERIOD_NS  = 92.92;
  localparam real TCK_PERIOD_NS  = 100.0;
  localparam real SCAN_PERIOD_NS = 50.0;

  // Longer than the longest chain, as in the sign-off bench's scan run
  localparam int  SCAN_SHIFTS    = 2048;

  localparam int  STATUS_SCAN    = 140;
  localparam int  LONG_LINES     = 65536;
  localparam int  TRAIN_PRE      = 400;
  localparam int  TRAIN_SYMBOLS  = 4 * 832 + 8;
  localparam int  TRACK_FIRST    = 4;
  localparam int  DRAIN_EDGES    = 64;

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
  `include "bench_runs.svh"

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
    busy_figure      = 0.0;
    pass_figure      = 0;
    dropped_expected = 0;
    n_expect         = 1;
    cnt_pre          = 0;
    for (int i = 0; i < MAX_LINES; i++)
      entry_ns[i] = 0.0;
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
    plant_fault("", 0, 0, 0, 1'b0);
    long_lines       = 0;
    long_pre         = 0;
    long_symbols     = 0;
    long_edge0       = 1 << 30;
    long_done        = 0;
    decision_on      = 0;
    out_entries      = 0;
    valid_entries    = 0;
    first_invalid    = -1;
    track_lock_watch = 0;
    track_lock_set   = 0;
    track_lock_entry = -1;
    track_lock_falls = 0;
    track_fall_entry = -1;
    track_lock_ns    = 0.0;
    track_reference  = 0;
    for (int n = 0; n < LONG_LINES; n++)
      decision_seen[n] = 3'bxxx;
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
  // Long streams
  // ======================================================================
  logic [32:0] long_stream [0:LONG_LINES-1];
  logic [32:0] long_sent   [0:LONG_LINES-1];
  int          long_lines;
  int          long_pre;
  int          long_symbols;
  int          long_edge0;
  bit          long_done;

  // Line k is driven after the edge that captures line k - 1, from the
  // first sym_clk edge after the release of rst_n, as drive_stream does
  task automatic play_stream();
    long_done = 0;
    put_word(13'd0);
    @(posedge sym_clk);
    long_edge0 = sym_edges + 1;
    for (int k = 0; k < long_lines; k++) begin
      #(DRIVE_NS);
      put_word(long_stream[k][12:0]);
      @(posedge sym_clk);
    end
    #(DRIVE_NS);
    put_word(13'd0);
    long_done = 1;
  endtask

  // Edge that captures accepted symbol n
  function automatic int long_edge(input int n);
    return long_edge0 + long_pre + n;
  endfunction

  task automatic release_long_stream();
    decision_on      = 1;
    track_lock_watch = 1;
    rst_n            = 1;
    fork
      play_stream();
    join_none
    #0;
  endtask

  // Settings after INIT_DONE, before the first segment sync
  task automatic long_set_up();
    wait_init_done();
    apply_config();
    if (sym_edges >= long_edge(0) - 1)
      fail($sformatf("SPI set-up ended %0d edges after the first segment sync was driven",
                     sym_edges - long_edge(0) + 1));
  endtask

  // Every entry of the stream, then the all-low tail, which the open FIFO
  // still takes as symbols with smp_valid low
  task automatic wait_long_stream();
    wait (long_done);
    while (out_entries < long_symbols && sym_edges <= long_edge(long_symbols - 1) + entry_wait)
      @(posedge sym_clk);
    if (out_entries < long_symbols)
      fail($sformatf("%0d of %0d output entries seen %0d periods after the last was captured", out_entries,
                     long_symbols, entry_wait));
    track_lock_watch = 0;
    repeat (DRAIN_EDGES)
      @(posedge sym_clk);
  endtask

  // ======================================================================
  // Decision monitor
  // ======================================================================
  bit         decision_on;
  int         out_entries;
  int         valid_entries;
  int         first_invalid;
  logic [2:0] decision_seen [0:LONG_LINES-1];

  // All outputs low is the empty FIFO, as in mon_sample
  always @(negedge sym_clk)
    if (decision_on && rst_n === 1'b1)
      decision_sample();

  task automatic decision_sample();
    logic [15:0] got;
    int          n;
    got = {out_fld_sync, out_seg_sync, out_valid, out_dec, out_soft};
    if (got === 16'd0)
      return;
    n = out_entries;
    out_entries++;
    if (out_valid !== 1'b1) begin
      if (first_invalid < 0)
        first_invalid = n;
      return;
    end
    valid_entries++;
    if (n < LONG_LINES)
      decision_seen[n] = out_dec;
  endtask

  function automatic bit decision_wrong(input int n);
    return decision_seen[n] !== long_sent[n][2:0];
  endfunction

  // ======================================================================
  // Training symbols of the field-sync segment
  // ======================================================================
  localparam string PN511_START = "00000001011111111100101010101110";
  localparam string PN63_START  = "111001001011011101100110";
  localparam string VSB_MODE    = "000010100101111101011010";

  bit pn511 [0:510];
  bit pn63  [0:62];

  localparam int TRAIN_FIRST [7] = '{0, 4, 515, 578, 641, 704, 728};
  localparam int TRAIN_LAST  [7] = '{3, 514, 577, 640, 703, 727, 831};

  function automatic string train_region(input int r);
    case (r)
      0:       return "sync";
      1:       return "PN511";
      2:       return "first PN63";
      3:       return "second PN63";
      4:       return "third PN63";
      5:       return "VSB mode";
      default: return "rest";
    endcase
  endfunction

  // A/53 Part 2 recurrences, checked against the standard's first bits
  task automatic build_sequences();
    bit start9 [9] = '{0, 0, 0, 0, 0, 0, 0, 1, 0};
    bit start6 [6] = '{1, 1, 1, 0, 0, 1};
    foreach (start9[n])
      pn511[n] = start9[n];
    for (int n = 0; n + 9 < 511; n++)
      pn511[n+9] = pn511[n+7] ^ pn511[n+6] ^ pn511[n+4] ^ pn511[n+3] ^ pn511[n+1] ^ pn511[n];
    foreach (start6[n])
      pn63[n] = start6[n];
    for (int n = 0; n + 6 < 63; n++)
      pn63[n+6] = pn63[n+1] ^ pn63[n];
    for (int n = 0; n < PN511_START.len(); n++)
      if (pn511[n] != (PN511_START[n] == "1"))
        fail($sformatf("bench: PN511 bit %0d is %0d, the standard gives %s", n, pn511[n], PN511_START.substr(n, n)));
    for (int n = 0; n < PN63_START.len(); n++)
      if (pn63[n] != (PN63_START[n] == "1"))
        fail($sformatf("bench: PN63 bit %0d is %0d, the standard gives %s", n, pn63[n], PN63_START.substr(n, n)));
  endtask

  // Code of index i in a field-sync segment, -1 where nothing is known
  function automatic int train_code(input int i, input bit inverted);
    bit value;
    if (i < 4)
      value = (i == 0 || i == 3);
    else if (i < 515)
      value = pn511[i-4];
    else if (i < 578)
      value = pn63[i-515];
    else if (i < 641)
      value = pn63[i-578] ^ inverted;
    else if (i < 704)
      value = pn63[i-641];
    else if (i < 728)
      value = (VSB_MODE[i-704] == "1");
    else
      return -1;
    return value ? 6 : 1;
  endfunction

  function automatic bit train_field(input int segment);
    return segment == 0 || segment == 2;
  endfunction

  // Segments 0 and 2 are field-sync segments, with the second PN63 upright
  // in 0 and inverted in 2, and 1, 3 and the start of 4 are ordinary. Each
  // sample comes 16 symbols before its segment position, so the flag of a
  // segment is raised with the sample of its index 16.
  task automatic build_training_stream();
    int          codes [0:TRAIN_SYMBOLS+15];
    int          segment;
    int          index;
    int          code;
    int          line;
    logic [31:0] noise;
    noise = 32'h6C8E_9CF5;
    for (int j = 0; j < TRAIN_SYMBOLS + 16; j++) begin
      segment = j / SEG_LEN;
      index   = j % SEG_LEN;
      noise   = xorshift(noise);
      code    = int'(noise[18:16]);
      if (train_field(segment) && train_code(index, segment == 2) >= 0)
        code = train_code(index, segment == 2);
      else if (index < 4)
        code = (index == 0 || index == 3) ? 6 : 1;
      codes[j] = code;
    end
    long_pre     = TRAIN_PRE;
    long_symbols = TRAIN_SYMBOLS;
    long_lines   = TRAIN_PRE + TRAIN_SYMBOLS;
    for (int k = 0; k < long_lines; k++) begin
      line = k - (TRAIN_PRE - 16);
      noise = xorshift(noise);
      code  = (line < 0) ? int'(noise[18:16]) : codes[line];
      long_stream[k] = {20'd0, 3'b001, 10'(32 * (2 * code - 7))};
      if (k >= TRAIN_PRE && (k - TRAIN_PRE) % SEG_LEN == 0) begin
        long_stream[k][11] = 1'b1;
        long_stream[k][12] = train_field((k - TRAIN_PRE) / SEG_LEN);
      end
    end
    for (int n = 0; n < TRAIN_SYMBOLS; n++)
      long_sent[n] = {30'd0, 3'(codes[n])};
  endtask

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    return state ^ (state << 5);
  endfunction

  // STATUS.PN63_POL once index 640 of a field-sync segment has passed
  task automatic pn63_pol_read(input int segment, output logic polarity);
    logic [15:0] status;
    while (out_entries < segment * SEG_LEN + 660)
      @(posedge sym_clk);
    spi_read(REG_STATUS, status);
    polarity = status[2];
    note($sformatf("STATUS %04h after index 640 of segment %0d, PN63_POL %b", status, segment, polarity));
  endtask

  // Wrong decisions at indices low to high of a segment, and the first
  task automatic count_wrong(input int segment, input int low, input int high, output int wrong, output int first);
    wrong = 0;
    first = -1;
    for (int i = low; i <= high && segment * SEG_LEN + i < long_symbols; i++)
      if (decision_wrong(segment * SEG_LEN + i)) begin
        wrong++;
        if (first < 0)
          first = i;
      end
  endtask

  task automatic run_training();
    logic  polarity [2];
    int    wrong;
    int    first;
    int    total;
    int    bad;
    int    base;
    string counts;
    begin_phase("training: sequences");
    build_sequences();
    build_training_stream();
    n_config      = 1;
    config_mem[0] = {26'd0, REG_CTRL};
    config_mem[1] = 33'h0_0002;
    if (error_count != 0)
      finish_run();

    begin_phase("training: stream");
    power_up();
    release_long_stream();
    long_set_up();
    pn63_pol_read(0, polarity[0]);
    pn63_pol_read(2, polarity[1]);
    wait_long_stream();

    // Known symbols and random ones alike
    begin_phase("training: decisions");
    if (decision_seen[5] !== 3'd1)
      fail($sformatf("entry 5 of segment 0 (PN511 bit 1) carries code %0d, expected 1", decision_seen[5]));
    for (int segment = 0; segment * SEG_LEN < long_symbols; segment++) begin
      base   = segment * SEG_LEN;
      total  = 0;
      bad    = -1;
      counts = "";
      if (train_field(segment)) begin
        for (int r = 0; r < 7; r++) begin
          count_wrong(segment, TRAIN_FIRST[r], TRAIN_LAST[r], wrong, first);
          counts = {counts, $sformatf(", %s %0d", train_region(r), wrong)};
          total += wrong;
          if (bad < 0)
            bad = first;
        end
      end else begin
        count_wrong(segment, 0, SEG_LEN - 1, total, bad);
      end
      note($sformatf("segment %0d: %0d wrong decisions%s", segment, total, counts));
      if (total != 0)
        fail($sformatf("segment %0d: %0d wrong decisions%s, first at index %0d (code %0d, sent %0d), expected none",
                       segment, total, counts, bad, decision_seen[base + bad], long_sent[base + bad][2:0]));
    end

    // The second PN63 is sent upright in segment 0 and inverted in 2
    if (polarity[0] !== 1'b1)
      fail($sformatf("STATUS.PN63_POL %b after index 640 of segment 0, expected 1", polarity[0]));
    if (polarity[1] !== 1'b0)
      fail($sformatf("STATUS.PN63_POL %b after index 640 of segment 2, expected 0", polarity[1]));
    if (valid_entries != long_symbols)
      fail($sformatf("%0d output entries with out_valid, expected %0d", valid_entries, long_symbols));
  endtask

  // ======================================================================
  // BIST status with either level of test_mode
  // ======================================================================

  // Scan of STATUS_SCAN bits with TDI high, which returns the status and
  // then the ones from TDI
  task automatic status_scan(input string what, input logic [BIST_BITS-1:0] expected);
    logic [255:0]           shifted;
    logic [STATUS_SCAN-1:0] want;
    int                     first_one;
    want = {{(STATUS_SCAN-BIST_BITS){1'b1}}, expected};
    tap_dr(STATUS_SCAN, '1, shifted);
    if (shifted[STATUS_SCAN-1:0] === want)
      return;
    first_one = 0;
    while (first_one < STATUS_SCAN && shifted[first_one] !== 1'b1)
      first_one++;
    fail($sformatf("%s: %0d-bit scan read %035h, first one at bit %0d, expected %035h", what, STATUS_SCAN,
                   shifted[STATUS_SCAN-1:0], first_one, want));
  endtask

  task automatic run_bist_status();
    logic [BIST_BITS-1:0] status;
    real                  start_ns;
    begin_phase("bist_status: test_mode low");
    power_up();
    rst_n = 1;
    wait_init_done();
    tap_idle(1);
    tap_expect_idcode("IDCODE with test_mode low");
    tap_load(IR_BIST_STATUS);
    status_scan("BIST_STATUS with test_mode low before any run", '0);
    tap_load(IR_SCAN_MODE);
    tap_expect_bypass("SCAN_MODE with test_mode low");
    tap_load(IR_BIST_RUN);
    start_ns = $realtime;
    tap_expect_bypass("BIST_RUN with test_mode low");

    // A run started by that load would have set DONE by now
    tap_load(IR_BIST_STATUS);
    wait_until(start_ns + (BIST_CYCLES + BIST_MARGIN) * core_period_ns);
    status_scan("BIST_STATUS after BIST_RUN with test_mode low", '0);

    begin_phase("bist_status: test_mode high");
    test_mode = 1;
    tap_load(IR_BIST_STATUS);
    status_scan("BIST_STATUS with test_mode high before any run", '0);
    tap_load(IR_IDCODE);
    tap_expect_idcode("IDCODE with test_mode high");

    // The result of a run reads the same once test_mode is low again
    begin_phase("bist_status: after a run");
    tap_load(IR_BIST_RUN);
    start_ns = $realtime;
    tap_load(IR_BIST_STATUS);
    tap_bist_wait(start_ns, status);
    if (status !== {{(BIST_BITS-1){1'b0}}, 1'b1})
      fail($sformatf("BIST_STATUS %033h with test_mode high after a run, expected DONE alone", status));
    test_mode = 0;
    tap_load(IR_BIST_STATUS);
    status_scan("BIST_STATUS with test_mode low after a run", {{(BIST_BITS-1){1'b0}}, 1'b1});
  endtask

  // ======================================================================
  // Tracking over 68 segments
  // ======================================================================
  bit  track_lock_watch;
  bit  track_lock_set;
  int  track_lock_entry;
  int  track_lock_falls;
  int  track_fall_entry;
  real track_lock_ns;

  // Wrong decisions of the reset coefficients on the same stream
  logic [32:0] reference_mem [0:1];
  int          track_reference;

  always @(lock)
    if (track_lock_watch) begin
      if (lock === 1'b1 && !track_lock_set) begin
        track_lock_set   = 1;
        track_lock_entry = out_entries;
        track_lock_ns    = $realtime;
      end else if (lock !== 1'b1 && track_lock_set) begin
        if (track_lock_falls == 0)
          track_fall_entry = out_entries;
        track_lock_falls++;
      end
    end

  // Stream and sent codes come from stream_case, settings and reference
  // from name
  task automatic load_track_case(input string name, input string stream_case);
    string dir;
    string stream_dir;
    string source;
    int    config_lines;
    int    reference_lines;
    dir        = {cases_root, "/", name, "/"};
    stream_dir = {cases_root, "/", stream_case, "/"};
    check_file({stream_dir, "stream.hex"});
    check_file({stream_dir, "sent.hex"});
    check_file({dir, "config.hex"});
    check_file({dir, "reference.hex"});
    `BENCH_LOAD(long_stream,   {stream_dir, "stream.hex"}, long_lines)
    `BENCH_LOAD(long_sent,     {stream_dir, "sent.hex"},   long_symbols)
    `BENCH_LOAD(config_mem,    {dir, "config.hex"},        config_lines)
    `BENCH_LOAD(reference_mem, {dir, "reference.hex"},     reference_lines)
    track_reference = int'(reference_mem[0][31:0]);
    n_config = 0;
    while (n_config < 32 && config_mem[2*n_config][7:0] != 8'hFF && !config_mem[2*n_config][32])
      n_config++;
    long_pre = 0;
    while (long_pre < long_lines && !long_stream[long_pre][11])
      long_pre++;
    source = (stream_case == name) ? "" : {" on the stream of ", stream_case};
    note($sformatf("case %s%s: %0d stream lines, pre-roll %0d, %0d symbols sent, %0d writes, reference %0d", name,
                   source, long_lines, long_pre, long_symbols, n_config, track_reference));
    if (reference_lines != 1)
      fail($sformatf("vectors: %sreference.hex has %0d lines, expected 1", dir, reference_lines));
    if (long_lines >= LONG_LINES)
      fail($sformatf("vectors: %sstream.hex fills all %0d lines of the bench's array", stream_dir, LONG_LINES));
    if (long_pre + long_symbols != long_lines)
      fail($sformatf("vectors: %0d stream lines after the first segment sync, %0d codes in %ssent.hex",
                     long_lines - long_pre, long_symbols, stream_dir));
    if (long_symbols < 68 * SEG_LEN)
      fail($sformatf("vectors: %0d symbols sent, expected at least 68 segments of %0d", long_symbols, SEG_LEN));
    if (error_count != 0)
      finish_run();
  endtask

  task automatic run_track(input string name, input string stream_case, input int limit, input bit lock_needed);
    logic [15:0] status;
    logic [15:0] irq_status;
    logic [15:0] dropped;
    logic [15:0] mse;
    int          segments;
    int          worst;
    int          worst_segment;
    int          total;
    int          over;
    int          first;
    int          segment_wrong [0:127];
    string       counts;
    begin_phase({name, ": load"});
    load_track_case(name, stream_case);

    begin_phase({name, ": stream"});
    power_up();
    release_long_stream();
    long_set_up();
    wait_long_stream();

    begin_phase({name, ": end of stream"});
    spi_read(REG_STATUS, status);
    spi_read(REG_IRQ_STATUS, irq_status);
    spi_read(REG_DROPPED, dropped);
    spi_read(REG_MSE, mse);

    // Wrong decisions of each segment
    segments = (long_symbols + SEG_LEN - 1) / SEG_LEN;
    for (int s = 0; s < segments; s++)
      segment_wrong[s] = 0;
    for (int n = 0; n < long_symbols; n++)
      if (decision_wrong(n))
        segment_wrong[n / SEG_LEN]++;
    for (int s0 = 0; s0 < segments; s0 += 8) begin
      counts = "";
      for (int s = s0; s < s0 + 8 && s < segments; s++)
        counts = {counts, $sformatf(" %0d", segment_wrong[s])};
      note($sformatf("wrong decisions, segments %0d to %0d:%s", s0,
                     (s0 + 7 < segments - 1) ? s0 + 7 : segments - 1, counts));
    end
    total         = 0;
    worst         = 0;
    worst_segment = TRACK_FIRST;
    for (int s = TRACK_FIRST; (s + 1) * SEG_LEN <= long_symbols; s++) begin
      total += segment_wrong[s];
      if (segment_wrong[s] > worst) begin
        worst         = segment_wrong[s];
        worst_segment = s;
      end
    end
    note($sformatf("%s at core_clk %0.3f ns: %0d wrong decisions in whole segments from %0d on, reference %0d, at most %0d in one (segment %0d), limit %0d",
                   name, core_period_ns, total, TRACK_FIRST, track_reference, worst, worst_segment, limit));
    if (track_lock_set)
      note($sformatf("lock set at %0.1f ns, output entry %0d (segment %0d), %0d falls after it", track_lock_ns,
                     track_lock_entry, track_lock_entry / SEG_LEN, track_lock_falls));
    else
      note("lock never set");
    note($sformatf("%0d output entries with out_valid for %0d symbols, first tail entry %0d, STATUS %04h, IRQ_STATUS %04h, DROPPED %0d, MSE %0d",
                   valid_entries, long_symbols, first_invalid, status, irq_status, dropped, mse));

    over  = 0;
    first = -1;
    for (int s = TRACK_FIRST; (s + 1) * SEG_LEN <= long_symbols; s++)
      if (segment_wrong[s] > limit) begin
        over++;
        if (first < 0)
          first = s;
      end
    if (over != 0)
      fail($sformatf("%0d whole segments from %0d on have more than %0d wrong decisions, first segment %0d with %0d, worst segment %0d with %0d, expected at most %0d in each",
                     over, TRACK_FIRST, limit, first, segment_wrong[first], worst_segment, worst, limit));
    if (total > track_reference)
      fail($sformatf("%0d wrong decisions in whole segments from %0d on, expected at most %0d, the count of the reset coefficients",
                     total, TRACK_FIRST, track_reference));
    if (lock_needed && !track_lock_set)
      fail("lock pin never set during the stream, expected set and held");
    else if (lock_needed && track_lock_falls != 0)
      fail($sformatf("lock pin fell %0d times, first at output entry %0d (segment %0d), expected held once set",
                     track_lock_falls, track_fall_entry, track_fall_entry / SEG_LEN));
    if (valid_entries != long_symbols || first_invalid != long_symbols)
      fail($sformatf("%0d output entries with out_valid and the first without at %0d, expected %0d for both",
                     valid_entries, first_invalid, long_symbols));
    if ((irq_status & IRQ_OVERFLOW) != 0 || (status & ST_OVERFLOW) != 0)
      fail($sformatf("IRQ_STATUS %04h and STATUS %04h at the end, expected OVERFLOW clear in both", irq_status,
                     status));
    if (dropped != long_pre[15:0])
      fail($sformatf("DROPPED %0d at the end, expected %0d for the pre-roll alone", dropped, long_pre));
  endtask

  // ======================================================================
  // Drift gain at a small Sd
  // ======================================================================

  // The clean channel keeps Sd below 4,000, where an error in a low bit of
  // the K1 divider's remainder changes most quotients. At the tracker
  // case's Sd of 11,000 and more the same error can leave every quotient
  // of the run unchanged.
  task automatic run_drift();
    begin_phase("drift");
    start_whole_case("drift");
    captures_and_end(1, 0);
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
      "scan_load":     run_scan_load();
      "training":      begin watchdog_ns = 0.5e6; run_training(); end
      "bist_status":   begin watchdog_ns = 0.3e6; run_bist_status(); end
      "track_clean":   begin watchdog_ns = 5.6e6; run_track("track_clean", "track_clean", 0, 1); end
      "track_echo":    begin watchdog_ns = 5.6e6; run_track("track_echo", "track_echo", 0, 1); end
      "track_fading":  begin watchdog_ns = 5.6e6; run_track("track_fading", "track_fading", 8, 1); end
      "track_tracker": begin watchdog_ns = 5.6e6; run_track("track_tracker", "track_tracker", 8, 0); end
      "track_q1":      begin watchdog_ns = 5.6e6; run_track("track_q1", "track_echo", 8, 0); end
      "drift":         begin watchdog_ns = 0.6e6; run_drift(); end
      default:         fail($sformatf("unknown run +test=%s", run_name));
    endcase
    finish_run();
  end

endmodule
