.. ----------------------------------------------------------------------
.. r16_tracker.rst    Release 1.6: the tracker with its drift state awake
.. ----------------------------------------------------------------------

=====================================================
Release 1.6: the tracker with its drift state awake
=====================================================

Release 1.6 mends one defect of release 1.5 (ddc9d70, layout run 51) in
a new mask set: once software woke the drift state (Q1 of 2 or more), the
tracker walked off channels that the reset coefficients decide almost
without error. Layout run 52 carried the first form of the mend and
missed the cell area goal; run 53 carries the final one and is the
recorded run's layout. Sign-off figures are setup at the slow corner and
hold at the fast one.

1 Cause
=======

At the tracker case's settings (STEP 0x0A0E, Q1 0x0400, RMEAS 0x0020) on
the fading channel of specification 9.3, release 1.5 made 17 0 2 0 0 0 0 0
0 2 5 28 103 198 ... wrong decisions in segments 0 to 13 at K = 164, and
more than 700 of 832 from segment 30 on, with MSE 65535. The reset
coefficients make about one a segment on the same stream.

The tracker took the scaled total g >>> STEP as the error of the applied
coefficient. It is that error times lambda = 2^(ref - STEP), where ref is
12 for the FFE and 5 for the FBE (an FFE total is about 3,276 times the
error over a segment, an FBE total 40 times at K = 164). At STEP_FB 10
lambda is 1/32, so the measurement z = c_app - (g >>> STEP) was mostly
c_app, which holds the tracker's own prediction c2 + 1.5 r2 from two
segments before, while R, scaled by 4^-STEP as well, told the filter that
z was precise. K1 then turned the tracker's past prediction back into
drift, and the drift grew from segment to segment. At the reset Q1 the
drift's gain is zero, so the reset settings never showed it.

Floor rounding added a second, smaller fault: r >>> 1 of -1 is -1, so a
drift of -1 never decayed, and every gain product was biased down by half
an LSB. At the reset STEP with Q1 = 2 it gave 925 wrong decisions over
600 segments on a static echo at K = 192.

2 Mend
======

The total is shifted by the fixed ref, so that z measures the coefficient
in its own units at any STEP, and STEP now acts on the noise and the
gain (specification 2.7, commit f3b2d5c):

.. code-block:: none

   z  = sat16(c_app - (g >>> ref))
   R  = min(N + min(RMEAS * 4^(STEP - ref), 131071), 131071)   N = MSE (FFE), 6 MSE (FBE)
   K0 = min(q(P00m, Sd), L),  K1 = sign(P01m) min(q(|P01m|, Sd), L),  L = 32767 >> (STEP - ref)
   r1 = r / 2 rounded toward zero
   c2 = sat16(c1 + ((K0 nu + 16384) >>> 15)),  r2 = sat16(r1 + ((K1 nu + 16384) >>> 15))

At the reset STEP R is release 1.5's. The gain limit keeps STEP's use as
a step size: a tap moves in a pass by at most its total shifted by STEP,
and STEP_FB 31, which the step case uses, still freezes the FBE. The
rounding of c2 and r2 is a carry into the shared adder in tau 29 and
31. The pass keeps its 8,236 cycles and the slot its 12.

Other forms were tried on the model first and dropped: measuring around
the tracker's own prior c1 (nu = -(g >>> STEP)) gave 4,713 wrong
decisions at the reset STEP and Q1 0x0400 on the static echo, and the
same without the gain limit left STEP_FB 31 free to adapt, which broke
the step case's settling figure.

3 Tests
=======

make check-tracking runs the model on the tracking streams of
specification 9.5, now 84 runs: the earlier seven streams, track_tracker
(the tracker case's settings on the fading channel, 300 segments, two
seeds) and 24 drift streams of 600 segments (STEP 0x0A0E with Q1 2,
0x0010 and 0x0400 at RMEAS 0x0100 and 0x0020, the reset STEP with Q1 2 to
0x0400, on a static post-echo and on the fading channel), each at K = 164
and 192 and judged against the reset coefficients on the same stream.
Release 1.5's model and release 1.6's:

