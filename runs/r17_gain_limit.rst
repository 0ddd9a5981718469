.. ----------------------------------------------------------------------
.. r17_gain_limit.rst    Release 1.7: the FBE's gain limit
.. ----------------------------------------------------------------------

===================================
Release 1.7: the FBE's gain limit
===================================

Release 1.6 (65c252f, layout run 53) mended the tracker with its drift
state awake, apart from one setting: at the reset STEP, Q1 0x0400 on a
static post-echo of 0.1 three symbols late (noise 1.0) made 153 (K = 164)
and 138 (K = 192) of 496,000 decisions wrong over 600 segments, at most 4
in a segment, where the reset coefficients make none. make
check-tracking carried the two runs as listed misses. Release 1.7 is a
new mask set that mends it. Sign-off figures are setup at the slow corner
and hold at the fast one.

1 Cause
=======

On release 1.6's model the MSE of that stream settled near 4.4 Q1, about
4,400, with K0 near 0.46 on the FFE and 0.26 on the FBE. The innovations
matched their predicted variance (the mean of nu^2 over Sd was 0.68 to
1.09 per group of taps over segments 50 to 200 at K = 164), so the filter
was consistent with its own noise model. What it did not see is that the noise of its updates returns.
Every tap's update noise enters the error, the error sets the measurement
noise of every total through N, and the gain P00m / (P00m + R) then stays
where it is while P and R grow together with Q1.

With gain K on every tap of a filter, a tap carries a noise of variance
K / (2 - K) R. Each tap adds G^2 / n of that, in units of the error
power E, where G is the gain of its shifted total and n its products, so
E settles at E0 / (1 - Gamma_FF K_FF / (2 - K_FF) - Gamma_FB K_FB /
(2 - K_FB)). Gamma is 64 x 0.8^2 / 156 = 0.26 for the FFE and
9,984 x (21 / 1,024)^2 = 4.2 for the FBE, for any feedback length,
because an FBE tap's gain grows with its products. The FBE alone leaves
E unbounded from a gain of 0.38 on. The coefficient noise per tap on
release 1.6's model shows the FBE's share: at K = 192 over 300 segments
the 145 FBE taps that cancel no echo (b(48) to b(192)) carried 66 LSB rms
each, which alone accounts for about 2,600 of the mean MSE of 4,300.

Two other readings were tried on the model and dropped. The FFE tap
f(16 + k) and the FBE tap b(k) multiply the same symbol, so their totals
measure one error; giving each half of it (a shift of ref + 1 for the 47
pairs) took the wrong decisions at K = 164 to none but left 4 at
K = 192 with the MSE near 2,600. The pair's unobservable difference
walks slowly as well, but its share of the error is small.

2 Mend
======

The FBE's gain limit is held at 1/8 or below at any STEP_FB
(specification 2.7, commit 65a079c):

.. code-block:: none

   L = 32767 >> max(STEP - ref, m),   m = 0 (FFE), 3 (FBE)

At 1/8 the FBE's share of the sum is 0.28, and with the FFE's at most
0.26 the error power of the coefficient state stays below 2.2 E0. The
limit also acts at the reset settings: on the clean and echo streams of
specification 9.5 (K = 164) K0 of the FBE is at 1/8 in 47 to 67 of 68
passes, where release 1.6 reached 0.16 to 0.20 from pass 10 on, and on
the fading channel, whose MSE keeps R large, in none. The
FFE keeps a gain limit of one, so the step case still settles within its
figure (f(21) within 10% of its final value from segment 7 on). A cap
of 1/8 on both filters gave a lower MSE on the static echo (about 97)
but failed the step case's settling (29% off in segment 7), and was not
used. In the RTL the limit takes the lane (gain_limit in rtl/kalman.sv);
the pass keeps its 8,236 cycles and the slot its 12.

3 Tests
=======

make check-tracking, 84 runs, on release 1.6's model with the listed
misses taken off and on release 1.7's:

.. code-block:: none

   release 1.6:
   FAIL drift_echo_050C_0400_0100 seed 1 K 164: 153 wrong decisions from segment 4 on, more than the reset coefficients' 0
   FAIL drift_echo_050C_0400_0100 seed 1 K 192: 138 wrong decisions from segment 4 on, more than the reset coefficients' 0
   Tracking: FAIL, 2 of 84 runs

   release 1.7:
   drift_echo_050C_0400_0100 seed  1  K 164  600 segments  wrong from segment 4: max   0, total     0  MSE last   312
   drift_echo_050C_0400_0100 seed  1  K 192  600 segments  wrong from segment 4: max   0, total     0  MSE last   293
   drift_fading_050C_0400_0100 seed  1  K 164  600 segments  wrong from segment 4: max   0, total     0  MSE last  1043  reset coefficients: max 9, total 328
   Tracking: PASS, 84 runs

On release 1.6 the fading channel at the reset STEP and Q1 0x0400 made
303 and 298 wrong decisions (reset coefficients 328); release 1.7 makes
none. The listed-miss list of the check goes with its last entries.

