.. ----------------------------------------------------------------------
.. r13_recovery.rst    Release 1.3 power and area recovery runs
.. ----------------------------------------------------------------------

================================================
Release 1.3: power and area in a new mask set
================================================

Release 1.3 keeps release 1.2's function, now in the RTL, and lays the
chip out again with every mask new. Layout run 35 is the baseline: the
folded RTL as it stands (commit ab2cfa2). Runs 36 to 40 add the
recovery steps one at a time, each judged by a quick sign-off run
(slack, power, ir and placement checks) on its final layout. The figures
below are the sign-off command's, at the slow corner for setup and the
fast one for hold, unless a run is named as the layout tool's own.

1 Baseline
==========

Run 35 gave 81.103 mW in the workload window, against release 1.2's
81.235 mW, with setup +0.302 ns, hold +0.062 ns and 710,296 um2 of cells.
The power table of its per-instance power (flow/power_table.py) split it
as follows.

.. list-table:: Power by class, mW
   :header-rows: 1

   * - Class
     - Release 1.2 (run 34)
     - Baseline (run 35)
     - Run 36
     - Run 37
     - Run 39
     - Release 1.3 (run 40)
   * - Macros
     - 33.918
     - 33.918
     - 33.703
     - 33.703
     - 33.703
     - 33.704
   * - Pads
     - 4.407
     - 4.402
     - 4.407
     - 4.405
     - 4.409
     - 4.403
   * - Flip-flops and latches
     - 21.697
     - 21.728
     - 13.112
     - 13.069
     - 13.302
     - 13.181
   * - Clock tree
     - 9.785
     - 11.139
     - 6.982
     - 7.159
     - 6.968
     - 7.317
   * - Clock gates
     - 0.115
     - 0.120
     - 0.232
     - 0.231
     - 0.228
     - 0.231
   * - Hold buffers
     - 0.123
     - 0.093
     - 0.064
     - 0.006
     - 0.009
     - 0.017
   * - Combinational
     - 11.190
     - 9.703
     - 10.433
     - 9.865
     - 9.982
     - 10.234
   * - Total
     - 81.235
     - 81.103
     - 68.934
     - 68.439
     - 68.600
     - 69.087

Of the 43 mW that is neither macro nor pad, 21.7 mW went to flip-flops
and 11.1 mW to the clock tree. 3,385 of the 5,692 registers were on the
free clock, and the ranked groups showed the register file (2.6 mW),
the macro wrappers' BIST registers (3.0 mW), the output FIFO (1.3 mW)
and the BIST status chain (0.7 mW) with almost no data toggling. The
hold buffers were 595: 255 on macro inputs, 203 on scan data, 76 on
flip-flop data and 61 on other pins.

The table below gives the power of each unit, by instance name, in the
same three layouts. Cells that the flow adds (tree, repair and hold
buffers) and logic that synthesis names by number carry no unit.

.. list-table:: Power by unit, mW
   :header-rows: 1

   * - Unit
     - Release 1.2 (run 34)
     - Baseline (run 35)
     - Release 1.3 (run 40)
   * - Macros
     - 33.918
     - 33.918
     - 33.704
   * - Memory wrappers (without macros)
     - 6.924
     - 7.015
     - 3.587
   * - Tree, repair, hold and unnamed logic
     - 21.113
     - 20.930
     - 17.563
   * - Pad ring
     - 4.407
     - 4.402
     - 4.403
   * - spi_regs
     - 2.595
     - 2.623
     - 0.274
   * - out_fifo
     - 1.295
     - 1.302
     - 0.203
   * - mbist
     - 0.994
     - 0.999
     - 0.255
   * - kalman
     - 1.672
     - 1.670
     - 1.341
   * - coef_ctrl
     - 1.478
     - 1.488
     - 0.956
   * - in_fifo
     - 0.233
     - 0.233
     - 0.195
   * - ffe
     - 1.816
     - 1.795
     - 1.769
   * - fbe
     - 1.696
     - 1.719
     - 1.694
   * - grad_ff
     - 1.369
     - 1.330
     - 1.388
   * - grad_fb
     - 1.128
     - 1.093
     - 1.161
   * - lock_mon
     - 0.384
     - 0.384
     - 0.381
   * - slicer
     - 0.100
     - 0.096
     - 0.103
   * - jtag_tap
     - 0.080
     - 0.080
     - 0.080
   * - test_ctrl
     - 0.018
     - 0.017
     - 0.017
   * - Lockup latches and scan gates
     - 0.016
     - 0.010
     - 0.012
   * - Total
     - 81.235
     - 81.103
     - 69.087

