.. ----------------------------------------------------------------------
.. r14_speed_grade.rst    Release 1.4 closure at 150 MHz
.. ----------------------------------------------------------------------

=======================================
Release 1.4: a 150 MHz speed grade
=======================================

Release 1.4 closes core_clk at 6.667 ns with release 1.3's function, in
a new mask set. Layout run 41 is the baseline: release 1.3's RTL laid out
with the 6.667 ns clock and every other setting as release 1.3's (commit
421e141). Runs 42 to 48 add one change at a time, each judged by a quick
sign-off run (slack, power, electrical and placement checks) on its final
layout, and run 49 is the recorded run's layout. The figures are the
sign-off command's, setup at the slow corner and hold at the fast one,
unless a run is named as the layout tool's own.

1 Baseline
==========

Run 41 missed setup in func and bist at the slow corner on 6 endpoints,
all in the FFE's group sums, by 0.143 ns in all (sign-off run base150):

.. code-block:: none

   FAIL  slack        76 of 78 items passed, 135 s
           fail setup/func/slow_1p08V_125C: -0.056027 ns (at least 0), u_core.u_ffe.g_bank[1].g_lane[2].sample[1]$_DFF_P_/Q to u_core.u_ffe.group_sum[1][20]$_DFF_P_/D; 6 of 13387 endpoints miss, by 0.1428 ns in all
   figures: die_area_um2=5.8247e+06 core_area_um2=2.8677e+06 cell_area_um2=7.017e+05 power_mw=66.794 period_ns=6.667 setup_slack_ns=-0.056027 hold_slack_ns=0.056188