The drift case (tests/cases/drift, the reset STEP with Q1 0x0400 on a
clean channel) now reaches the FBE's limit: K1 of the FBE is 4,095 in
passes 1 to 3 and K1 of the FFE reaches 12,893. Its vectors are the only
ones that change. The extra testbench's run drift fails on release 1.6's
RTL with them ("early tap: pass 0 tap 68 DBG_COEF fff3, expected fff5",
signoff --only design,bench,coverage on a copy of 65a079c with release
1.6's RTL) and passes on release 1.7's. The fault
tracker_fbe_gain_unlimited (the model without the limit) joins the
sign-off configuration, and make check-tracking must fail on it. A fault
of the RTL's limit was tried as well, but the sign-off command reports
the extra bench's failing run under coverage as an error run and not as
an item that went from pass to fail ("no item of coverage went from pass
to fail"), and the sign-off bench runs no case in which the FBE's gain
reaches 1/8, so the fault is not in the configuration; the run above
stands for it. IDCODE reads 0x7DFE0001 (version 7).

4 Hold cells after global route
===============================

Layout run 54 (commit bb652b7) met timing, area and power, but its
recorded run failed make check-recovery:

.. code-block:: none

   FAIL  hold buffers                          357 (at most 350)
   PASS  hold buffers on macro inputs           46 (at most 60)

Run 53 had 271. By stage, run 54 inserted 83 behind the clock tree, 210
in the repair after global route and 14 in the ECO (run 53: 55, 176 and
none). The repair after global route found 15 ends under its margin of
0.1 ns, the worst at -0.075 ns on a scan data input, but went on through
the other modes. In the final netlist the 357 buffers drive about 210
ends, 138 of them through one buffer: 184 buffers on scan data, 114 on
flip-flop data (among them the first stages of the FIFO pointer
synchronizers, which scan_shift times), 46 on macro inputs and 13
elsewhere. The stages behind the tree and the
ECO give hold cells to failing ends alone; the flow scripts' own repair
after global route took no such option. flow/pre_groute.tcl now passes
it (commit 00d780e), and run 55 inserted 83, 14 and 37, 184 in all.
Lowering that stage's margin to the ECO's 0.06 ns instead gave 225 and
was not kept.

.. list-table:: Layout runs of release 1.7
   :header-rows: 1
   :widths: 24 14 14 14 14 20

   * - Figure
     - Run 53 (1.6, recorded)
     - Run 54 (recorded)
     - Run 55 (q54c)
     - Run 55 (recorded)
     - Goal
   * - Setup, func slow (ns)
     - +0.348
     - +0.270
     - +0.265
     - +0.265
     - at least 0
   * - Hold, fast (ns)
     - +0.060
     - +0.060
     - +0.055
     - +0.055
     - at least +0.047
   * - Power (mW)
     - 66.58
     - 67.13
     - 67.12
     - 67.12
     - at most 75.5
   * - Cell area (um2)
     - 724,838
     - 733,856
     - 732,081
     - 732,081
     - at most 735,000
   * - Hold buffers
     - 271
     - 357
     - 184
     - 184
     - at most 350
   * - Drop, VDD (%)
     - 0.942
     - 0.872
     - 0.871
     - 0.871
     - below 1.22

Runs 54 and 55 came out 9,000 and 7,200 um2 of cells above run 53
because the ECO's area recovery resized no cell in either (every step
was taken back, RSZ-9933), where run 53's resized 1,787. It was not
traced. Run 55's tree also reaches the register file's TAP_EN
flip-flops last, at up to 3.224 ns at the slow corner against a mean of
2.430 ns (skew 1.012 ns; run 53: 0.379 ns); runs 54 and 55 share the
tree, and setup and hold are met everywhere.

5 Sign-off
==========

The recorded run, make signoff SIGNOFF_FLAGS=--record on a clean
checkout of c37174b with an empty build folder, built layout run 55
(final DEF SHA-256 e8b4ed4468c6) and gave SIGNOFF PASS, 30 checks
passed and 4 N/A, 21 of 21 faults caught, drc with every rule set in
2,036 s, and all 15 steps passed in 2,734 s. The release run on 86be527
rebuilt the same DEF and gave SIGNOFF PASS, 31 passed with the record
check 19 of 19, all 15 steps in 1,926 s and the generated tables equal
to the committed ones.

Lines from the recorded run (sign-off log, the route stage's log, the
ECO's log and make check-recovery):

.. code-block:: none

   PASS  slack        78 of 78 items passed, 394 s
   PASS  drc          3 of 3 items passed, 2036 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       21 of 21 items passed, 673 s
   SIGNOFF PASS mirabelle_dfe: 30 passed; not applicable: frozen, rebuilt, levels, record
   [INFO RSZ-0032] Inserted 14 hold buffers.
   ECO before: setup -0.037 ns, hold 0.000 ns, 0 nets over a capacitance or slew limit
   ECO after: setup 0.232 ns, hold 0.060 ns, 0 nets over a capacitance or slew limit
   PASS  hold buffers                          184 (at most 350)
   PASS  hold buffers on macro inputs           46 (at most 60)