2 Clock gating (run 36)
=======================

The groups in flow/gating_plan.tsv were costed from run 35 before the
RTL changed (doc/generated/gating_estimate.rst): 1,817 flops, 72 gates,
8.713 mW saved. The RTL then put them behind cell_clock_gate (commit
3705d50). Run 36 gave 68.934 mW. The flip-flops' own power fell by the
estimate, and the tree buffers below the gates, which the estimate left
out, stopped with them. The table below sets the estimate beside the
result of the final layout (flip-flop power of each group).

.. list-table:: Estimate and result per group, mW
   :header-rows: 1

   * - Group
     - Flops
     - Run 35
     - Estimated saving
     - Run 40
     - Saved
   * - Register file configuration
     - 105
     - 0.601
     - 0.597
     - 0.029
     - 0.572
   * - Tap enables
     - 256
     - 1.465
     - 1.425
     - 0.005
     - 1.460
   * - Drop and error counters
     - 32
     - 0.183
     - 0.178
     - 0.000
     - 0.183
   * - SPI frame and read shifters
     - 32
     - 0.180
     - 0.170
     - 0.004
     - 0.176
   * - Output FIFO storage
     - 256
     - 1.187
     - 1.141
     - 0.055
     - 1.132
   * - Input FIFO storage (sym_clk)
     - 208
     - 0.083
     - 0.075
     - 0.044
     - 0.039
   * - BIST status chain
     - 130
     - 0.747
     - 0.744
     - 0.002
     - 0.745
   * - Macro wrapper BIST registers
     - 526
     - 3.047
     - 3.015
     - 0.046
     - 3.001
   * - Tracker read registers
     - 80
     - 0.460
     - 0.432
     - 0.011
     - 0.449
   * - Tracker debug capture
     - 64
     - 0.347
     - 0.342
     - 0.017
     - 0.330
   * - Coefficient write word
     - 128
     - 0.628
     - 0.594
     - 0.093
     - 0.535
   * - Total
     - 1,817
     - 8.929
     - 8.713
     - 0.306
     - 8.623

The 72 gates drew 0.111 mW in run 40, against 0.144 mW estimated. The five
IRQ_EN flops of the configuration group stay on the free clock (section
5), so 1,812 flops are gated. The core_clk tree fell from 11.0 to
6.9 mW.

Run 36 missed two targets. Its cells grew to 713,353 um2, over release
1.2's 712,462 um2, and it kept 594 hold buffers, 351 of them on macro
inputs: the ECO on the routed database put 414 hold buffers on 68 ends
that missed its 0.06 ns margin.

3 Tree, hold and sizing (runs 37 to 39)
=======================================

The hold repair of the layout tool pads ends that already meet its
margin unless told to take only the failing ones. On run 36's routed
database that option gave 79 hold buffers in place of 414, at the same
worst hold (0.061 ns in the tool's extraction). Run 37 took it into the
repair after the tree and into the ECO, raised the macro clock advance
from 0.8 to 1.1 ns (0.8 ns gave 0.31 ns at the fast corner, against an
A_ADDR hold of about 0.34 ns), moved each clock gate to the centre of its
registers before detailed placement, and sized cells down in the ECO
with its 0.25 ns setup margin kept.

Run 37 held hold buffers at 94 (15 on macro inputs) and cells at
688,089 um2, but setup fell to +0.079 ns at sign-off, where the ECO's
own extraction read +0.251 ns. The worst path ran from
u_core.u_coef_ctrl.cap_lane[2][0] through the bank read multiplexer to
capp[10]:

::

    rebuffer15813/X (sg13g2_buf_1)    153.29 fF  slew 0.969  +0.810
    rebuffer13592/X (sg13g2_buf_2)    203.55 fF  slew 0.536  +0.541
    _43734_/Y (sg13g2_nand3b_1)        80.26 fF  slew 1.118  +1.221
    capp[10]/D  library setup time -0.597      slack 0.079 (MET)

Sizing had left small drivers on long wires, and with slews near 1 ns
the two extractions part by 0.17 ns. Run 38 (with IRQ_EN on the free
clock, section 5) sized ahead of the setup repair at a 0.5 ns margin;
the repair then stopped at +0.147 ns in the ECO's view (sign-off
+0.171 ns). Three ECO trials on run 38's routed database, each timed by
sign-off, decided the order:

