.. ----------------------------------------------------------------------
.. r15_defects.rst    Release 1.5: five defects of release 1.4 mended
.. ----------------------------------------------------------------------

=================================================
Release 1.5: five defects of release 1.4 mended
=================================================

Release 1.5 mends five defects of release 1.4 (c3c4a3f) in a new mask
set: the training symbols, the coefficient tracking, the BIST_STATUS
decode with test_mode low, the timing of the BIST status register and
the scan-mode decode. Each mend has a test that fails on release 1.4 and
passes on release 1.5. Layout run 50 carried the first tracker mend, which
a review of the plan broke (design review, section 6), and run 51 carries
the final one and is the recorded run's layout. Sign-off figures are
setup at the slow corner and hold at the fast one.

1 Training symbols
==================

Release 1.4's G9 was preloaded with 010000000 read s8 first, with the
reciprocal taps (s0 = s8 ^ s6 ^ s5 ^ s3 ^ s2 ^ s0), and G6 with 100111
(s5 ^ s0). They gave 010000000 011100000 001001... and 100111 000101
111001..., where A/53 Part 2 prints 0000000 1 0111111111 0010101... and
111001 001011 011101..., and the VSB mode bits read
0000 1111 0101 1010 0101 1010 where A/53 gives 0000 1010 0101 1111 0101
1010. The model and the stream generator followed the specification, so
the vectors agreed with the RTL and the fault never showed. The slicer
now starts G9 from 000000010 and G6 from 111001, oldest bit first, with
the standard's recurrences (specification 2.4, commit 14e7f75).

The extra bench's run training builds a clean stream with two
field-sync segments as A/53 sends them, the second with its middle PN63
inverted, and checks every decision and STATUS.PN63_POL. On release 1.4:

.. code-block:: none

   BENCH FAIL entry 5 of segment 0 (PN511 bit 1) carries code 6, expected 1
   segment 0: 364 wrong decisions (PN511 252, each PN63 36, VSB mode 4)

On release 1.5 it passes with no wrong decision, PN63_POL 1 after
segment 0 and 0 after segment 2.

2 Coefficient tracking
======================

