.. ----------------------------------------------------------------------
.. README.rst    Layout runs and their results
.. ----------------------------------------------------------------------

====
Runs
====

Each layout run of the chip is listed below with the furthest stage it
reached. Timing is that of the functional mode at the slow corner, with
scan flops, clock gates, 5% derates and the clock uncertainty. Up to
run 20 it is placed timing with ideal clocks, so hold counts there only
as a pointer for the clock tree; runs 21 to 25 are timed routed, with
extracted parasitics and the clock tree. Overflow is the total of the placed
global route's congestion report, and DRC the detailed router's own
count. The RTL was still landing during runs 1 to 12, and the netlist
grew and shrank by some 2% between them; run 12 took the RTL at
FB_TAPS = 128.

.. list-table:: Layout runs (func, slow corner)
   :header-rows: 1

   * - Run
     - Change
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - 1
     - first placement, no setup repair, density 0.60
     - global route
     - -7.438
     - -1576.9
     - -0.653
     - 13,636
     - -
     - -
   * - 2
     - setup repair after global and detailed placement
     - global route
     - +0.181
     - 0
     - -0.666
     - 13,858
     - -
     - -
   * - 3
     - density 0.45
     - global route
     - +0.129
     - 0
     - -0.672
     - 13,029
     - -
     - -
   * - 4
     - whole ring gap at 10% upright capacity
     - global route
     - not kept
     - not kept
     - not kept
     - 20,948
     - -
     - -
   * - 5
     - FFE and FBE held to their channels by regions (rejected)
     - global route
     - -2.818
     - -620.4
     - -0.622
     - 61,557
     - -
     - -
   * - 6
     - inner 32 um of the ring gap closed on Metal2 and Metal4
     - global route
     - +0.580
     - 0
     - -0.719
     - 16,205
     - -
     - -
   * - 7
     - channels F1 and F2 widened to 180 um
     - global route
     - +0.528
     - 0
     - -0.669
     - 15,598
     - -
     - -
   * - 8
     - global route capacity kept back: Metal2 40%, Metal3 30%
     - global route
     - +0.455
     - 0
     - -0.681
     - 6,683
     - -
     - -
   * - 9
     - later RTL, flat netlist again
     - global route
     - +0.461
     - 0
     - -0.688
     - 1,767
     - -
     - -
   * - 10
     - rail vias two cuts wide on the tracks
     - global route
     - +0.511
     - 0
     - -0.685
     - 1,268
     - -
     - -
   * - 11
     - west sample pads in front of the channels
     - global route
     - +0.475
     - 0
     - -0.673
     - 1,115
     - -
     - 674,554
   * - 12
     - RTL at FB_TAPS = 128
     - global route
     - +0.507
     - 0
     - -0.700
     - 4,060
     - -
     - -
   * - 13
     - channel F2 widened to 230 um, F3 narrowed to 183 um
     - global route
     - +0.588
     - 0
     - -0.676
     - 845
     - -
     - 648,389
   * - 14
     - macro pin logic held beside each pin edge (rejected)
     - global route
     - +0.445
     - 0
     - -0.604
     - 1,602
     - -
     - -
   * - 15
     - ring gap open, column 40 um off the west edge (rejected)
     - global route
     - +0.725
     - 0
     - -0.663
     - 235
     - -
     - -
   * - 16
     - run 15 and the strips of run 14 (rejected)
     - global route
     - +0.319
     - 0
     - -0.643
     - 508
     - -
     - -
   * - 17
     - ring gap open, column 24 um off the west edge
     - global route
     - +0.704
     - 0
     - -0.727
     - 25
     - -
     - -
   * - 18
     - FFE gradient pair 72 um lower, lanes of 24 to 60 um (rejected)
     - global route
     - +0.459 to +0.647
     - 0
     - -0.658 to -0.723
     - 186 to 698
     - -
     - -
   * - 19
     - no capacity kept back on Metal2 and Metal4 in the lane and the gap
     - global route
     - +0.478
     - 0
     - -0.703
     - 0
     - -
     - 645,694
   * - 20
     - scan chains stitched, scan-in gates, repair without pin swaps
     - global route
     - +0.668
     - 0
     - -0.671
     - 0
     - -
     - 648,853
   * - 21
     - clock tree, routing, fill and seal ring (routed, extracted)
     - GDS
     - +0.590
     - 0
     - +0.106
     - 1 (placed)
     - 0
     - 668,060
   * - 22
     - bond pads in the netlist, rails ending at the core edge, supply
       bond pads as special pins
     - GDS
     - +0.207
     - 0
     - +0.127
     - 0 (placed)
     - 0
     - 670,865
   * - 23
     - run 22 with setup margin 0.2 ns and hold margin 0.15 ns in the
       repairs behind the tree
     - GDS
     - +0.260
     - 0
     - +0.056
     - 0 (placed)
     - 0
     - -
   * - 24
     - run 22 with the repairs at the slow and the fast corner
     - GDS
     - +0.576
     - 0
     - +0.086
     - 0 (placed)
     - 0
     - -
   * - 25
     - run 22 with back-to-back strips one row apart
     - GDS
     - +0.465
     - 0
     - +0.101
     - 0 (placed)
     - 0
     - 679,195
   * - 26
     - FB_TAPS 164, three-state TDO, keep-out on every layer, ECO stage;
       bist held in scan mode by a stale case constraint (not judged)
     - GDS
     - +0.091
     - 0
     - +0.043
     - 4 (placed)
     - 0
     - -
   * - 27
     - run 26 with the case constraint mended
     - GDS
     - +0.318
     - 0
     - +0.045
     - 4 (placed)
     - 0
     - 697,613
   * - 28
     - FFE gradient pair below strip FF0, denser Metal2 gap fill
     - GDS
     - +0.519
     - 0
     - +0.031
     - 0 (placed)
     - 0
     - -
   * - 29a
     - die at the origin, tdo at 5 pF (dd6944d); hold -0.022 ns and one
       macro output over its capacitance at sign-off, unseen by the ECO
     - GDS
     - +0.314
     - 0
     - +0.029
     - -
     - 0
     - -
   * - 29b
     - HOLD cycle before bist_en, ECO on sign-off parasitics (71f5ce2);
       two nets over the slew limit at sign-off
     - GDS
     - +0.054
     - 0
     - +0.045
     - -
     - 0
     - -
   * - 29c
     - run 29 with a 24 um east lane beside the gradient pairs; not kept
     - GDS
     - +0.072
     - 0
     - +0.068
     - 37 (placed)
     - 0
     - -
   * - 29
     - ECO buffers nets over a slew limit too (184a016), rebuilt from an
       empty build folder
     - GDS
     - +0.054
     - 0
     - +0.045
     - 170 (placed)
     - 0
     - 694,300
   * - 30a
     - read registers fixed in bands at their pins, 32 spare groups, register file free
     - global route
     - -
     - -
     - -
     - 14
     - -
     - -
   * - 30b
     - 30a with the register file in a region over channel F3 (rejected)
     - global route
     - -
     - -
     - -
     - 2,105
     - -
     - -
   * - 30c
     - 30a with the register file in F3's west 306 um (rejected)
     - global route
     - -
     - -
     - -
     - 3,577
     - -
     - -
   * - 30
     - 30a with the register file between the gradient pairs; sign-off +0.069 ns setup, +0.031 ns hold
     - GDS
     - +0.115
     - 0
     - +0.033
     - 0 (placed)
     - 0
     - -
   * - 30e
     - ECO margins 0.25 ns setup and 0.06 ns hold, 44 spare groups (e3370ed)
     - GDS
     - +0.254
     - 0
     - +0.077
     - 0 (placed)
     - 0
     - 709,670
   * - 30f
     - SPI front end in a region under its pads (5511765)
     - GDS
     - +0.257
     - 0
     - +0.071
     - 0 (placed)
     - 0
     - -
   * - 31
     - 30f rebuilt from an empty build folder (5fe3e12); its full run
       failed two density windows (Metal2, Metal4)
     - GDS
     - +0.257
     - 0
     - +0.071
     - 0 (placed)
     - 0
     - 712,462
   * - 30g
     - run 31 with fill cells of 8 and 4 sites first; extra DRC rules
       in a third of the time
     - GDS
     - +0.257
     - 0
     - +0.071
     - 0 (placed)
     - 0
     - 712,462
   * - 32
     - 30g rebuilt from an empty build folder (df6213f); stopped for the
       Metal4 fill
     - GDS
     - +0.257
     - 0
     - +0.071
     - 0 (placed)
     - 0
     - 712,462
   * - 33
     - Metal4 and shifted small boxes in the GDS fill, rebuilt from an
       empty build folder (fe8f660), release 1.1
     - GDS
     - +0.257
     - 0
     - +0.071
     - 0 (placed)
     - 0
     - 712,462
   * - 34a
     - release 1.2 ECO on run 33: 77 connections, every changed net
       routed anew on Metal2 to Metal4 beside held special wiring
     - GDS (ECO)
     - -2.069
     - -2.069
     - +0.071
     - -
     - -
     - 712,462
   * - 34b
     - nets that only gain a pin keep their wiring; read data bit 4
       logic in the spare group beside the read mux
     - GDS (ECO)
     - +0.125
     - 0
     - +0.071
     - -
     - -
     - 712,462
   * - 34c
     - detailed route up to Metal5, so that nets with Metal5 wiring keep
       it (18 Metal5 changes instead of 7; not kept)
     - GDS (ECO)
     - -
     - -
     - -
     - -
     - -
     - 712,462
   * - 34d
     - clock leaf and scan-mode net without Metal5 wiring, Metal5 not
       held; fill within 1 um of new wires taken out
     - GDS (ECO)
     - +0.133
     - 0
     - +0.071
     - -
     - -
     - 712,462
   * - 34e
     - no fill taken out
     - GDS (ECO)
     - +0.133
     - 0
     - +0.071
     - -
     - 146 (fill spacing)
     - 712,462
   * - 34
     - released fill grown by 0.22 um for the ECO's route, release 1.2
     - GDS (ECO)
     - +0.088
     - 0
     - +0.071
     - -
     - 0
     - 712,462
   * - 35
     - release 1.2's function in the RTL, baseline of release 1.3
     - GDS
     - +0.302
     - 0
     - +0.062
     - -
     - -
     - 710,296
   * - 36
     - 72 clock gates before 1,817 low-enable flops
     - GDS
     - +0.314
     - 0
     - +0.084
     - -
     - -
     - 713,353
   * - 37
     - hold repair at failing ends only, macro advance 1.1 ns, gates at their registers' centre, ECO sizing at 0.25 ns
     - GDS
     - +0.079
     - 0
     - +0.059
     - -
     - -
     - 688,089
   * - 38
     - IRQ_EN on the free clock, ECO sizing at 0.5 ns ahead of setup repair
     - GDS
     - +0.171
     - 0
     - +0.057
     - -
     - -
     - 697,440
   * - 39
     - ECO sizing at 0.4 ns behind setup repair
     - GDS
     - +0.237
     - 0
     - +0.056
     - 0
     - 0
     - 696,980
   * - 40
     - FIFO storage as packed arrays for the rtl check, release 1.3
     - GDS
     - +0.296
     - 0
     - +0.061
     - 0
     - 0
     - 700,190
   * - 41
     - release 1.3's RTL and settings at 6.667 ns, baseline of release 1.4
     - GDS
     - -0.056
     - -0.143
     - +0.056
     - -
     - -
     - 701,696
   * - 42
     - FFE products added in pairs
     - GDS
     - -0.050
     - -0.092
     - +0.055
     - -
     - -
     - 701,340
   * - 43
     - data slew limit of 0.7 ns in the repairs
     - GDS
     - +0.033
     - 0
     - +0.063
     - -
     - -
     - 720,220
   * - 44
     - skew on purpose in the tree, the same tree as run 43; stopped
     - ECO
     - -
     - -
     - -
     - -
     - -
     - -
   * - 45
     - Kalman gradient term registered at tau 19
     - GDS
     - +0.232
     - 0
     - +0.058
     - -
     - -
     - 763,376
   * - 46
     - skew bounded to 0.25 ns in the tree; stopped
     - tree
     - -
     - -
     - -
     - -
     - -
     - -
   * - 47
     - ECO of run 45 with sizing at 0.15 ns, sizing taken back
     - ECO
     - -
     - -
     - -
     - -
     - -
     - -
   * - 48
     - setup repair behind the tree on failing paths only
     - GDS
     - +0.182
     - 0
     - +0.061
     - -
     - -
     - 728,140
   * - 49
     - ECO sizing margin 0.42 ns, release 1.4
     - GDS
     - +0.182
     - 0
     - +0.061
     - 0
     - 0
     - 728,140
   * - 50
     - release 1.4's defects mended, first tracker mend (halving drift,
       covariance from zero)
     - GDS
     - +0.277
     - 0
     - +0.057
     - -
     - -
     - 724,138
   * - 51
     - tracker noise from the segment's MSE, IDCODE version 5, release 1.5
     - GDS
     - +0.308
     - 0
     - +0.063
     - 0
     - 0
     - 732,259
   * - 52
     - tracker measurement in coefficient units, first form
     - GDS
     - +0.138
     - 0
     - +0.057
     - -
     - 0
     - 736,220
   * - 53
     - one noise shifter for both filters, release 1.6
     - GDS
     - +0.348
     - 0
     - +0.060
     - 1
     - 0
     - 724,838
   * - 54
     - FBE gain limit of 1/8, IDCODE version 7
     - GDS
     - +0.270
     - 0
     - +0.060
     - 0
     - 0
     - 733,856
   * - 55
     - hold cells after global route for failing ends alone, release 1.7
     - GDS
     - +0.265
     - 0
     - +0.055
     - 0
     - 0
     - 732,081
   * - 56
     - drift gain held to (L - K0) / 2, FBE gain limit 1/16, IDCODE version 8
     - GDS
     - +0.264
     - 0
     - +0.057
     - -
     - -
     - 743,325
   * - 56a
     - as 56, placement repair on failing cells alone
     - GDS
     - (+0.099)
     - -
     - (+0.060)
     - -
     - -
     - 737,087
   * - 56b
     - as 56, repairs give slack beyond their target for area
     - GDS
     - (+0.225)
     - -
     - (+0.064)
     - -
     - -
     - 754,643
   * - 56c
     - as 56b, but not in the ECO
     - GDS
     - (+0.213)
     - -
     - (+0.064)
     - -
     - -
     - 741,471
   * - 56d
     - as 56, placement repair prices 1% of period at 0.5% of area
     - GDS
     - (+0.243)
     - -
     - (+0.060)
     - -
     - -
     - 741,556
   * - 56e
     - as 56b, in placement repair alone
     - GDS
     - (+0.210)
     - -
     - (+0.062)
     - -
     - -
     - 749,177
   * - 56f
     - as 56, gain limit behind one decoder (not kept)
     - GDS
     - (+0.113)
     - -
     - (+0.061)
     - -
     - -
     - 748,003
   * - 57
     - tie cells of macro pins shared, release 1.8
     - GDS
     - +0.340
     - 0
     - +0.058
     - 1
     - 0
     - 726,707
   * - 58
     - ring halves 5 um apart, TopMetal2 stripes 37 um in, release 1.8
     - GDS
     - +0.415
     - 0
     - +0.055
     - 1
     - 0
     - 729,817