.. code-block:: none

   release 1.5:
   track_tracker seed 12  K 164  300 segments  wrong from segment 4: max 751, total 205648  MSE last 65535  reset coefficients: max 7, total 141
   drift_echo_0A0E_0002_0100 seed  1  K 192  600 segments  wrong from segment 4: max 416, total 64478  reset coefficients: max 0, total 0
   FAIL drift_echo_050C_0002_0100 seed 1 K 192: 925 wrong decisions from segment 4 on, more than the reset coefficients' 0
   Tracking: FAIL, 29 of 84 runs, 2 listed misses

   release 1.6:
   track_tracker seed 12  K 164  300 segments  wrong from segment 4: max   0, total     0  lock from boundary 13  MSE last 508  reset coefficients: max 7, total 141
   drift_fading_0A0E_0400_0020 seed  1  K 192  600 segments  wrong from segment 4: max   0, total     0  reset coefficients: max 9, total 328
   Tracking: PASS, 84 runs, 2 of them listed misses

The two listed misses are the static echo at the reset STEP and
Q1 0x0400: 153 and 138 wrong decisions over 596 segments at K = 164 and
192, at most 4 in a segment, where the reset coefficients make none.
There the MSE settles near 4.4 Q1 (about 4,400), because a tracker told
that each drift rate changes by 32 LSB rms a segment follows measurement
noise of that size; Q1 up to 0x0100 makes no wrong decision (MSE about
1,200). The check prints them as MISS with this reason and fails if one
of them passes. Q1 of 2 to 4 describes the fading channel of 9.3.

The extra testbench streams the tracker case's settings through the RTL,
run track_tracker, at core_clk 6.667 ns and 7.519 ns (68 segments of the
fading channel, seed 12, judged against the reset coefficients' count in
tests/cases/track_tracker/reference.hex, 13). On release 1.5 both periods
fail:

.. code-block:: none

   wrong decisions, segments 8 to 15: 0 1 12 41 109 195 266 333
   58 whole segments from 4 on have more than 8 wrong decisions, first segment 10 with 12, worst segment 65 with 744
   36730 wrong decisions from segment 4 on, more than the reset coefficients' 13; MSE 65535, lock never set

On release 1.6 both pass: 17 1 3 0 wrong decisions in segments 0 to 3
and none after, lock set in segment 14 and held, MSE 642. The earlier
runs track_clean, track_echo and track_fading now also check their totals
against their reference counts (0, 0 and 10).

