diff -ruN a/tb/tb_scan_capture.sv b/tb/tb_scan_capture.sv
--- a/tb/tb_scan_capture.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/tb_scan_capture.sv	2026-12-25 12:14:54.775455888 +0000
@@ -0,0 +1,455 @@
+// ----------------------------------------------------------------------
+// tb_scan_capture.sv    Scan capture of the netlist from X
+// ----------------------------------------------------------------------
+`timescale 1ns/1ps
+
+module tb_scan_capture;
+
+  localparam int  CHAINS      = 8;
+  localparam real SHIFT_NS    = 50.0;
+  localparam real TCK_NS      = 100.0;
+  localparam int  MAX_LENGTH  = 2048;
+  localparam int  READ_BITS   = 16;
+  localparam int  NEW_BITS    = 3;
+  localparam int  REPORT_MAX  = 20;
+
+  `include "bench_tap_codes.svh"
+
+  // ======================================================================
+  // Pads
+  // ======================================================================
+  `include "bench_pads.svh"
+
+  // ======================================================================
+  // Watched pins
+  // ======================================================================
+
+  // Functional D pins of irq and of the SPI read register
+  wire                 irq_d = dut.\u_core.u_spi_regs.irq$_DFF_PN0_ .D;
+  wire [READ_BITS-1:0] read_d = {
+    dut.\u_core.u_spi_regs.read_shift[15]$_DFFE_PN0P_ .D,
+    dut.\u_core.u_spi_regs.read_shift[14]$_DFFE_PN0P_ .D,
+    dut.\u_core.u_spi_regs.read_shift[13]$_DFFE_PN0P_ .D,
+    dut.\u_core.u_spi_regs.read_shift[12]$_DFFE_PN0P_ .D,
+    dut.\u_core.u_spi_regs.read_shift[11]$_DFFE_PN0P_ .D,
+    dut.\u_core.u_spi_regs.read_shift[10]$_DFFE_PN0P_ .D,
+    dut.\u_core.u_spi_regs.read_shift[9]$_DFFE_PN0P_ .D,
+    dut.\u_core.u_spi_regs.read_shift[8]$_DFFE_PN0P_ .D,
+    dut.\u_core.u_spi_regs.read_shift[7]$_DFFE_PN0P_ .D,
+    dut.\u_core.u_spi_regs.read_shift[6]$_DFFE_PN0P_ .D,
+    dut.\u_core.u_spi_regs.read_shift[5]$_DFFE_PN0P_ .D,
+    dut.\u_core.u_spi_regs.read_shift[4]$_DFFE_PN0P_ .D,
+    dut.\u_core.u_spi_regs.read_shift[3]$_DFFE_PN0P_ .D,
+    dut.\u_core.u_spi_regs.read_shift[2]$_DFFE_PN0P_ .D,
+    dut.\u_core.u_spi_regs.read_shift[1]$_DFFE_PN0P_ .D,
+    dut.\u_core.u_spi_regs.read_shift[0]$_DFFE_PN0P_ .D
+  };
+
+  // Release 1.2 flip-flops on spare cells, on no chain: good-boundary
+  // strobe, IRQ_STATUS bit 4 and IRQ_EN bit 4. They are watched by their
+  // Q nets, which keep their names whichever spares carry them.
+  wire [NEW_BITS-1:0] segment_q = {dut.segment_event, dut.segment_status, dut.segment_en};
+
+  // ======================================================================
+  // Chain map
+  // ======================================================================
+  int    chain_length [CHAINS];
+  string flop_name    [CHAINS][MAX_LENGTH];
+  bit    flop_on_sym  [CHAINS][MAX_LENGTH];
+  int    flop_place   [string];
+  int    longest;
+  int    shortest;
+
+  int    irq_place;
+  int    read_place   [READ_BITS];
+  int    status_place [4];
+  int    enable_place [4];
+
+  function automatic string unescape(input string text);
+    string plain;
+    plain = "";
+    for (int i = 0; i < text.len(); i++)
+      if (text[i] != "\\")
+        plain = {plain, text.substr(i, i)};
+    return plain;
+  endfunction
+
+  function automatic int place_of(input string name);
+    if (!flop_place.exists(name))
+      $fatal(1, "%s is not on any chain of the map", name);
+    return flop_place[name];
+  endfunction
+
+  task automatic read_map(input string path);
+    int    file;
+    int    fields;
+    int    chain;
+    int    position;
+    string line;
+    string element;
+    string name;
+    string clock;
+
+    file = $fopen(path, "r");
+    if (file == 0)
+      $fatal(1, "chain map %s cannot be opened", path);
+    for (int i = 0; i < CHAINS; i++)
+      chain_length[i] = 0;
+    while ($fgets(line, file)) begin
+      if (line.len() <= 1 || line[0] == "#")
+        continue;
+      fields = $sscanf(line, "%d %d %s %s %s", chain, position, element, name, clock);
+      if (fields != 5)
+        $fatal(1, "chain map line not understood: %s", line);
+      if (element != "flop")
+        continue;
+      if (chain < 0 || chain >= CHAINS || position != chain_length[chain] || position >= MAX_LENGTH)
+        $fatal(1, "chain map: chain %0d position %0d is out of order", chain, position);
+      if (clock != "core_clk" && clock != "sym_clk")
+        $fatal(1, "chain map: %s has clock %s", name, clock);
+      name = unescape(name);
+      flop_name[chain][position]   = name;
+      flop_on_sym[chain][position] = clock == "sym_clk";
+      flop_place[name]             = chain * MAX_LENGTH + position;
+      chain_length[chain]++;
+    end
+    $fclose(file);
+
+    longest  = 0;
+    shortest = MAX_LENGTH;
+    for (int i = 0; i < CHAINS; i++) begin
+      if (chain_length[i] == 0)
+        $fatal(1, "chain map: chain %0d has no flip-flop", i);
+      longest  = chain_length[i] > longest ? chain_length[i] : longest;
+      shortest = chain_length[i] < shortest ? chain_length[i] : shortest;
+    end
+
+    irq_place = place_of("u_core.u_spi_regs.irq$_DFF_PN0_");
+    for (int i = 0; i < READ_BITS; i++)
+      read_place[i] = place_of($sformatf("u_core.u_spi_regs.read_shift[%0d]$_DFFE_PN0P_", i));
+    for (int i = 0; i < 4; i++) begin
+      status_place[i] = place_of($sformatf("u_core.u_spi_regs.irq_status[%0d]$_DFF_PN0_", i));
+      enable_place[i] = place_of($sformatf("u_core.u_spi_regs.irq_en[%0d]$_DFFE_PN0P_", i));
+    end
+  endtask
+
+  // ======================================================================
+  // Patterns
+  // ======================================================================
+  logic next_bits   [CHAINS][MAX_LENGTH];
+  logic load_bits   [CHAINS][MAX_LENGTH];
+  logic unload_bits [CHAINS][MAX_LENGTH];
+  logic irq_taken;
+  logic [READ_BITS-1:0] read_taken;
+
+  int   errors;
+  int   patterns;
+
+  function automatic logic load_at(input int place);
+    return load_bits[place / MAX_LENGTH][place % MAX_LENGTH];
+  endfunction
+
+  function automatic logic unload_at(input int place);
+    return unload_bits[place / MAX_LENGTH][place % MAX_LENGTH];
+  endfunction
+
+  // A flip-flop that resets to 1 is a reset-to-0 scan cell holding the
+  // complement (names with PN1), so its load bit is the inverted value.
+  function automatic bit holds_complement(input string name);
+    for (int i = 0; i + 4 <= name.len(); i++)
+      if (name.substr(i, i + 3) == "_PN1")
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  task automatic set_load(input string name, input logic value);
+    int place;
+    place = place_of(name);
+    next_bits[place / MAX_LENGTH][place % MAX_LENGTH] = holds_complement(name) ? !value : value;
+  endtask
+
+  task automatic fail(input string text);
+    errors++;
+    if (errors <= REPORT_MAX)
+      $display("ERROR at %0.0f ns: %s", $realtime, text);
+  endtask
+
+  // Three patterns in four pulse core_clk; the fourth pulses sym_clk
+  function automatic bit capture_on_sym(input int pattern);
+    return pattern % 4 == 2;
+  endfunction
+
+  // Odd patterns set the SPI front end to take a read of IRQ_EN or
+  // IRQ_STATUS at the capture, with IRQ_STATUS[3:0] clear so that irq
+  // follows the new bit alone. Random loads almost never reach them.
+  function automatic int steered_address(input int pattern);
+    if (pattern % 4 == 1)
+      return 'h09;
+    if (pattern % 4 == 3)
+      return 'h0A;
+    return -1;
+  endfunction
+
+  task automatic make_pattern(input int pattern);
+    int address;
+    for (int chain = 0; chain < CHAINS; chain++)
+      for (int position = 0; position < chain_length[chain]; position++)
+        next_bits[chain][position] = 1'($urandom);
+
+    address = steered_address(pattern);
+    if (address < 0)
+      return;
+    set_load("u_core.u_spi_regs.u_cs_n_sync.stage2$_DFF_PN1_", 1'b0);
+    set_load("u_core.u_spi_regs.frame_on$_DFFE_PN0P_", 1'b1);
+    set_load("u_core.u_spi_regs.header_done$_DFF_PN0_", 1'b1);
+    set_load("u_core.u_spi_regs.sclk_last$_DFF_PN0_", 1'b0);
+    for (int i = 0; i < 7; i++)
+      set_load($sformatf("u_core.u_spi_regs.frame_shift[%0d]$_DFFE_PN0P_", i), 1'(address >> i));
+    for (int i = 0; i < 4; i++)
+      set_load($sformatf("u_core.u_spi_regs.irq_status[%0d]$_DFF_PN0_", i), 1'b0);
+  endtask
+
+  // What a pattern generator expects from the load alone, with the
+  // segment flip-flops at 0. One that loads from the shifting bits can be
+  // known in simulation and still differ from these.
+  function automatic logic predicted_irq();
+    logic any;
+    any = 1'b0;
+    for (int i = 0; i < 4; i++)
+      any |= load_at(status_place[i]) & load_at(enable_place[i]);
+    return any;
+  endfunction
+
+  function automatic logic [READ_BITS-1:0] predicted_read(input int address);
+    logic [READ_BITS-1:0] value;
+    value = '0;
+    for (int i = 0; i < 4; i++)
+      value[i] = load_at(address == 'h09 ? enable_place[i] : status_place[i]);
+    return value;
+  endfunction
+
+  // ======================================================================
+  // TAP
+  // ======================================================================
+
+  // TMS and TDI change on the falling edge of tck
+  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
+    #(TCK_NS / 2.0) tck = 1'b0;
+    tms = tms_value;
+    tdi = tdi_value;
+    #(TCK_NS / 2.0 - 5.0);
+    tdo_value = tdo;
+    #5.0 tck = 1'b1;
+  endtask
+
+  task automatic tap_load(input logic [3:0] code);
+    logic       out;
+    logic [3:0] captured;
+    for (int i = 0; i < 5; i++)
+      tap_step(1'b1, 1'b0, out);
+    tap_step(1'b0, 1'b0, out);
+    tap_step(1'b1, 1'b0, out);
+    tap_step(1'b1, 1'b0, out);
+    tap_step(1'b0, 1'b0, out);
+    tap_step(1'b0, 1'b0, out);
+    for (int i = 0; i < 4; i++) begin
+      tap_step(i == 3, code[i], out);
+      captured[i] = out;
+    end
+    tap_step(1'b1, 1'b0, out);
+    tap_step(1'b0, 1'b0, out);
+    tap_step(1'b0, 1'b0, out);
+    #(TCK_NS / 2.0) tck = 1'b0;
+    if (captured !== IR_CAPTURE)
+      $fatal(1, "IR captured %b, expected %b", captured, IR_CAPTURE);
+  endtask
+
+  // ======================================================================
+  // Shift and capture
+  // ======================================================================
+
+  // One pass of the longest chain's length loads the next pattern and
+  // unloads the last capture. Position p of chain c leaves on out_soft[c]
+  // before rising edge L(c) - 1 - p.
+  task automatic shift_pass(input bit load_next);
+    for (int cycle = 0; cycle < longest; cycle++) begin
+      for (int chain = 0; chain < CHAINS; chain++) begin
+        int position;
+        position = chain_length[chain] - 1 - cycle;
+        if (position >= 0)
+          unload_bits[chain][position] = out_soft[chain];
+        position = longest - 1 - cycle;
+        smp_data[chain] = load_next && position < chain_length[chain] ? next_bits[chain][position] : 1'b0;
+      end
+      #(SHIFT_NS / 4.0);
+      core_clk = 1'b1;
+      sym_clk  = 1'b1;
+      #(SHIFT_NS / 2.0);
+      core_clk = 1'b0;
+      sym_clk  = 1'b0;
+      #(SHIFT_NS / 4.0);
+    end
+  endtask
+
+  // Scan enable low for one period, with one clock pad pulsed in it
+  task automatic capture(input int pattern);
+    smp_valid = 1'b0;
+    #(SHIFT_NS / 4.0);
+
+    if ($isunknown(irq_d))
+      fail($sformatf("pattern %0d: irq D is %b at the capture", pattern, irq_d));
+    if ($isunknown(read_d))
+      fail($sformatf("pattern %0d: read_shift D is %b at the capture", pattern, read_d));
+    if ($isunknown(segment_q))
+      fail($sformatf("pattern %0d: segment flip-flops Q %b at the capture", pattern, segment_q));
+    if (irq_d !== predicted_irq())
+      fail($sformatf("pattern %0d: irq D is %b, the load gives %b", pattern, irq_d, predicted_irq()));
+    if (steered_address(pattern) >= 0 && read_d !== predicted_read(steered_address(pattern)))
+      fail($sformatf("pattern %0d: read_shift D is %h, the load gives %h for address 0x%02h", pattern,
+                     read_d, predicted_read(steered_address(pattern)), steered_address(pattern)));
+    irq_taken  = irq_d;
+    read_taken = read_d;
+
+    if (capture_on_sym(pattern))
+      sym_clk = 1'b1;
+    else
+      core_clk = 1'b1;
+    #(SHIFT_NS / 2.0);
+    core_clk = 1'b0;
+    sym_clk  = 1'b0;
+    #(SHIFT_NS / 4.0);
+    smp_valid = 1'b1;
+  endtask
+
+  // ======================================================================
+  // Unload checks
+  // ======================================================================
+
+  // A watched flip-flop unloads what its D pin held at a core_clk capture
+  // and its own load at a sym_clk capture.
+  task automatic check_watched(input int pattern, input string name, input int place, input logic taken);
+    logic expected;
+    expected = capture_on_sym(pattern) ? load_at(place) : taken;
+    if ($isunknown(unload_at(place)) || unload_at(place) !== expected)
+      fail($sformatf("pattern %0d: %s unloads %b, expected %b", pattern, name, unload_at(place), expected));
+  endtask
+
+  task automatic check_unload(input int pattern);
+    int    unknown;
+    int    moved;
+    string first_unknown;
+    bit    on_sym;
+
+    check_watched(pattern, "irq", irq_place, irq_taken);
+    for (int i = 0; i < READ_BITS; i++)
+      check_watched(pattern, $sformatf("read_shift[%0d]", i), read_place[i], read_taken[i]);
+
+    on_sym        = capture_on_sym(pattern);
+    unknown       = 0;
+    moved         = 0;
+    first_unknown = "";
+    for (int chain = 0; chain < CHAINS; chain++)
+      for (int position = 0; position < chain_length[chain]; position++) begin
+        if ($isunknown(unload_bits[chain][position])) begin
+          if (unknown == 0)
+            first_unknown = flop_name[chain][position];
+          unknown++;
+        end
+
+        // The domain that was not pulsed must hold its load
+        if (flop_on_sym[chain][position] != on_sym
+            && unload_bits[chain][position] !== load_bits[chain][position]) begin
+          moved++;
+          fail($sformatf("pattern %0d: %s of the unpulsed domain unloads %b, loaded %b", pattern,
+                         flop_name[chain][position], unload_bits[chain][position],
+                         load_bits[chain][position]));
+        end
+      end
+
+    $display("pattern %0d: %s capture%s, irq %b, read_shift %h, %0d unknown bits in the unload%s, %0d moved in the held domain",
+             pattern, on_sym ? "sym_clk" : "core_clk",
+             steered_address(pattern) < 0 ? "" : $sformatf(", read of 0x%02h", steered_address(pattern)),
+             irq_taken, read_taken, unknown,
+             unknown == 0 ? "" : {" (first ", first_unknown, ")"}, moved);
+  endtask
+
+  // The chains hold X from power-up until the first load
+  task automatic check_first_unload();
+    int unknown;
+    unknown = 0;
+    for (int chain = 0; chain < CHAINS; chain++)
+      for (int position = 0; position < chain_length[chain]; position++)
+        unknown += $isunknown(unload_bits[chain][position]);
+    $display("power-up: %0d unknown bits in the first unload", unknown);
+    if (unknown == 0)
+      fail("the first unload holds no unknown bit, so the run did not start from X");
+  endtask
+
+  // ======================================================================
+  // Run
+  // ======================================================================
+  initial begin
+    string map_path;
+
+    errors       = 0;
+    core_clk     = 1'b0;
+    sym_clk      = 1'b0;
+    smp_data     = '0;
+    smp_valid    = 1'b0;
+    smp_seg_sync = 1'b0;
+    smp_fld_sync = 1'b0;
+    spi_sclk     = 1'b0;
+    spi_cs_n     = 1'b1;
+    spi_mosi     = 1'b0;
+    tck          = 1'b0;
+    tms          = 1'b1;
+    tdi          = 1'b0;
+    test_mode    = 1'b1;
+
+    // rst_n stays high from power-up, so that no flip-flop off the chains
+    // is reset before scan mode; only the TAP is reset
+    rst_n  = 1'b1;
+    trst_n = 1'b0;
+
+    if (!$value$plusargs("chain_map=%s", map_path))
+      $fatal(1, "no +chain_map= given");
+    if (!$value$plusargs("patterns=%d", patterns))
+      patterns = 8;
+    read_map(map_path);
+    $display("chain map: %0d chains of %0d to %0d flip-flops; irq at %0d.%0d, read_shift[0] at %0d.%0d",
+             CHAINS, shortest, longest, irq_place / MAX_LENGTH, irq_place % MAX_LENGTH,
+             read_place[0] / MAX_LENGTH, read_place[0] % MAX_LENGTH);
+
+    // A known segment flip-flop here means the run did not start from X,
+    // and then the checks below prove nothing
+    #200.0;
+    trst_n = 1'b1;
+    if (!$isunknown(segment_q))
+      fail($sformatf("segment flip-flops Q %b before scan mode, expected unknown", segment_q));
+    tap_load(IR_SCAN_MODE);
+    $display("SCAN_MODE loaded at %0.0f ns, segment flip-flops Q %b", $realtime, segment_q);
+
+    smp_valid = 1'b1;
+    #(SHIFT_NS);
+    for (int pattern = 0; pattern <= patterns; pattern++) begin
+      if (pattern < patterns)
+        make_pattern(pattern);
+      shift_pass(pattern < patterns);
+      if (pattern == 0)
+        check_first_unload();
+      else
+        check_unload(pattern - 1);
+      if (pattern < patterns) begin
+        load_bits = next_bits;
+        capture(pattern);
+      end
+    end
+
+    if (errors == 0)
+      $display("PASS: irq, read_shift[15:0] and the segment flip-flops known at %0d captures", patterns);
+    else
+      $error("FAIL: %0d errors in %0d captures", errors, patterns);
+    $finish;
+  end
+
+endmodule