At its reset settings release 1.4's tracker lost the decisions of a
clean stream from segment 2 on, and at RMEAS 0x8000 the fading channel
drifted off after 30 to 40 segments. The model showed three causes: P00
started at 4096, so K0 was 0.94 on the first passes and the FBE totals
(about 1.2 times a tap's own correction, with the noise of 60 products)
were applied nearly whole; the drift state integrated measurement noise
in directions that a segment's totals do not observe; and the first pass
took the start-up of the sample line.

The first mend (commit dffbee8, layout run 50) halved the drift rate each
segment and started the covariance at zero. It met the release's
criteria on the streams of specification 9.5, but the review found that
it only held there: at the reset STEP the FBE totals carry every other
tap's residual echo, which a fixed RMEAS cannot follow, so Q1 0x0010 gave
7,673 wrong decisions on a clean stream and a pre-echo of 0.1 three
symbols early gave 17 where the reset coefficients make none; with Q1 = 1
the drift's gain rounded to zero.

The second mend (commit 52e948e) takes the measurement noise of each
filter from the segment's MSE, N = MSE * 2^(24 - 2 STEP_FF) for the FFE
and 3 MSE * 2^(11 - 2 STEP_FB) for the FBE, adds RMEAS to it and keeps
the halving drift, with P00 starting at 1024. The register reset values
stay, because the sign-off bench reads them back. The first mend's
exclusion of the first 64 errors after the FIFO opens was dropped: the
sign-off bench's levels run computes the MSE of segment 0 from its first
symbol, and with the noise from the MSE the first pass takes a small gain
anyway.

make check-tracking runs the model on seven 68-segment streams at
K = 164 and 192 and compares every decision from segment 4 on with the
symbol sent and with the reset coefficients on the same stream. Its
summary lines, on release 1.4's model and on release 1.5's:

.. code-block:: none

   release 1.4:
   track_clean  seed  1  K 164  wrong from segment 4: max 752, total 35949  lock from boundary -  reset coefficients: max 0, total 0
   track_fading seed 11  K 164  wrong from segment 4: max 749, total 44180  lock from boundary -  reset coefficients: max 3, total 10
   Tracking: FAIL, 32 of 32 runs

   release 1.5:
   track_echo   seed  1  K 164  wrong from segment 4: max   0, total     0  lock from boundary 12  MSE last    87
   track_pre    seed  1  K 192  wrong from segment 4: max   0, total     0  lock from boundary 18  MSE last    95
   track_drift  seed  2  K 192  wrong from segment 4: max   0, total     0  lock from boundary 11  MSE last   324
   track_fading seed 11  K 164  wrong from segment 4: max   0, total     0  lock from boundary 3  MSE last   678  reset coefficients: max 3, total 10
   track_fading_slow seed 11  K 192  wrong from segment 4: max   1, total     1  lock from boundary 6  reset coefficients: max 3, total 10
   Tracking: PASS, 32 runs

The review's cases were run again on release 1.5's model over 130
segments at both lengths and two seeds (84 runs: the tracker case's
former settings, Q1 0x0008 to 0x0040, Q0 0x0040, RMEAS 0x0010 and 0x0060,
STEP 0x040C, pre-echoes of 0.1 and 0.12, steps of a pre-echo and of two
post-echoes). None made a wrong decision, apart from the fading channel
at RMEAS 0x8000 (1 and 3 against the reset coefficients' 36); the lock
fell where the channel stepped and in the tracker case's settings, whose
MSE settles near 1,000. Those scripts are not part of the project.

The extra bench streams three of the long streams through the RTL
(track_clean, track_echo, track_fading, each about 6 s). On release 1.4
they fail at segment 4 with 436, 432 and 591 wrong decisions and no lock.
On release 1.5 (commit 52e948e, the coverage check's runs of sign-off run
ci15) they pass with none, lock set in segment 2, 12 and 3 and held:

.. code-block:: none

   track_clean:  lock set at 271257.4 ns, output entry 2494 (segment 2), 0 falls after it
   track_echo:   lock set at 1044349.4 ns, output entry 10814 (segment 12), 0 falls after it
   track_fading: lock set at 348567.9 ns, output entry 3326 (segment 3), 0 falls after it The sign-off bench compares the RTL with the model on the five
cases, regenerated from the mended model; the tracker case now sets
Q1 0x0400 so that K1 still reaches 14,050, and the workload sets
LOCK_THR 0x1F00 so that lock is set at its last boundary.

3 BIST_STATUS with test_mode low
================================

rtl/jtag_tap.sv decoded BIST_STATUS in the case item of the private
codes, so with test_mode low it shifted as BYPASS. It is now decoded on
its own. The extra bench's run bist_status shifts 140 bits with TDI = 1
after IR 1010 with test_mode low. On release 1.4:

.. code-block:: none

   BENCH FAIL 140-bit scan read ffffffffffffffffffffffffffffffffffe, first one at bit 1, expected ff000000000000000000000000000000000

On release 1.5 it reads 132 zeros and then the ones, reads DONE alone
after a BIST run with test_mode lowered, and finds SCAN_MODE and BIST_RUN
acting as BYPASS with test_mode low.

4 Timing of the BIST status register
====================================

With the decode of BIST_STATUS constant in every mode, no mode timed the
shift arcs of data_shift[131:32], tdi into data_shift[131] or the 132
capture arcs from u_mbist. With the decode mended, func, which holds no
instruction, times them at both corners, and the hold repair behind the
tree sees them. make tap-paths tabulates the checks of those ends in a
sign-off run (runs/r15_tap_paths.rst for the recorded run: in func at
both corners the tdi arc, capture setup at all 100 ends and shift hold at
the 25 and 26 ends whose worst hold path is a shift arc; in the other
modes, which hold an instruction, none) and reports five chosen paths in
func and bist, with the recorded run's parasitics:

.. code-block:: none

   func fast  data_shift[101] to data_shift[100]   setup 96.7167  hold 0.1568
   func fast  tdi to data_shift[131]               setup 36.7300  hold 9.8408
   func fast  u_mbist.done to data_shift[100]      max delay, slack 6.1251
   func slow  data_shift[101] to data_shift[100]   setup 96.2908  hold 0.4553
   func slow  u_mbist.done to data_shift[100]      max delay, slack 5.3289
   bist slow and fast                              No paths found (five times)

5 Scan-mode decode
==================

ir_scan_mode was (ir == 1000) of four flip-flops that load on one falling
tck edge, so loading BIST_STATUS (1010) after BIST_RUN (1001) could pass
1000 for the skew between ir[0] and ir[1], into the scan enable, the
clock gates' test enables and both reset bypasses. It is now a flip-flop
that loads (ir_shift == SCAN_MODE) on the falling edge in Update-IR and
clears in Test-Logic-Reset and on trst_n. tap.sdc holds it by case
analysis with the instruction, and the static crossing's reason says what
now holds. An RTL simulation cannot show the pulse, so the cover is make
check-scan-mode, a Yosys script that requires ir_scan_mode to be driven
by one flip-flop and the cone of scan_mode to hold no other TAP net. On
release 1.4:

.. code-block:: none

   Scan mode: FAIL ir_scan_mode of jtag_tap has 1 driver cells and 0 flip-flops among them, expected one flip-flop alone
   Scan mode: FAIL the logic cone of scan_mode in dfe_core holds the TAP nets u_jtag_tap.ir, expected none but ir_scan_mode and test_mode

The faults scan_mode_decoded and tracker_fixed_noise of the sign-off
configuration plant release 1.4's decode and tracker noise, and make
check-scan-mode and make check-tracking must fail on them.

6 Layout runs
=============

The table below gives the quick sign-off runs of layouts 50 and 51 and
the recorded run, beside release 1.4's recorded run 49.

.. list-table:: Layout runs of release 1.5
   :header-rows: 1
   :widths: 22 14 14 14 14 22

   * - Figure
     - Run 49 (1.4, recorded)
     - Run 50 (q50)
     - Run 51 (q51)
     - Run 51 (recorded)
     - Goal
   * - Setup, func slow (ns)
     - +0.182
     - +0.277
     - +0.308
     - +0.308
     - at least 0
   * - Hold, fast (ns)
     - +0.061
     - +0.057
     - +0.063
     - +0.063
     - at least +0.047
   * - Scan capture setup, slow (ns)
     - +1.004
     - +1.221
     - +0.636
     - +0.636
     - at least 0
   * - Power (mW)
     - 67.65
     - 67.81
     - 67.67
     - 67.67
     - at most 75.5
   * - Cell area (um2)
     - 728,140
     - 724,138
     - 732,259
     - 732,259
     - at most 735,000
   * - Static drop, VDD (%)
     - 0.902
     - 0.911
     - 0.870
     - 0.870
     - below 1.22
   * - Hold buffers (macro inputs)
     - 193 (31)
     - -
     - -
     - 176 (40)
     - at most 350 (60)
   * - Synthesized cells
     - 31,166
     - -
     - -
     - 32,112
     - about 31,000

Run 51 was laid out with six threads for its quick run and with eight in
the recorded run; both reached the same design area (1,598,529 um2 with
the macros) and the same sign-off figures above. The recorded run
(make signoff SIGNOFF_FLAGS=--record on a clean checkout of 721c4d0)
gave:

.. code-block:: none

   PASS  crossings    19 of 19 items passed, 258 s
   PASS  drc          3 of 3 items passed, 2096 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       18 of 18 items passed, 272 s
   figures: ... synth_cells=32112 ... cell_area_um2=7.3226e+05 ... power_mw=67.666 period_ns=6.667 setup_slack_ns=0.30766 hold_slack_ns=0.06317 ...
   SIGNOFF PASS mirabelle_dfe: 30 passed; not applicable: frozen, rebuilt, levels, record

A first recorded run on a2cfafc failed the crossings check: with
BIST_STATUS decoded in func, 143 paths from u_mbist's status chain into
the TAP's data register had no [[crossing]] entry, and done's
synchroniser entry took the paths from done and failed on them. A
qualified entry for the held status, ahead of the synchroniser (commit
721c4d0), passed 19 of 19 items on that run's layout, and the run was
stopped and made again on 721c4d0.

On run 51 the ECO's power recovery, which on release 1.4's layouts was
taken back under its 0.42 ns margin, kept 2,184 resized cells (2,003 down,
0.5% of the cell area) with setup at +0.267 ns in the layout tool's own
timing (flow/eco.tcl, "ECO after: setup 0.267 ns, hold 0.061 ns").

Run 51's cells grew by 8,121 um2 over run 50: the noise of the two
filters is formed by two saturating shifters of the 16-bit MSE, which
gatesyn builds as barrel shifters (9,094 um2 more at synthesis). The
area goal of 735,000 um2 is met with little room.

The release run, make signoff SIGNOFF_FLAGS=--release on a clean
checkout of faae78f with an empty build folder, rebuilt run 51 in 394 s to
a final DEF byte-equal to the recorded run's (bee4fe9daf56) and gave
SIGNOFF PASS, 31 passed with the record check 19 of 19, in 1,418 s (drc
with the main and density rules 1,129 s); all 15 steps passed in 1,790 s
and doc/generated came out equal to the committed tables.

7 Not done or not checked
=========================

- Finding V3 of the review stays open: the PN63 polarity flag is a
  prediction, so a first field-sync segment whose second PN63 is
  inverted trains 63 symbols on the wrong codes. No stream of the
  project sends one.
- The drift state stays at zero at the reset Q1 (the gain rounds to
  zero below Q1 = 2); make check-tracking wakes it only on track_drift.
- At the tracker case's former settings (Q1 0x0040, RMEAS 0x0020) the
  MSE of the clean stream creeps from about 100 to 4,489 over 400
  segments with no wrong decision (model, outside the project's
  scripts); at Q1 0x0010 it stays below 300.
- The extra bench's runs count for the coverage and mutant checks but not
  for a release's bench check, so a release run does not repeat them.
- IDCODE moved to version 5 (0x5DFE0001) for the new mask set, so that
  the tester tells releases 1.4 and 1.5 apart.