The faults tracker_floor_rounding (release 1.5's rounding in the model)
and tracker_step_shifted_total (release 1.5's measurement in the RTL)
join the sign-off configuration; make check-tracking and the bench must
fail on them. On the first, make check-tracking failed 6 of 84 runs, the
worst 925 wrong decisions at the reset STEP and Q1 2; on
tracker_fixed_noise, rewritten for the new noise function, 52 of 84.
IDCODE reads 0x6DFE0001 (version 6), so that the tester tells the new
mask set from release 1.5.

4 Cell area
===========

Layout run 52 (commit f3b2d5c) met timing but gave 736,220 um2 of cells,
1,220 um2 over the goal of 735,000 um2. Synthesis was only 533 um2 above
release 1.5, and up to the fill cells the run stayed 3,651 um2 below run
51. The difference came at the ECO: run 51's area recovery took back
7,441 um2 (2,184 cells resized), while in run 52 the routed FFE pair_sum
paths of bank 1 had 0.039 ns before the ECO and 0.055 ns after its setup
repair, and the recovery, which saved 1.1%, cost them 3 ps and was taken
back:

.. code-block:: none

   ECO before: setup 0.039 ns, hold -0.009 ns, 1 nets over a capacitance or slew limit
   [INFO RSZ-9930] The repair is taken back (WNS 0.052, TNS -4.4, area -1.1%): it saved no area, or it cost slack.

Holding the cells and nets of the worst paths, a smaller share of the
paths and sizing alone were tried on run 52's routed database; each
recovery was taken back in the same way, and none went into the flow.
Commit c77de32 shares one shifter between the two filters' noise (FFE in
tau 0, FBE in tau 1 of tap 0) and one decoder for the gain limit, which
took synthesis from 2,631,900 to 2,631,045 um2. Run 53's routed paths had
0.154 ns before the ECO, and its recovery resized 1,787 cells.

5 Layout runs
=============

The table below gives the quick sign-off runs of layouts 52 and 53 and
the recorded run, beside release 1.5's recorded run 51.

.. list-table:: Layout runs of release 1.6
   :header-rows: 1
   :widths: 22 14 14 14 14 22

   * - Figure
     - Run 51 (1.5, recorded)
     - Run 52 (q52)
     - Run 53 (q53)
     - Run 53 (recorded)
     - Goal
   * - Setup, func slow (ns)
     - +0.308
     - +0.138
     - +0.348
     - +0.348
     - at least 0
   * - Hold, fast (ns)
     - +0.063
     - +0.057
     - +0.060
     - +0.060
     - at least +0.047
   * - Scan capture setup, slow (ns)
     - +0.636
     - not read
     - not read
     - +0.871
     - at least 0
   * - Power (mW)
     - 67.67
     - 66.87
     - 66.58
     - 66.58
     - at most 75.5
   * - Cell area (um2)
     - 732,259
     - 736,220
     - 724,840
     - 724,838
     - at most 735,000
   * - Synthesized cells
     - 32,112
     - 32,188
     - 32,034
     - 32,034
     - at most 62,000
   * - Hold buffers (macro inputs)
     - 176 (40)
     - not read
     - not read
     - 271 (31)
     - at most 350 (60)
   * - Static drop, VDD and VSS (%)
     - 0.870, 0.698
     - not read
     - not read
     - 0.942, 0.721
     - below 1.22 and 0.82

The quick runs checked slack, power, electrical, placement, ir, size,
routing and clocks; every item passed in both. Neither ran drc, lvs,
antenna, the bench or the faults.

The recorded run is make signoff SIGNOFF_FLAGS=--record on a clean
checkout of c77de32 with an empty build folder. It built run 53 again
from synthesis to the same final DEF (SHA-256 7b1a985b3bc5) and gave
SIGNOFF PASS, 30 checks passed and 4 with nothing to judge:

.. code-block:: none

   PASS  faults       20 of 20 items passed, 751 s
   PASS  drc          3 of 3 items passed, 1986 s
   PASS  mutants      2 of 2 items passed, 1298 s
           note: survivor 19 (all): rtl/kalman.sv:467: u_core.u_kalman.twice1[7] inverted in 'twice1 >= 18'(divisor)'
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS mirabelle_dfe: 30 passed; not applicable: frozen, rebuilt, levels, record

All 15 steps passed in 3,153 s. The run's doc/generated tables named
layout run 51, because LAYOUT_RUN in flow/handoff.mk had not been moved
on; they were written again from the same sign-off run with LAYOUT_RUN 53
(make handoff-docs power-table), and only the run number changed.

Mutant 19 is new. The covariance does not depend on the data, so every
tap of a filter shares one K1 division in a pass, and the tracker case's
eight divisions (Sd 11,035 to 100,375) give the same quotient with the
mutant. The extra bench's run drift (commit 21693dc) streams a new case,
a clean channel at the reset STEP with Q1 0x0400 and RMEAS 0x0020, where
Sd stays between 1,493 and 3,896 and K1 reaches 0.38, and compares every
output entry and the captures of taps 68 and 227 with the model. With
the mutant planted it fails at the first capture:

.. code-block:: none

   ERROR pass 1: early tap: pass 1 tap 68 DBG_COEF 001f, expected 0016

signoff --only design,mutants on 21693dc caught 29 of 30 and 16 of 20,
mutant 19 by the run drift. The other survivors (24, 93, 97, 102, 103)
are release 1.5's.

Global routing came out busier than in run 51. The placed global route
(make groute) has two GCells at capacity, one of them one track over,
where run 51 had none, and the route stage's global route ended with 188
tracks of overflow on 106 edges (run 51: 9 tracks on 8 edges). Detailed
routing cleared them, and the routing and drc checks passed; the cause
was not traced.

6 Release run
=============

make signoff SIGNOFF_FLAGS=--release on a clean checkout of 65c252f with
an empty build folder rebuilt run 53 from synthesis in about 345 s to the
recorded final DEF (SHA-256 7b1a985b3bc5) and gave SIGNOFF PASS:

.. code-block:: none

   PASS  drc          3 of 3 items passed, 1018 s
   PASS  faults       20 of 20 items passed, 764 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mirabelle_dfe: 31 passed; not applicable: frozen, rebuilt, levels

All 15 steps passed in 1,906 s and doc/generated came out equal to the
committed tables. The run took 2,251 s in all.