.. list-table:: ECO trials on run 38, sign-off figures
   :header-rows: 1

   * - Trial
     - Setup (ns)
     - Hold (ns)
     - Cells (um2)
   * - No sizing
     - +0.250
     - +0.060
     - 765,410
   * - Sizing at 0.5 ns ahead of repair (run 38)
     - +0.171
     - +0.057
     - 697,440
   * - Sizing at 0.4 ns behind setup repair, hold again
     - +0.237
     - +0.056
     - 696,980

Without sizing the cells come to 765,410 um2, over the target and
52,000 um2 more than run 36's; where between runs 36 and 38 the layout
before the ECO grew was not traced. A fourth
trial, which kept the drivers of nets over 400 um from sizing at
0.25 ns, reached +0.151 ns in the ECO's own view and was not timed by
sign-off. Run 39 takes the last order of the table (commit 81127fb).

4 Recorded run and run 40
=========================

make signoff SIGNOFF_FLAGS=--record on a clean checkout of 4ce07b4 with
an empty build folder rebuilt run 39 byte for byte (final DEF SHA-256
bac80926931e) and gave SIGNOFF FAIL with 29 checks passed and one
failed: the rtl check could not read the RTL.

::

    ERROR rtl  0 of 1 items passed, 304 s
      error run: read_slang: these cells are in no Liberty file and no
      [[macro]]: $mem_v2; read_verilog: yosys exited with 1

With one gated clock an entry, the FIFOs' unpacked storage arrays read
as memories with 16 write clocks, which the check's reader leaves as
$mem_v2. As packed arrays they read as the same 208 and 256 flip-flops
(commit b14a448). The same run's make handoff-docs stopped in the chain
map: ECO sizing had put an inverter pair between chain 1's last flop and
its scan-out buffer, which the map did not pass (commit ee83ccf passes
even counts of inverters). Run 40 is the layout with both.

