.. ----------------------------------------------------------------------
.. r13_recovery.rst    Release 1.3 power and area recovery runs
.. ----------------------------------------------------------------------

================================================
Release 1.3: power and area in a new mask set
================================================

Release 1.3 keeps release 1.2's function, now in the RTL, and lays the
chip out again with every mask new. Layout run 35 is the baseline: the
folded RTL as it stands (commit ab2cfa2). Runs 36 to 39 add the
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
     - Release 1.3 (run 39)
   * - Macros
     - 33.918
     - 33.918
     - 33.703
     - 33.703
     - 33.703
   * - Pads
     - 4.407
     - 4.402
     - 4.407
     - 4.405
     - 4.409
   * - Flip-flops and latches
     - 21.697
     - 21.728
     - 13.112
     - 13.069
     - 13.302
   * - Clock tree
     - 9.785
     - 11.139
     - 6.982
     - 7.159
     - 6.968
   * - Clock gates
     - 0.115
     - 0.120
     - 0.232
     - 0.231
     - 0.228
   * - Hold buffers
     - 0.123
     - 0.093
     - 0.064
     - 0.006
     - 0.009
   * - Combinational
     - 11.190
     - 9.703
     - 10.433
     - 9.865
     - 9.982
   * - Total
     - 81.235
     - 81.103
     - 68.934
     - 68.439
     - 68.600

Of the 43 mW that is neither macro nor pad, 21.7 mW went to flip-flops
and 11.1 mW to the clock tree. 3,385 of the 5,692 registers were on the
free clock, and the ranked groups showed the register file (2.6 mW),
the macro wrappers' BIST registers (3.0 mW), the output FIFO (1.3 mW)
and the BIST status chain (0.7 mW) with almost no data toggling. The
hold buffers were 595: 255 on macro inputs, 203 on scan data, 76 on
flip-flop data and 61 on other pins.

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
     - Run 39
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
     - 0.043
     - 0.040
   * - BIST status chain
     - 130
     - 0.747
     - 0.744
     - 0.001
     - 0.746
   * - Macro wrapper BIST registers
     - 526
     - 3.047
     - 3.015
     - 0.048
     - 2.999
   * - Tracker read registers
     - 80
     - 0.460
     - 0.432
     - 0.013
     - 0.447
   * - Tracker debug capture
     - 64
     - 0.347
     - 0.342
     - 0.020
     - 0.328
   * - Coefficient write word
     - 128
     - 0.628
     - 0.594
     - 0.091
     - 0.537
   * - Total
     - 1,817
     - 8.929
     - 8.713
     - 0.309
     - 8.620

The 72 gates drew 0.108 mW, against 0.144 mW estimated. The five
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

4 Release 1.3 layout (run 39)
=============================

.. list-table:: Targets, quick sign-off run of run 39
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Run 39
     - Target
   * - Power (mW)
     - 81.24
     - 68.600
     - at most 77.2
   * - Cell area (um2)
     - 712,462
     - 696,980
     - at most 712,462
   * - Setup, slow (ns)
     - +0.088
     - +0.237
     - at least +0.155
   * - Hold, fast (ns)
     - +0.071
     - +0.056
     - at least +0.047
   * - Hold buffers
     - 758
     - 161
     - at most 350
   * - Hold buffers on macro inputs
     - 527
     - 14
     - at most 60
   * - VDD drop
     - 1.220%
     - 0.846%
     - below 1.22%
   * - VSS drop
     - 0.820%
     - 0.669%
     - below 0.82%

Release 1.2's hold buffers are counted here by flow/power_table.py,
which traces each buffer to the pins it finally drives (527 on macro
inputs, 88 scan data, 69 flip-flop data, 74 other); release 1.2's own
record gave 495, 95, 65 and 103 by an earlier count that is not kept.
Run 39's 161 hold buffers are 14 on macro inputs, 76 on scan data, 61
on flip-flop data and 10 on other pins, and the tree has 385 buffers,
871 inverters, 16 levels and 93 gates on core_clk. The placed global
route has no overflow (0 on every layer, 15.3% used), and the floorplan
check passes with 182.13 um between strip FF0 and the FFE gradient pair.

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