Hold, every other mode and corner and scan capture, whose reset bound now
follows the 50 ns scan clock (+0.418 ns at the slow corner), passed. The
generated tables of the baseline are runs/r14_baseline_slack.rst
(failing endpoints by class and unit, worst slack of every class),
runs/r14_baseline_paths.rst (the 30 worst paths), runs/r14_correlation.rst
(the layout tool's extraction beside sign-off) and runs/r14_area_stages.rst
(cell area by stage, beside release 1.3's run 40 in
runs/r13_area_stages.rst). They showed three causes:

- The FFE adds four 16 x 10 products in the cycle after its operands are
  registered, the deepest logic of the chip (25 cells on average on the
  30 worst paths, 97% of their delay in cells).
- The bank read registers stand at their macros and drive the filters
  far away: rdata[45] of bank FF1 left its sg13g2_sdfrbpq_1 with a slew
  of 0.77 ns. 728 data pins were above 1 ns at sign-off, up to 2.02 ns,
  and on such paths the layout's extraction read up to 0.408 ns more
  slack than sign-off.
- Skew: the 30 worst paths lost 0.300 ns on average, launched from the
  register branch (2.31 to 2.48 ns) and captured behind the filters'
  slot gates (2.07 to 2.16 ns).

The macros do not set the limit: at 6.667 ns the read paths kept
+1.365 ns and the address, enable and data paths +0.593 ns, and the
macro inputs +0.134 ns of hold at the fast corner, so the macro clock
advance stays 1.1 ns.

2 Runs
======

The table below gives each run's change and its result.

.. list-table:: Runs of release 1.4 (sign-off figures)
   :header-rows: 1
   :widths: 6 40 10 10 12 10

   * - Run
     - Change
     - Setup (ns)
     - Hold (ns)
     - Cells (um2)
     - Power (mW)
   * - 41
     - baseline: release 1.3's RTL and settings at 6.667 ns
     - -0.056
     - +0.056
     - 701,696
     - 66.794
   * - 42
     - FFE products added in pairs, pairs summed a cycle later (70e70ed)
     - -0.050
     - +0.055
     - 701,340
     - 66.979
   * - 43
     - data slew limit of 0.7 ns in the layout's repairs (f1b1798)
     - +0.033
     - +0.063
     - 720,220
     - 66.998
   * - 44
     - tree with skew on purpose allowed; stopped, the tree builder
       declined it and built run 43's tree
     - 
     - 
     - 
     - 
   * - 45
     - Kalman gradient term registered at tau 19 (83dd6e1)
     - +0.232
     - +0.058
     - 763,376
     - 68.725
   * - 46
     - tree with skew bounded to 0.25 ns; stopped after the tree,
       insertion 1.64 to 3.20 ns, register skew 0.53 ns
     - 
     - 
     - 
     - 
   * - 47
     - ECO of run 45 with a sizing margin of 0.15 ns; the sizing
       reached 0.134 ns and was taken back, layout as run 45
     - 
     - 
     - 
     - 
   * - 48
     - setup repair behind the tree on failing paths only (96dbf3c,
       5b342ef)
     - +0.182
     - +0.061
     - 728,140
     - 67.650
   * - 49
     - ECO sizing margin 0.42 ns from the correlation table (d3d36f0),
       recorded run
     - +0.182
     - +0.061
     - 728,140
     - 67.650

3 Changes
=========

FFE (run 42). The products of each bank word are added in pairs in the
cycle in which the word arrives, and the pairs in the next, so that no
cycle holds a product and a four-way sum. The FFE total is complete in
slot cycle 12 and held to cycle 4 of the next slot, past the slicer's
read in cycle 14 (specification, schedule). It adds 108 flip-flops, and
the cells came out 356 um2 smaller, since the repairs sized less. The
worst path moved from the sample register to the bank read register
(u_ffbank1.rdata[45] to pair_sum[1][25]) and gained 6 ps: the long wire
from the read register, at 0.77 ns of slew, stayed.

Slew limit (run 43). The repairs hold data nets to 0.7 ns from
placement to the ECO, in the layout session alone (physical description,
section 8.1). Setup went from -0.050 ns to +0.033 ns, for 18,880 um2 of
repair cells. The ECO's last misses were then in the tracker:
u_kalman.wr_data[15] from u_gfb_ping.a_rdata[31] (44 cells, -0.030 ns in
the layout's view) and u_kalman.div_zero, both through the shifter and
limiter of the gradient term into the shared adder.

Kalman (run 45). The limited gradient term is registered at tau 19 and
the adder of tau 20 reads the register, 18 flip-flops on an existing
gate. The pass keeps its length (8,236 cycles at 6.667 ns). Setup rose
to +0.232 ns, but the cells grew to 763,376 um2: with positive slack
left by the tree, the setup repair behind it sized all cells together
and added 6,628 resized cells and 699 buffers for 9 ps (the layout
tool's view), from 706,796 um2 after detailed placement to 770,050 um2.

Tree (runs 44 and 46). Neither trial balanced the gated branches
against the register branch (physical description, section 5). The
skew on the worst paths was not removed by the tree, and the paths were
closed by the RTL and the repairs instead.

Repair behind the tree (run 48). Only cells of failing paths change
there (SETUP_REPAIR_OPTIONS in tools/tools.mk). The tree stage resized
37 cells and the layout ended at 728,140 um2 with +0.182 ns.

ECO sizing (runs 47 and 49). The correlation table of run 48 put the
layout's extraction at most 0.411 ns above sign-off (mean 0.067 ns, no
data slew above 0.35 ns), so the sizing margin is 0.42 ns. With a
margin of 0.15 ns on run 45 the sizing reached 0.134 ns in the layout's
view and was taken back. On run 49 the ECO's setup repair ends at
0.158 ns in its view, under the margin, and the sizing changes nothing.

4 Result
========

make signoff SIGNOFF_FLAGS=--record on a clean checkout of 2c7a44b with
an empty build folder built layout run 49 from synthesis in about 330 s
(final DEF SHA-256 4196c69289d9) and gave SIGNOFF PASS: 30 checks
passed and 4 had nothing to judge (frozen, rebuilt, levels, record),
goals 8 of 8, faults 16 of 16, drc with the main, extra and density
rules in 1,740 s. All 13 steps beside it passed in 1,981 s.

.. code-block:: none

   PASS  slack        78 of 78 items passed, 322 s
   PASS  goals        8 of 8 items passed, 0 s
   figures: ... synth_cells=31166 ... cell_area_um2=7.2814e+05 wire_length_um=3.4575e+06 power_mw=67.65 period_ns=6.667 setup_slack_ns=0.18183 hold_slack_ns=0.060885 ...
   SIGNOFF PASS mirabelle_dfe: 30 passed; not applicable: frozen, rebuilt, levels, record
   PASS  hold buffers                          193 (at most 350)
   PASS  hold buffers on macro inputs           31 (at most 60)
   PASS  VDD drop (%)                      0.90183 (below 1.22)
   PASS  VSS drop (%)                      0.70333 (below 0.82)

The worst slack of every mode and corner is given below, in ns
(runs/r14_final_slack.rst and doc/generated/timing.rst).

.. list-table:: Worst slack of layout run 49
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - func, bist
     - +0.182
     - +2.483
     - +3.128
     - +0.240
     - +0.135
     - +0.061
   * - scan_shift, scan_capture
     - +1.004
     - +3.227
     - +4.301
     - +0.240
     - +0.135
     - +0.061

No endpoint fails in any mode or corner; the baseline's 6 failing
register-to-register endpoints in the FFE are gone. The final stage
(u_slicer.dec and s_sum) keeps +0.319 ns of setup at the slow corner
(baseline +0.472 ns) and +0.229 ns of hold at the fast one. At the slow
corner the classes keep: register to register +0.182 ns, final stage
+0.319 ns, port paths +0.810 ns, reset recovery +0.947 ns, macro inputs
+1.156 ns, clock-gate enables +1.343 ns, macro reads +1.497 ns and
crossings +2.023 ns. The worst path runs from u_coef_ctrl.slot_cyc[3]
through the FFE accumulator's select into ffe_sum[30]. The 30 worst
paths (runs/r14_final_paths.rst) hold 27.3 logic cells on average, 98%
of their delay in cells, and lose 0.272 ns to skew on average (0.140
to 0.417 ns).

The tree of core_clk has 359 buffers, 899 inverters and 93 gates in 18
levels and draws 7.94 mW. Its insertion at the slow corner, without
derates, is 1.945 to 2.258 ns at the 5,295 registers (skew 0.313 ns,
against 0.593 ns in release 1.3) and 1.037 ns on average at the macros,
an advance of 1.10 ns slow and 0.47 ns fast.

The layout's extraction read a mean 0.067 ns and at most 0.411 ns more
slack than sign-off on the 100 worst ends (u_coef_ctrl.capp[5]), with
the sign-off parasitics within 1.6 ps (runs/r14_final_correlation.rst).
No path of the 100 has a data slew above 0.35 ns.

The table below gives the power by class in the workload window, in mW.
Release 1.3's figures were measured at 133 MHz.

.. list-table:: Power by class, mW
   :header-rows: 1

   * - Class
     - Release 1.3 (run 40, 133 MHz)
     - Baseline (run 41, 150 MHz)
     - Release 1.4 (run 49, 150 MHz)
   * - Macros
     - 33.704
     - 30.019
     - 30.019
   * - Pads
     - 4.403
     - 4.407
     - 4.404
   * - Flip-flops and latches
     - 13.181
     - 14.052
     - 14.402
   * - Clock tree
     - 7.317
     - 7.826
     - 8.022
   * - Clock gates
     - 0.231
     - 0.257
     - 0.255
   * - Hold buffers
     - 0.017
     - 0.004
     - 0.015
   * - Combinational
     - 10.234
     - 10.229
     - 10.535
   * - Total
     - 69.087
     - 66.794
     - 67.650

The flip-flops and the tree draw 9% and 10% more than in release 1.3,
less than the clock ratio of 1.128, because gated registers see the same
enabled edges in the same window. The macros draw 3.7 mW less at the
same accesses in the same window, already on the baseline; the cause
was not traced. The hold buffers by class are given below.

.. list-table:: Hold buffers by class
   :header-rows: 1

   * - Layout run
     - Macro input
     - Scan data
     - Flip-flop data
     - Other
     - Total
   * - 40 (release 1.3)
     - 29
     - 92
     - 64
     - 12
     - 197
   * - 41 (baseline)
     - 20
     - 47
     - 55
     - 5
     - 127
   * - 49 (release 1.4)
     - 31
     - 62
     - 79
     - 21
     - 193

The static drop at the workload is 0.902% on VDD and 0.703% on VSS
(release 1.3: 0.896% and 0.746%). make ir-modes gives 0.632% and 0.526%
for bist, measured with the locked activity testbench's 133 MHz clock,
0.314% and 0.235% for scan_shift, and 0.907% and 0.742% for func at
150 MHz.

The cell area by stage of run 49 is in runs/r14_final_area_stages.rst.
Synthesis gives 528,736 um2 (31,166 cells) against release 1.3's
521,852 um2 (31,123). The floorplan counts 609,687 um2 of cells with
scan flops, against 600,975 um2 in release 1.3, so 8,712 um2 of the
about 31,000 um2 that the 52% rule allows before the core side grows
are used; the side stays the macro row's 1693.44 um (52% side
1680.5 um) and the die 2413.44 um.

The release commit is 0189b9e. make signoff SIGNOFF_FLAGS=--release on a
clean checkout of it with an empty build folder rebuilt run 49 in 333 s
to the same final DEF (4196c69289d9) and gave SIGNOFF PASS in 1,252 s,
with the extra DRC rules left out as a release does (drc 992 s); all 13
steps passed in 1,664 s and doc/generated came out equal to the
committed tables.

.. code-block:: none

   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       16 of 16 items passed, 255 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mirabelle_dfe: 31 passed; not applicable: frozen, rebuilt, levels
   signoff: 1664 s, logs in build/flow/steps/signoff
   13 passed, 0 failed

5 Not done or not checked
=========================

- The tree does not balance the gated branches against the register
  branch: the worst paths still lose 0.27 ns to skew on average. The
  two tree settings tried (runs 44 and 46) did not help, and the paths
  were closed by other means.
- The ECO's sizing does nothing on release 1.4's layouts, since the
  setup repair ends under the 0.42 ns margin.
- Release 1.3's growth to about 765,000 um2 was seen on layout run 38,
  whose database is gone; release 1.4 shows the same size after the
  tree on run 45, from the repair that sized all cells.
- The bist drop is measured at 133 MHz activity only, with the locked
  activity testbench; at 150 MHz it is bounded by the ratio of the
  clocks.
- The specification's reference model computes results, not cycles, so
  the FFE and Kalman changes leave it as it was.
