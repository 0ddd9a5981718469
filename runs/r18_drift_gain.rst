.. ----------------------------------------------------------------------
.. r18_drift_gain.rst    Release 1.8: the drift gain and the FBE's limit
.. ----------------------------------------------------------------------

================================================
Release 1.8: the drift gain and the FBE's limit
================================================

Release 1.7 (86be527, layout run 55) limited the FBE's gain to 1/8, but
its K1 was still held to the gain limit L alone. With a large Q1 the
drift state walked off the channel. At the reset STEP, Q1 0x4000 and
0xFFFF on release 1.7's model gave these wrong decisions from segment 4
on over 600 segments (seed 1 of each channel of specification 9.5):

.. list-table:: Release 1.7 at the reset STEP, 600 segments
   :header-rows: 1

   * - Channel
     - Q1 0x4000, K = 164 and 192
     - Q1 0xFFFF, K = 164 and 192
     - Reset coefficients
   * - clean
     - 307,539 and 314,458
     - 308,870 and 311,236
     - 0
   * - static post-echo
     - 321,361 and 324,277
     - 325,209 and 330,223
     - 0
   * - fading
     - 388,902 and 385,204
     - 390,123 and 397,887
     - 328

Through the RTL, the extra testbench's new run track_q1 (Q1 0x4000 on
68 segments of track_echo's stream) fails on release 1.7's kalman.sv at
K = 164 and 192 and at 6.667 and 7.519 ns (make check-track-rtl):

.. code-block:: none

   track_q1 K 164 at core_clk 6.667 ns: FAIL (no BENCH PASS, error lines)
       18647 wrong decisions in whole segments from 4 on, reference 0, at most 622 in one (segment 55), limit 8
   track_q1 K 192 at core_clk 6.667 ns: FAIL (no BENCH PASS, error lines)
       20724 wrong decisions in whole segments from 4 on, reference 0, at most 672 in one (segment 67), limit 8

1 Cause
=======

One innovation nu moves the coefficient by K0 nu and the drift rate by
K1 nu. The drift rate halves each segment and is added to the
coefficient at each prediction, so it moves the coefficient by 2 K1 nu
in all, 1.5 K1 nu of it at once through c_out = c2 + 1.5 r2. A large Q1
drives P01m, and with it K1, to L beside K0, so a tap followed up to
3 L of each innovation. For the FBE at 1/8 that is 3/8, a share of
4.2 x 0.375 / 1.625 = 0.97 of the error power by the sum of
specification 2.7, and with the FFE's share the error power had no
bound. The noise gain of the two-state loop (the steps of 2.7 without
rounding, computed for a unit noise on z) at K0 = K1 = L is 3.45 times
that of the coefficient alone at L = 1/8, and 13 times at L = 1.

2 Mend
======

K1 is held to (L - K0) / 2 (commit 75e876d). With K1 so held, a tap
follows at most L of each innovation, and the loop's noise gain stays
within 0.3% of the coefficient alone at gain L for any L from 1/32 to
1, over the splits that the covariance allows: P01 never falls below
zero, so P00m is at least 2 P01m and K1 at most K0 / 2. In the RTL, K1
now loads in tau 20 from the registered K0 (one step after K0, first
used in tau 24), so the pass stays at 8,236 cycles and the slot at 12.

That alone left 9 of the 264 runs of the new sweep (make
check-tracking-sweep) failing by one or two wrong decisions, all in
segment 5 of the static post-echo, where the reset coefficients make
none: STEP 0x0510 at K = 192 with Q1 0x1000 to 0xFFFF, and the reset
STEP with Q0 0xFFFF at Q1 0x4000 and 0xFFFF. A large Q1 fills P11,
which enters P00m, and so puts K0 at its limit from the second pass, as
a large Q0 does. In the first segments the error power still holds the
uncancelled echo, and the FBE's update noise at 1/8 adds 0.28 of it.
K1 held at zero throughout failed the same STEP 0x0510 run, so the drift
state was not the cause there. On 13 short streams each (30 segments,
K = 192, static echo), STEP 0x0510 with Q0 0xFFFF gave wrong decisions
on 8 streams and the reset STEP with Q0 0xFFFF on 1. The FBE's gain
limit is therefore 1/16 (commit 5f4087f, share 0.135, error power below
1.66 E0). At 1/16 all 264 runs of the sweep and all 110 of make
check-tracking pass, and the short streams gave one wrong decision on 1
of the 13 at STEP 0x0510 with Q0 0xFFFF (segment 4), and none on the
others.