make signoff SIGNOFF_FLAGS=--record on a clean checkout of ee83ccf with
an empty build folder built run 40 from synthesis (final DEF SHA-256
93ec951ea164, equal to the working build's) in 328 s and gave SIGNOFF
PASS: 30 checks passed, 4 had nothing to judge (frozen, rebuilt,
levels, record), with the drc check (main, extra and density rules, 863
rules) in 1,720 s. All 13 steps beside it passed, in 1,977 s. The
figures below are that run's, and runs/signoff.csv holds them.

.. list-table:: Targets, recorded run of release 1.3 (run 40)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Run 40
     - Target
   * - Power (mW)
     - 81.24
     - 69.087
     - at most 77.2
   * - Cell area (um2)
     - 712,462
     - 700,190
     - at most 712,462
   * - Setup, slow, func and bist (ns)
     - +0.088
     - +0.296
     - at least +0.155
   * - Hold, fast (ns)
     - +0.071
     - +0.061
     - at least +0.047
   * - Hold buffers
     - 758
     - 197
     - at most 350
   * - Hold buffers on macro inputs
     - 527
     - 29
     - at most 60
   * - VDD drop
     - 1.220%
     - 0.896%
     - below 1.22%
   * - VSS drop
     - 0.820%
     - 0.746%
     - below 0.82%

Run 40's power by class is macros 33.704 mW, pads 4.403 mW,
flip-flops 13.181 mW, clock tree 7.317 mW, clock gates 0.231 mW, hold
buffers 0.017 mW and combinational logic 10.234 mW (doc/generated/power.rst).
Its 197 hold buffers are 29 on macro inputs, 92 on scan data, 64 on
flip-flop data and 12 on other pins. The core_clk tree has 1,157
buffers in 14 levels and 93 gates, and draws 7.21 mW. Its insertion
delay at the slow corner is 2.102 to 2.695 ns to the registers and
1.095 to 1.310 ns to the macros (advance 1.12 ns on the means), and at
the fast corner 0.900 to 1.125 ns and 0.458 to 0.591 ns (0.48 ns).
The synthesized netlist has 31,123 cells.

.. list-table:: Worst slack of the recorded run (ns)
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - func, bist
     - +0.296
     - +2.926
     - +3.374
     - +0.238
     - +0.137
     - +0.061
   * - scan_shift
     - +1.587
     - +3.904
     - +5.052
     - +0.238
     - +0.137
     - +0.061
   * - scan_capture
     - +0.808
     - +3.364
     - +4.794
     - +0.238
     - +0.137
     - +0.061

make signoff SIGNOFF_FLAGS=--release on a clean checkout of 1feac55,
the release commit, with an empty build folder rebuilt run 40 byte for
byte (93ec951ea164) in 368 s and gave SIGNOFF PASS with 31 checks
passed, the record check 19 of 19, in 1,308 s (drc with the main and
density rules, as a release runs it, 1,060 s). All 13 steps passed in
1,659 s, and the generated tables came out equal to the committed ones.
Lines of its sign-off report and of make check-recovery, and the placed
global route of run 40 (make groute):

::

    PASS  slack        78 of 78 items passed, 338 s
    PASS  power        5 of 5 items passed, 725 s
    PASS  ir           2 of 2 items passed, 797 s
    PASS  rtl          7 of 7 items passed, 817 s
    PASS  lvs          28 of 28 items passed, 1037 s
    PASS  drc          3 of 3 items passed, 1060 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mirabelle_dfe: 31 passed; not applicable: frozen, rebuilt, levels

    PASS  hold buffers                          197 (at most 350)
    PASS  hold buffers on macro inputs           29 (at most 60)
    PASS  VDD drop (%)                        0.896 (below 1.22)
    PASS  VSS drop (%)                      0.74625 (below 0.82)
    Recovery: PASS

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    Total          3060465        465181           15.20%             0 /  0 /  0

Run 39, the layout before it, had 161 hold buffers (14 on macro
inputs), +0.237 ns setup and 68.600 mW; the packed arrays changed the
synthesized netlist slightly (31,123 against 31,073 cells in run 36),
and with it the ECO's start (-0.136 ns against +0.063 ns).

Release 1.2's hold buffers are counted here by flow/power_table.py,
which traces each buffer to the pins it finally drives (527 on macro
inputs, 88 scan data, 69 flip-flop data, 74 other); release 1.2's own
record gave 495, 95, 65 and 103 by an earlier count that is not kept.
The placed global route of run 40 has no overflow (0 on every layer,
15.2% used), and the floorplan check passes with 182.13 um between
strip FF0 and the FFE gradient pair.

5 IRQ_EN on the free clock
==========================

With IRQ_EN behind the configuration gate, planted fault
irq_not_held_in_scan was not caught (faults 15 of 16). In scan mode the
gate's test enable clocks IRQ_EN, which then loads the shifted-out SPI
frame register, so SEGMENT's enable is lost before the scan run checks
that irq is held low, and the pin is low with or without the hold.
IRQ_EN (five flops, 0.03 mW) went back to the free clock (commit
5eb7eeb), and the faults passed 16 of 16.

6 Mutants
=========

The mutants of the gated RTL pass the draw (26 of 30 and 14 of 20
needed). The survivors are 12 (the scan-enable buffer's input stuck at
0, which no functional run sees), 24 (sym_live in coefficient control,
release 1.1's 24), 93, 97 and 102 (the gradient lanes' tracker select
and write gates; release 1.1 had 93) and 103, a term of the new SPI frame
shifter's gate enable (!cs_n_sync && !frame_start stuck at 1), which
differs only when an SCLK edge and the rise of CS_N meet in one cycle,
which the bench never drives. The testbench is locked for this release,
so no run was added for them.

7 Not run or not checked
========================

Runs 35 to 38 were not routed globally after placement for the overflow
figure, and the layout tool's router count of them was not read. The
trials in section 3 rest on the ECO's extraction except where a
sign-off figure is given.
