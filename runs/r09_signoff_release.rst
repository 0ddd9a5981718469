.. ----------------------------------------------------------------------
.. r09_signoff_release.rst    Full sign-off and release runs of run 28
.. ----------------------------------------------------------------------

==============================================
Full sign-off and release runs of layout run 28
==============================================

Layout run 28 was taken through ``make signoff`` twice from fresh
checkouts, with the build folder of the layout runs: once with
``SIGNOFF_FLAGS=--record`` (commit b5141c4), which wrote
runs/signoff.csv, and once with ``SIGNOFF_FLAGS=--release`` (commit
c5b50dd), which applies the release bars. Both runs use the
configuration with the kit's extra DRC rules switched on and the die
area of the 52% outline as a goal.

1 Reproducing the layout
========================

The first attempt from a fresh checkout redid clock tree synthesis and
every later stage. The macro views that carry the clock advance were
made by a rule that followed file dates, and a checkout gives every file
a new date. The run was stopped during routing. The clock tree database
it had written was byte-identical to that of run 28, so the saved
routing, ECO and final databases of run 28 were put back in place. The
views are now replaced only when their content changes, and the seal
ring is drawn behind a key of the die outline (b5141c4).

In the recorded run, synthesis ran again, because the default thread
count had been four and is now eight, the count of every layout run. Its
netlist was identical, so the floorplan key did not change. The ECO
stage ran again on a changed key, whose cause was not traced, and wrote
a database byte-identical to run 28's (``ECO before: setup 0.519 ns,
hold 0.031 ns``, no repair). The final stage ran again for the new seal
ring key. In the release run no layout stage ran.

2 Recorded run
==============

The steps ran in three lanes beside each other. The table below gives
each step's time in the recorded run (5,216 s in all).

.. list-table:: Steps of make signoff (recorded run)
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - signoff-run
     - 5,207 s
     - SIGNOFF OPEN, 28 passed, open: electrical
   * - antenna-strict
     - 1,915 s
     - 31 rules, 0 markers
   * - signoff-scan
     - 10 s
     - 8 chains of 680 to 681 flops, 3 lockups, stitching 1.93%;
       shift simulation passed
   * - signoff-netsim
     - 16 s
     - xcheck, idcode, bist, bist-stuck and bist-stuck-b passed
   * - handoff
     - 19 s
     - every view written, each mode's SDC re-timed equal
   * - ir-modes
     - 461 s
     - bist, scan_shift and func estimates
   * - check-keepout, check-layers
     - 12 s
     - no shape in the corner; no signal wire above Metal5
   * - handoff-docs
     - 9 s
     - doc/generated written from the run

The drc check took 5,200 s of the sign-off run: the main deck, the
density rules and the extra rules, 863 rules in all, with no marker
counted. The 822 Pad.fR markers where a bond pad meets its I/O cell
are noted by the command and not counted. Without the extra rules the
same layout took 1,303 s (591 rules).

The verdict line of the recorded run reads:

.. code-block:: none

   PASS  drc          3 of 3 items passed, 5200 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN mirabelle_dfe (not signed off): 28 passed; open: electrical;
     not applicable: frozen, rebuilt, levels, faults, record

The electrical check fails only on its twelve capacitance items, one for
each mode and corner, all on u_pad_tdo/pad (10.25 pF against 10 pF,
signoff/pending).

The main figures of the recorded run are given below.

.. list-table:: Figures of the recorded run
   :header-rows: 1

   * - Figure
     - Value
   * - Cells (sign-off count), registers
     - 32,450, 5,596
   * - Core, die
     - 1693.44 um, 2413.44 um square (5,824,693 um2)
   * - Utilization, final
     - 56.5%
   * - Setup, slow corner
     - +0.393 ns (func, bist), +1.549 ns (scan_shift, scan_capture)
   * - Setup, typical and fast
     - +2.990 and +3.529 ns (func, bist); +3.861 and +4.979 ns (scan)
   * - Hold, fast, typical and slow
     - +0.035, +0.073 and +0.094 ns in every mode
   * - Clock insertion (core_clk, slow), skew, port skew
     - 2.28 ns, 0.575 ns, 0.540 ns
   * - Power at the workload, macros
     - 80.2 mW, 33.9 mW
   * - Static drop, VDD and VSS
     - 0.89% (10.6 mV), 0.77% (9.3 mV)
   * - Coverage, lines and branches
     - 99.4%, 97.8%
   * - Mutants, all and control
     - 29 of 30, 17 of 20
   * - Gate-level simulation
     - 24 of 24
   * - LVS
     - 308,723 instances, 41,237 nets and 48 ports compared, clean

3 Drop per mode
===============

The recorded run's ``ir-modes`` step still solved the grid with the
database's layer resistances, and gave 1.75% and 1.66% in func. The
database holds the platform's timing estimates there, ten times the
technology LEF's sheet resistance on Metal1. With the technology LEF's
values (af3893c) the same layout gives func 0.94% and 0.81%, within 6%
of the sign-off command's 0.89% and 0.77%, bist 0.64% and 0.54%, and
scan_shift 0.29% and 0.26% (runs/ir_modes.rst). The release run
repeats the step with the corrected script.

4 Release run
=============

``make signoff SIGNOFF_FLAGS=--release`` on a fresh checkout of c5b50dd
took 2,052 s, and no layout stage ran. Eight of its nine steps passed.
The sign-off run gave SIGNOFF FAIL, as a release fails on an open item,
and the one failed check is electrical, with the same twelve tdo
capacitance items. Its record check compared 19 figures with
runs/signoff.csv, and all were within their bounds, so the README's
figures were reproduced. The tables that make handoff-docs wrote from it
equal the committed ones.

.. code-block:: none

   PASS  drc          3 of 3 items passed, 1420 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL mirabelle_dfe (not signed off): 29 passed; failed: electrical;
     not applicable: frozen, rebuilt, levels, faults

A release of over 10,000 cells leaves out the kit's extra DRC rules,
whatever the configuration asks (``note: the kit's extra rules were not
run: this is a release of over 10,000 cells``). They were run in the
recorded run above, on the same GDS, with no marker. The other steps
gave the figures of section 2 again: antenna 0 markers, scan shift and
netlist tests passed, drop per mode with the corrected script as in
section 3, and keep-out and layer checks passed.

A plain ``make signoff`` on a fresh checkout of 9d39b0d, with the extra
rules, then took 5,862 s. All nine steps passed, no layout stage ran,
and the tables of doc/generated came out equal to the committed ones.

.. code-block:: none

   PASS  drc          3 of 3 items passed, 5848 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN mirabelle_dfe (not signed off): 29 passed; open: electrical;
     not applicable: frozen, rebuilt, levels, faults
   9 passed, 0 failed

5 Not run or open
=================

- The tdo capacitance item stays open. A release allows no open item,
  so the release run fails and release 1.0 is not made.
- Four mutants survive, as listed in the README.
- The hand-off LEF outline is 2.88 um taller than the die, whose
  lower edge stands at y = 2.88 um (integration notes, Delivered views).
- The ECO stage's changed key was not traced.