Runs that closed more of the ring gap, or only its Metal2, gave 1,883
and 1,396, mouth blockages of 150 um in place of 60 um gave 7,885, and
sym_clk in front of channel FF gave 938; none was kept. Runs 23 and 24
were trials of the repair margins and corners that were not kept. Run
33 is the state of the flow, and run 34 is release 1.2, an ECO on it. From run 26 on, WNS and hold are the ECO
stage's own figures over all modes and both corners (run 27: the
sign-off run's func slow setup), with the layout tool's extraction. Runs 34a to 34 give the sign-off command's func slow setup and fast hold of quick runs on the ECO's layout (run 34: its recorded run), and the DRC column the sign-off drc check. Runs 35 to 40 are release 1.3's, with the sign-off command's func slow setup, fast hold and cell area of quick runs on each final layout (run 40: its recorded run); their overflow was read on runs 39 and 40 alone, and their DRC column is the sign-off routing check. Runs 41 to 49 are release 1.4's, read in the same way (run 49: its recorded run; overflow read on run 49 alone); runs 44, 46 and 47 were trials that stopped before a sign-off run. Runs 50 and 51 are release 1.5's, read in the same way (run 50: quick run q50; run 51: its recorded run). Runs 52 and 53 are release 1.6's (run 52: quick run q52; run 53: its recorded run), and runs 54 and 55 release 1.7's (run 54: its first recorded run, which failed make check-recovery on 357 hold buffers; run 55: quick run q54c). Runs 56 to 58 are release 1.8's (run 56: quick run q56; runs 56a to 56f: the ECO's own extraction in brackets, no sign-off run; run 57: its first recorded run; run 58: its recorded run).

