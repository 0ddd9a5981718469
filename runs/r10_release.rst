.. ----------------------------------------------------------------------
.. r10_release.rst    Layout run 29, its sign-off and release runs
.. ----------------------------------------------------------------------

==========================================================
Layout run 29: tdo at 5 pF, die at the origin, release run
==========================================================

Run 29 takes the chip from synthesis to GDS on a clean checkout with an
empty build folder, after four changes: tdo is loaded with 5 pF of board
load, as the limits now give it; the die's lower left corner is at the
origin, with the core corner on the row grid at (360.00, 362.88) um;
the hand-off Liberty views carry the board load of each pad's tables as
the outputs' capacitance limit; and the project's macro models are
compared with the kit's (make sram-compare). Two first builds of the
same changes, 29a and 29b, failed the sign-off checks that a quick run
of the slack and electrical groups makes, and each failure was mended at
its cause before run 29.

1 Hold and capacitance at the ECO (run 29a)
===========================================

Run 29a (dd6944d) passed the ECO stage with nothing to repair, but the
sign-off run found 12 hold misses into macro inputs at the fast corner
and one macro output over its capacitance limit:

.. code-block:: none

   fail hold/func/fast_1p32V_m40C: -0.02224 ns (at least 0),
        u_core.u_coef_ctrl.bank_wdata[9]$_DFF_P_/Q to
        u_core.u_ffbank1.g_macro.u_macro/A_DIN[9]; 12 of 13264 endpoints miss
   fail capacitance/func/slow_1p08V_125C: 1 pins over;
        worst u_core.u_ffbank0.g_macro.u_macro/A_DOUT[59] 66.91 fF (at most 64)

The ECO's own timing had the same hold path at +0.029 ns. Its report
and the sign-off report differ in three places, each traced on the
routed database of run 29a:

- The ECO's extraction puts the pad cell's own pad metal and the bond
  pad on every port net, 1.52 pF on core_clk, where the sign-off run
  leaves the 44 port nets out of its parasitics. The clock's delay from
  its port grew from 0.047 to 0.385 ns at the fast corner, and the
  common clock path with it, so the clock reconvergence credit was
  72.5 ps instead of 35.7 ps.
- The database and the platform's RC settings carry via resistances of
  2 ohm a cut, where the technology LEF gives 20 (Via1 to Via4). With
  the LEF's values the clock arrivals at the macro and at the launching
  register moved to 0.719 and 0.899 ns, against 0.720 and 0.900 ns in
  the sign-off report.
- The kit has typical extraction rules alone. The sign-off run takes
  the slow and fast corners at 1.12 and 0.88 times their capacitance,
  which the ECO did not, so the DOUT net read 60 fF there.

The ECO now extracts with the kit's rules and the LEF's via resistances,
leaves the port nets out, and reads the parasitics at 1.12 and 0.88 for
the slow and fast scenes (71f5ce2). On run 29a it then read the hold
path at -0.021 ns against the sign-off run's -0.022 ns, and the DOUT pin
over its limit, and repaired both. The extraction option that the ECO
used before is the layout tool's own and has gone with it.

2 BIST start and slew (run 29b)
===============================

The model comparison (section 5) added a check to the macro models that
stops a run on any access in the cycle before or after a rise of
BIST_EN, which the macro's datasheet forbids. It failed the bench's tap
run: a BIST started during a pass read four coefficient banks and both
ports of two gradient macros in the cycle before the rise, because
requests registered before active rose still reached the macros, and the
gradient writes in flight were not blocked. mbist now holds one cycle
between active and the clear cycle, and those writes are dropped under
func_block (7071bb8). The BIST run takes 5,262 cycles.

Run 29b (71f5ce2) came to the ECO with a recovery path at -0.931 ns, the
reset from u_core_rst_sync through 25 buffers that the flow's earlier
repairs had strung; the ECO repaired it (+0.054 ns in its own timing).
The sign-off run then passed slack, but four pins on two nets were over
the slew limit:

.. code-block:: none

   fail slew/func/slow_1p08V_125C: 4 pins over;
        worst _30102_/A 2.771 ns (at most 2.507), _30092_/Y 2.758 ns

Both nets join cells 160 um apart, on either side of u_gff_pong, whose
Metal1 to Metal4 no wire crosses; the router took them 1.35 and 1.43 mm
round its west end. The ECO now buffers the driver of every net with a
pin over its capacitance or its slew limit (184a016), which on run 29
put a sg13g2_buf_4 on each of the two nets.

3 Run 29
========

Run 29 (184a016) ran from synthesis to the filled GDS in 326 s on a
clean checkout with an empty build folder, and the floorplan check
passed. The ECO stage read:

.. code-block:: none

   ECO before: setup -0.931 ns, hold 0.045 ns, 2 nets over a capacitance or slew limit
   ECO: buffer after the driver of net _03349_ (_30092_/Y)
   ECO: buffer after the driver of net _26049_ (_52790_/Y)
   ECO: 4 cells new or moved, 8 nets to route again
   ECO after: setup 0.054 ns, hold 0.045 ns, 0 nets over a capacitance or slew limit