Two other holds of K1 were tried on the model with the FBE at 1/8 and
dropped, on the four echo runs of the sweep that had failed: L / 16
left 1 to 3 wrong
decisions on three of them, and (L - K0) / 4 left 1 or 2 on two.

3 Tests
=======

- make check-tracking, now 110 runs: the reset STEP with Q1 0x4000 and
  0xFFFF on the clean, echo and fading channels, with Q0 at reset and at
  0xFFFF, and the stream track_q1 join it. PASS in 4 min 34 s at 10 jobs.
  With the FBE at 1/8 (fault tracker_fbe_gain_eighth) it fails 4 runs,
  the Q0 0xFFFF streams of the echo, and with K1 held to L (fault
  tracker_drift_gain_unheld) 14.
- make check-tracking-sweep: 264 runs of 600 segments (STEP 0x0000,
  0x050C, 0x080C, 0x050E, 0x0510 and 0x0A0E by Q1 0x0002, 0x0400,
  0x1000, 0x2000, 0x4000, 0x8000 and 0xFFFF, and the reset STEP with Q0
  0xFFFF at Q1 0x4000 and 0xFFFF, on three channels at both lengths). No
  run makes a wrong decision from segment 4 on, on the fading channel
  either.
- The extra testbench's run track_q1 at 6.667 and 7.519 ns, and make
  check-track-rtl at K = 164 and 192 (a second top sets FB_TAPS): no
  wrong decision in any of the four runs, 18 to 23 s each. With K1 held
  to L in the RTL (fault tracker_drift_gain_unheld_rtl) it fails all
  four (43 wrong decisions at K = 164, 11 in segment 10).
- The tracker and drift cases' checks ask K1 to pass under its limit in
  one pass and to be held to it in another. At the drift case's old
  settings (Q1 0x0400, RMEAS 0x0020) K1 was held in every pass. The case
  takes Q1 0x0400 and RMEAS 0x0400 (commit 17e56eb), where K1 of the FFE
  passes at 6,050 under its limit of 6,150 with Sd 2,773 and is held to
  5,354 and 5,079. Q1 0x0200 and RMEAS 0x0200 (commit 75e876d) also met
  the check, but left mutant 19 alive (section 5).
- The sign-off command appends +period_ns=6.667 after a run's own
  arguments, so the extra bench's runs at 7.519 ns name their period.

4 Cell area
===========

Layout run 56, the first of the new RTL (commit 5f4087f), met timing and
power in a quick sign-off run (setup +0.264 ns, hold +0.057 ns, power
68.15 mW) but came out at 743,325 um2 of cells, against the goal of
735,000 and release 1.7's 732,081 (run 55, rebuilt here to the same
figure). Synthesis gave 1,174 um2 more than release 1.7's; the rest came
from the repairs. By stage, run 55's placement repair added 1,950 um2
and gave up at -2.52 ns, run 56's added 9,297 um2 and reached -0.69 ns,
and at global route run 55's repair took 1,244 um2 off where run 56's
added 4,099. At the end run 56 held 65,745 um2 of repair cells named
rebuffer (7,879 cells) against 60,469 (7,603).

The repair settings were tried on the same netlist, each a full layout
run from placement, and none met the goal:

.. list-table:: Layout runs on release 1.8's netlist (ECO's own extraction)
   :header-rows: 1

   * - Run
     - Change
     - ECO setup (ns)
     - ECO hold (ns)
     - Cell area (um2)
   * - 56
     - none
     - +0.199
     - +0.061
     - 743,325
   * - 56a
     - placement repair on failing cells alone
     - +0.099
     - +0.060
     - 737,087
   * - 56b
     - repairs give slack beyond their target for area, every stage
     - +0.225
     - +0.064
     - 754,643
   * - 56c
     - as 56b, but not in the ECO
     - +0.213
     - +0.064
     - 741,471
   * - 56d
     - placement repair prices 1% of period at 0.5% of area
     - +0.243
     - +0.060
     - 741,556
   * - 56e
     - as 56b, in placement repair alone
     - +0.210
     - +0.062
     - 749,177
   * - 56f
     - gain limit behind one decoder (RTL, 1,050 um2 less at synthesis)
     - +0.113
     - +0.061
     - 748,003
   * - 57
     - tie cells of macro pins shared
     - +0.259
     - +0.061
     - 726,707

Spending slack moved the area into the ECO: run 56b reached global route
at 730,597 um2 but with -0.198 ns of setup on the routed layout, and the
ECO then changed 4,376 cells. The ECO's area recovery in run 56 gave
nothing back, because its setup repair ends under the sizing margin of
0.42 ns.