The runs that decided something have a record of their own:
``r01_first_placement.rst`` (setup repair), ``r02_congestion.rst``
(the overflow), ``r03_west_lane.rst`` (the overflow cleared),
``r04_scan_ci.rst`` (scan chains and make ci), ``r05_tree_route.rst``
(clock tree, routing and the GDS), ``r06_first_signoff.rst`` (the first
full sign-off run) and ``r07_bond_pads_fill.rst`` (bond pads, ring gap,
macro spacing, fill and the recorded sign-off runs) and
``r08_five_banks_tdo_keepout.rst`` (FB_TAPS 164, three-state TDO, the
keep-out on every layer, runs 26 to 28), ``r09_signoff_release.rst``
(the full sign-off and release runs of run 28) and
``r10_release.rst`` (runs 29a to 29, the ECO's parasitics, the stage
keys, and the recorded and release runs of run 29) and
``r11_release.rst`` (runs 30a to 33, release 1.1: read-register bands,
spare cells, the register file's regions, the ECO margins and the DRC
time) and ``r12_eco.rst`` (runs 34a to 34, release 1.2: the change of
function in metal alone, its held route and its sign-off) and
``r13_recovery.rst`` (runs 35 to 40, release 1.3: the baseline, clock
gating, hold repair, the macro advance, sizing and the recorded run) and
``r14_speed_grade.rst`` (runs 41 to 49, release 1.4: the 150 MHz
baseline, the FFE and Kalman stages, the slew limit, the tree trials,
the repair behind the tree and the recorded run), with the generated
tables ``r14_baseline_*.rst``, ``r14_correlation.rst``,
``r14_area_stages.rst`` and ``r13_area_stages.rst`` of the baseline and
of run 40, and ``r14_final_*.rst`` of run 49, and ``r15_defects.rst`` (runs 50 and
51, release 1.5: the five defects of release 1.4, their tests and the
tracker's two mends) with ``r15_tap_paths.rst``, ``r16_tracker.rst``
(runs 52 and 53, release 1.6: the tracker with its drift state awake)
and ``r17_gain_limit.rst`` (runs 54 and 55, release 1.7: the FBE's gain
limit and the hold cells after global route) and ``r18_drift_gain.rst``
(runs 56 to 57, release 1.8: the drift gain, the FBE's limit of 1/16 and
the shared tie cells) and ``r18_topmetal2.rst`` (run 58, release 1.8:
TopMetal2 space beside the grid's wide lines).
``ir_modes.rst`` holds the power and drop per rail of each mode. ``r00_synthesis.rst`` holds the
cell counts of the first synthesis and the choice of FB_TAPS.
``signoff.csv`` holds the sign-off command's recorded figures.