The ECO's setup figure is about 0.1 ns below the sign-off run's
(+0.155 ns), so its 0.05 ns setup margin errs on the safe side.

The placed global route has an overflow of 170, and the router stage's
global route 305, against 0 and 6 on run 28, with 0 violations after
detailed routing in both (``r10_congestion.png``, magenta for overflow).
89 of the 170 lie in the strip between the core's east edge and the
ring beside the east end of u_gff_pong, and 81 in the gap between strip
FF0 and the FFE gradient pair. Of the spi_regs register file, about 100
cells were placed north and 100 south of u_gff_pong, and their read mux
crosses it at its east end. The die's move is not the cause: the same
RTL and constraints with the die at its old place gave 204. A 24 um lane
between the gradient pairs and the east edge, like the west lane beside
the strips (run 29c), cut the placed overflow to 37, but the router
stage's global route still had 150 and the ECO had to move 86 cells, so
it was not kept. The overflow stays listed as open.

4 Stage keys
============

The ECO stage's key changed between run 28 and its recorded sign-off
run with no committed input changed. Two ECO runs on run 28's routed
database wrote byte-identical databases, and the routed database that
the recorded run keyed on was byte-identical to the snapshot of run 28.
The clock tree and routing keys, which cover the constraints and every
setting that the ECO key holds apart from flow/eco.tcl and
flow/load.tcl, did not change. The key of run 28 was therefore made
over a working copy of one of those two scripts that was never
committed. The key kept only one hash of all its inputs, so which one
cannot be recovered.

Each key now lists its inputs with their SHA-256, and make names the
inputs whose content changed (1a4f948). Run 29 and the release run were
built on clean checkouts at two different paths from empty build
folders. Every stage key came out identical, apart from the final
stage's, whose listing named flow/fill.py, the one input changed between
them, and every database up to 6_final.def was byte-identical. The audit
also found inputs that the keys left out: flow/save.tcl and flow/load.tcl, which the
detailed placement and clock tree stages run, flow/fastroute.tcl and
the constraints at placement, the constraints at routing, the kit's
views and the versions of the synthesis and layout tools. Every stage
key holds them now. Layout runs are made on clean checkouts only.

5 Macro models against the kit's
================================

make sram-compare runs each of the four macro types beside the kit's
model, renamed at run time, on 4,000 cycles of random traffic through
both ports and the BIST pins: BIST_EN switches with an idle cycle on
each side, masks, write-through, reads of a word written the cycle
before, and same-word accesses on both ports of the two-port macro. Every
read agrees bit for bit where the kit's model defines it:

.. code-block:: none

   RM_IHPSG13_1P_64x64_c2_bm_bist   all reads  reads 2108  with undefined bits  128  mismatches 0
   RM_IHPSG13_1P_256x32_c2_bm_bist  all reads  reads 2124  with undefined bits  530  mismatches 0
   RM_IHPSG13_1P_256x48_c2_bm_bist  all reads  reads 2203  with undefined bits  564  mismatches 0
   RM_IHPSG13_2P_256x32_c2_bm_bist  all reads  reads 4282  with undefined bits 1030  mismatches 0
   SRAM COMPARE PASS: 4 macro types, 10717 reads compared, 0 mismatches

The kit's model leaves only never-written bits and the output before the
first read undefined; it returns the old word for a same-word read and
write on the two ports, which its datasheet leaves without a result. A
copy of the project's model whose port B ignores the mask fails with
2,045 mismatches. The project's models stop a bench run on a same-word
access with a write and on an access next to a rise of BIST_EN, except
while the chains shift: the gate-level scan run of run 29 first stopped
there, since the chains drive the macro pins at random.

6 Recorded run
==============

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of
877894b with the build folder of run 29; no layout stage ran again. It
took 7,222 s, of which the sign-off run 7,214 s and its drc check
7,205 s, and wrote runs/signoff.csv and doc/generated. Its verdict, with
a few of its lines:

.. code-block:: none

   PASS  slack        78 of 78 items passed, 467 s
   PASS  electrical   37 of 37 items passed, 456 s
   PASS  gatesim      24 of 24 items passed, 945 s
   PASS  lvs          28 of 28 items passed, 1219 s
   FAIL  drc          3 of 5 items passed, 7205 s
           fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler
                coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00'
                at (800.00, 800.00) in mirabelle_dfe
           fail rule/M3Fil.h: 1 of '5.18. M3Fil.h: ...' at (800.00, 800.00)
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL mirabelle_dfe (not signed off): 27 passed; failed: drc;
           not applicable: lock, frozen, rebuilt, levels, faults, record

The checkout had no specification folder beside it, so the lock check
had nothing to compare; CI compares it.