The stock tie repair gives every load its own tie cell, and the repairs
merge ties only where loads stand close, which leaves each tied macro pin
(byte masks, delay and BIST inputs) with a tie cell of its own.
flow/tie_share.tcl (commit 239e0ac) lets up to eight neighbouring pins
of one macro share one, within the kit's fanout limit, and takes out
1,100 tie cells after the scan swap. Run 57 then ended at 726,707 um2,
and the ECO's area recovery resized 2,119 cells (-0.4%), the first time
since run 53.

5 Sign-off
==========

The first recorded run, make signoff SIGNOFF_FLAGS=--record on a clean
checkout of 5fe01f8 with an empty build folder, built layout run 57 from
synthesis and failed one check:

.. code-block:: none

   FAIL  faults       23 of 24 items passed, 934 s
           fail tracker_fixed_noise: the command exited with 0 and did not print 'Tracking: FAIL'
   SIGNOFF FAIL mirabelle_dfe (not signed off): 29 passed; failed: faults; not applicable: frozen, rebuilt, levels, record

With K1 held and the FBE at 1/16, the tracker with release 1.4's fixed
measurement noise passes all 110 runs of make check-tracking and all 264
of the sweep (model). The tracker case's gain check still sees it: K0
stays at its limit in every pass, so K1 is held to zero throughout, and
model/make_cases.py stops. make check-vectors (commit fe39231) runs the
generator and compares its files with tests/cases, and the fault now
uses it. No stream of the project now shows what the MSE-dependent noise
gains.

The second recorded run, on fe39231 in the same build folder (no layout
stage redone), gave SIGNOFF PASS, 30 checks passed, 24 of 24 faults,
drc with every rule set in 2,297 s, and all 18 steps passed in 3,043 s.
It left mutant 19 alive (bit 7 of the K1 divider's doubled remainder
inverted in its compare), which the drift case had caught in release
1.7: at the drift case's settings of commit 75e876d the mutant moved K1
by 2 to 3 LSB and no output entry. At Q1 0x0400 and RMEAS 0x0400 (commit
17e56eb) the mutant, planted in the RTL, fails the extra bench's run
drift at output entry 2500 (soft 225 for 226), and the clean RTL passes.

.. code-block:: none

   PASS  mutants      2 of 2 items passed, 1618 s
           survivor 19 (all): rtl/kalman.sv:467: u_core.u_kalman.twice1[7] inverted in 'twice1 >= 18'(divisor)'
   PASS  drc          3 of 3 items passed, 2297 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       24 of 24 items passed, 716 s
   SIGNOFF PASS mirabelle_dfe: 30 passed; not applicable: frozen, rebuilt, levels, record
   PASS  hold buffers                          161 (at most 350)
   PASS  hold buffers on macro inputs           35 (at most 60)
   Tracking: PASS, 264 runs

.. list-table:: Release 1.7 and release 1.8 (recorded runs)
   :header-rows: 1

   * - Figure
     - Run 55
     - Run 57
   * - Setup, func slow (ns)
     - +0.265
     - +0.340
   * - Hold, fast (ns)
     - +0.055
     - +0.058
   * - Power (mW)
     - 67.12
     - 67.04
   * - Cell area (um2)
     - 732,081
     - 726,707
   * - Synthesized cells
     - 32,058
     - 32,175
   * - Hold buffers (on macro inputs)
     - 184 (46)
     - 161 (35)
   * - Drop, VDD and VSS (%)
     - 0.871, 0.669
     - 0.935, 0.665
   * - core_clk insertion, slow (ns)
     - 2.211 to 3.224
     - 2.370 to 2.952
   * - Placed global route overflow
     - none
     - 1 (Metal4)

Not checked: the sweep runs one seed a stream, and on 13 short streams
STEP 0x0510 with Q0 0xFFFF at K = 192 still gave one wrong decision on
one of them (model, no test runs it). The RTL at K = 192 runs in the
simulator alone (make check-track-rtl), not in the sign-off benches.

The release run, make signoff SIGNOFF_FLAGS=--release on a clean
checkout of f020c16 with an empty build folder, rebuilt run 57 from
synthesis to the same final DEF (3d5990ef0a59) and gave SIGNOFF PASS, 31
passed with the record check 19 of 19, and all 18 steps passed in
3,184 s with doc/generated equal to the committed tables. make ci on
f020c16 caught 29 of 30 mutants with the extra bench, mutant 19 among
them.
