.. ----------------------------------------------------------------------
.. r05_tree_route.rst    Clock tree, routing, fill, seal ring and GDS
.. ----------------------------------------------------------------------

==========================================
Run 21: clock tree, routing and final GDS
==========================================

Clock tree
==========

The tree builder reads the macros' clock advance (0.8 ns, design
review B3) as their insertion delay from run-time copies of their
Liberty, with leaf clusters of 8. The table gives the advance of each
macro over the mean clock arrival at its read registers, from the
placed estimate behind the tree.

.. list-table:: Macro clock advance
   :header-rows: 1

   * - Macros
     - Advance (ns)
   * - u_ffbank0, u_ffbank1
     - 0.835, 0.819
   * - u_fbbank0 to u_fbbank4
     - 0.782 to 0.878
   * - u_gff_ping, u_gff_pong, u_gfb_ping, u_gfb_pong
     - 0.762 to 0.807
   * - u_kstate, u_kcov
     - 0.826, 0.835

.. code-block:: none

   core_clk  Latency 1153.6 - 2446.8 ps, skew 1293.2 ps, largest slew at a register 100.9 ps
   sym_clk   Latency 1222.9 - 1829.6 ps, skew 606.7 ps
   tck       Latency 1182.1 - 1625.5 ps, skew 443.4 ps

The first tree stage rebuilt the placement, because the macro views
were newer than the placed database, and that placement missed func by
1.35 ns; the stage now keeps the placed database. Repairs behind the
tree first saw func alone and left scan_shift hold at -0.370 ns, on the
FIFO pointer crossings that scan_shift times as synchronous. All four
modes are now scenes of the repair sessions after the tree and after
global route.

Routing
=======

Detailed routing first left 1,556 Metal2 and Metal4 spacing violations,
all on the edge between u_fbbank1 and u_fbbank2: a rounded sum had
placed u_fbbank2 5 nm above its partner instead of abutting it. With
the places rounded for that error, detailed routing ends clean.

.. list-table:: Timing of the committed flow by stage (slow corner)
   :header-rows: 1

   * - Stage
     - func WNS (ns)
     - TNS (ns)
     - Hold, worst mode (ns)
     - Hold buffers
   * - placed, ideal clocks
     - +0.634
     - 0
     - -0.674
     - -
   * - behind the tree
     - +0.472
     - 0
     - +0.142
     - 12
   * - routed, extracted
     - +0.590
     - 0
     - +0.106
     - 135 more after global route

.. code-block:: none

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

Metal fill (the platform's fill rules), fill cells without decap and the
kit's seal ring go into 6_final.gds (picture of the routed layout in
``r05_routed.png``). The scan report, the shift simulation through all
eight chains and the four netlist tests pass on the final netlist.

Sign-off
========

The sign-off configuration names the final DEF as its database, which
sign-off reads as OpenDB, so the full run could not read the layout.
A partial run from a run-time copy that names it as DEF, with the bond
pad and I/O cell views added, gave the lines below; crossings and
electrical passed after the timing settings were amended.

.. code-block:: none

   PASS  placement    3 of 3 items passed
   PASS  grid         11 of 11 items passed
   PASS  antenna      1 of 1 items passed
   PASS  slack        78 of 78 items passed
   PASS  clocks       38 of 38 items passed
   PASS  structure, equiv, parasitics, sdc, constrained, exceptions
   PASS  crossings    18 of 18 items passed
   PASS  electrical   37 of 37 items passed
   ERROR macros       bondpad_70x70 has no Liberty and no model
   FAIL  routing      44 nets above Metal5 (the bond pads' TopMetal2)
   figures: cell_area_um2=6.6806e+05 setup_slack_ns=0.379 hold_slack_ns=0.054801

Not checked
===========

DRC, LVS, density, power and IR drop did not run: the full sign-off
could not read the layout, and its decks take about an hour. Whether
the platform's fill meets the kit's density rules is unknown. The
fast-corner hold of +0.055 ns comes from the partial sign-off run; the
flow itself repairs at the slow corner alone.