The steps beside it all passed: the scan report and the shift
simulation through all eight chains (680 to 681 flops, 6 lockup
latches), the netlist tests (xcheck, idcode, bist, bist-stuck,
bist-stuck-b), the hand-off views with each mode's SDC re-timed equal,
the drop per mode, the strict antenna deck (31 rules, 0 markers), the
keep-out and signal-layer checks, and the tables of doc/generated.

7 Run 28 against run 29
=======================

The table compares the recorded sign-off runs of layout runs 28 and 29.
Setup and hold are the worst slack of each mode at each corner; func
and bist share their figures, as do the two scan modes for hold.

.. list-table:: Run 28 (b5141c4) against run 29 (877894b)
   :header-rows: 1

   * - Figure
     - Run 28
     - Run 29
   * - Setup, func and bist: slow, typical, fast (ns)
     - +0.393, +2.990, +3.529
     - +0.155, +2.948, +3.501
   * - Setup, scan_shift: slow, typical, fast (ns)
     - +5.825, +6.440, +6.827
     - +5.402, +6.247, +6.737
   * - Setup, scan_capture: slow, typical, fast (ns)
     - +1.986, +4.232, +5.494
     - +2.807, +4.677, +5.747
   * - Hold, every mode: slow, typical, fast (ns)
     - +0.094, +0.073, +0.035
     - +0.140, +0.093, +0.047
   * - Hold buffers in the final netlist
     - 237
     - 173, and 2 load buffers of the ECO
   * - Overflow, placed and at the router stage
     - 0 and 6
     - 170 and 305
   * - Detailed route violations
     - 0
     - 0
   * - DRC, main, density and extra rules
     - clean (863 rules)
     - M2Fil.h and M3Fil.h in one window, the rest clean (863 rules);
       refilled GDS: clean (section 8)
   * - Static drop at the workload power, VDD and VSS
     - 0.89% (10.6 mV), 0.77% (9.3 mV) at 80.2 mW
     - 0.95% (11.4 mV), 0.76% (9.1 mV) at 80.8 mW
   * - Chains, lockup latches
     - 8 of 680 to 681, 3
     - 8 of 680 to 681, 6
   * - Stitching, global route and placement estimate
     - 1.93%, 5.02%
     - 2.02%, 4.87%
   * - Standard cells (sign-off count)
     - 32,450
     - 32,437

The func setup slack fell by 0.24 ns; its worst path in run 29 is an
FFE lane's adder (sample[1] to group_sum[0][26] of bank 0, lane 0). Hold
rose by 12 ps at the fast corner, with 64 fewer hold buffers.


8 Density fill
==============

The failing window, (400, 400) to (1200, 1200) um, holds 130,637 um2
of the keep-out corner, 20.4% of it, which takes no fill. The die's
move to the origin with the core corner kept in place put 2.88 um more
of the corner into the window than on run 28. A count of the drawn area
of the recorded run's GDS found 77,900 um2 of that window free of Metal2
but unfilled, 28,900 um2 of it in pieces at least 1 um wide that lay off
the fill lattice. Setting the large squares of Metal2 and Metal3 at the
kit's least filler space (0.42 um) raised the global density by one
point but that window's Metal2 by 26 um2. A second pass of the three
smallest boxes of Metal2 and Metal3 on a lattice shifted by half a pitch
then filled the window to 25.6% (Metal2) and 25.8% (Metal3) by the same
count (93645aa). The kit's density deck (run_drc.py --density_only)
passed on the refilled GDS of run 29, and its filler table (Metal1 to
Metal5, rules a2 and c) passed too. The sign-off command's drc check
alone, with the main, extra and density rules, then passed on the same
GDS (``signoff run --only drc``, 6,525 s):

.. code-block:: none

   PASS  drc          3 of 3 items passed, 6525 s
           note: not counted: 822 markers inside black boxes, where a bond
                 pad meets its I/O cell (Pad.fR_M2, ... Pad.fR_TM2)

9 Release run
=============

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean checkout of the
release commit bac8608, with the specification folder beside it and an
empty build folder. It rebuilt every stage from synthesis (the same ECO
lines as run 29) and took 2,758 s, of which 2,386 s for the steps. Its
sign-off run gave:

.. code-block:: none

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        78 of 78 items passed, 472 s
   PASS  electrical   37 of 37 items passed, 462 s
   PASS  gatesim      24 of 24 items passed, 946 s
   PASS  lvs          28 of 28 items passed, 1130 s
   PASS  drc          3 of 3 items passed, 1488 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mirabelle_dfe: 30 passed; not applicable: frozen, rebuilt, levels, faults

All nine steps passed (``9 passed, 0 failed``): the shift simulation
through all eight chains, the netlist tests (xcheck, idcode, bist,
bist-stuck, bist-stuck-b), the hand-off views, the drop per mode, the
strict antenna deck (31 rules, 0 markers), the keep-out check (no shape
inside the corner), the signal-layer check (nothing above Metal5) and
the tables of doc/generated, which came out equal to the committed ones.
