.. ----------------------------------------------------------------------
.. r06_first_signoff.rst    First full sign-off run on layout run 21
.. ----------------------------------------------------------------------

================================
First full sign-off run, run 21
================================

The sign-off command was run whole on the routed, filled database of
layout run 21 (6_final.def and 6_final.gds) with the configuration of
commit 0cf0fc6, on 8 cores. It took 24 minutes. The verdict was
SIGNOFF FAIL: 24 checks passed, and equiv, rtl, macros, routing, drc and
record failed.

.. code-block:: none

   PASS  slack        78 of 78 items passed
   PASS  clocks       38 of 38 items passed
   PASS  electrical   37 of 37 items passed
   PASS  crossings    18 of 18 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants       2 of 2 items passed
   PASS  coverage      3 of 3 items passed
   PASS  lvs          27 of 27 items passed
   PASS  ir            2 of 2 items passed
   FAIL  equiv         5 of 6 items passed
         fail macros: only in the final netlist: IO_BOND_u_pad_core_clk (bondpad_70x70) ... and 59 more
   FAIL  routing       5 of 6 items passed
         fail top_layer: 44 nets above Metal5: core_clk on TopMetal2 at 1096.000 107.880 um ...
   FAIL  macros       23 of 25 items passed
         fail liberty/bondpad_70x70: pad is an inout in bondpad_70x70.lib and an input in the layout
   FAIL  drc           3 of 9 items passed
         fail rule/AFil.g, AFil.g2, GFil.g, M1.j, M2.j, M2Fil.h (density)
   ERROR record        runs/signoff.csv has no row for mirabelle_dfe

The table gives the main figures of the run.

.. list-table:: Figures of the first full sign-off run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func and bist, slow / typical / fast
     - +0.379 / +3.100 / +3.563 ns
   * - Setup slack, scan modes, slow / typical / fast
     - +1.174 / +3.683 / +4.890 ns
   * - Hold slack, every mode, slow / typical / fast
     - +0.145 / +0.081 / +0.055 ns
   * - Clock skew, insertion delay, clock-pin slew
     - 0.633 ns, 2.219 ns, 65 ps
   * - Power at the workload (field-sync window)
     - 74.7 mW, of which macros 30.5 mW
   * - Static IR drop, VDD / VSS
     - 9.56 mV (0.80%) / 8.70 mV (0.73%), limit 1.6%
   * - Router violations
     - 0
   * - Signal wire
     - 3.30 m, Metal2 to Metal5
   * - Utilization, cell area
     - 53.2%, 668,057 um2
   * - Synthesized cells
     - 31,188

Cause and follow-up
===================

The bond pads are placed by the pad-ring step, so they stand in the final
netlist but not in the RTL, which fails equiv and rtl. Their nets join the
pad cells on TopMetal2, which the routing check counts as signal wire
above the limit's Metal5. The bond pad views first gave the pin as an
inout; they were changed to an input and a run of the macros check alone
then passed 25 of 25. The density rules fail because the flow's fill
draws metal only and leaves Metal1 and Metal2 too sparse. Every other
geometric rule of the main deck passed; the extra rules were not run.
These items stand in signoff/pending. The recorded figures file is to be
written by the next full run with --record.
