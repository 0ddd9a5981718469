.. ----------------------------------------------------------------------
.. r07_bond_pads_fill.rst    Bond pads, ring gap, fill, macro spacing
.. ----------------------------------------------------------------------

=======================================================
Runs 22 to 25: bond pads, fill, macro spacing, sign-off
=======================================================

The first full sign-off run (run 21, ``r06_first_signoff.rst``) left
five open items: the bond pads only in the final netlist, their TopMetal2
ports, the density rules, the recorded figures and the placed overflow
of 1. Runs 22 and 25 answer all but the TopMetal2 ports.

Bond pads
=========

The pad-ring step made the 64 bond pads, so the equivalence and RTL
checks found 64 macros that the synthesized netlist lacked. The chip
top now instantiates bondpad_70x70 beside each pad cell (u_bond_<pad>),
and the pad-ring step moves each one onto the place that place_bondpad
finds. This is the last RTL change before the freeze.

The first route of that netlist left 128 shorts:

.. code-block:: none

   Violations left: 28 Short on TopMetal2, 20 Short on Metal2, 20 Short on Metal3, ...
   srcs: net:VDD iterm:u_bond_vdd_w0/pad  bbox = (70.0, 336.88) - (140.0, 406.88) on TopMetal2

global_connect had put the 20 supply bond pads on their rails as
ordinary pins, so the router judged each against its own obstruction on
six layers. They are now special pins, as place_bondpad made them, and
detailed routing ends with 0 violations.

Ring gap
========

The tightest gcells of every placement since run 17 lay in the ring
gap west of the strips. The rails ran on to the core ring, so each rail
dropped a Metal1 to TopMetal1 via stack under both ring sides, 12 um
wide on Metal2 to Metal4, every 7.56 um: 26 of the gap's 40 um were
closed to upright wires. The rails now end at the core edge and take
their current from the TopMetal1 stripes.

.. list-table:: Placed global route before and after
   :header-rows: 1

   * - Layout
     - Metal4 overflow
     - Total overflow
     - After the tree
   * - run 21
     - 1
     - 1
     - 195
   * - run 22
     - 0
     - 0
     - 9

The congestion map (``r07_congestion.png``) and the cell density map
(``r07_density.png``, 40 um bins, none over 80% of its row area) are
drawn by ``make maps``.

Fill
====

The flow's fill covers only the metal layers, and it also filled the
keep-out, whose obstructions it ignores (40,060 shapes on Metal1 to
Metal5, now removed by a hook). ``flow/fill.py`` then adds Activ,
GatPoly and denser Metal1 to Metal3 fill to the merged GDS, in tiles
outside every cell outline and the keep-out, in about two minutes.

.. code-block:: none

   Activ      1/22    26834 boxes    454841 um2  global 30.14% to 37.95%
   GatPoly    5/22    26834 boxes    445180 um2  global  9.34% to 16.99%
   Metal1     8/22   185899 boxes    849975 um2  global 28.22% to 42.82%
   Metal2    10/22   129090 boxes   1145487 um2  global 20.82% to 40.49%
   Metal3    30/22    80453 boxes    750689 um2  global 38.47% to 51.35%

The first recorded run on the GDS with Metal1 and Metal2 fill alone
passed the six density rules of run 21 and found Metal3 under 25% in
five 800 um windows (M3Fil.h), so Metal3 was added. The kit's density
rules then passed on the whole GDS (run_drc.py with density only).

Timing of run 22
================

Sign-off timing of run 22 is thinner than run 21's (+0.379 ns setup,
+0.055 ns hold). The worst setup path runs from the read register of
u_ffbank0 into the FFE group sum, whose launch clock comes 0.45 ns after
its capture clock, because the read registers follow their macros' early
clock. The worst hold path ends at the write data of u_ffbank1 at the
fast corner. Two trials were not kept: setup and hold margins of 0.2 and
0.15 ns behind the tree (run 23, 0.053 ns more setup slack in the flow's own
timing, less hold), and repairs at the slow and fast corner together
(run 24, func +0.576 ns in the flow's timing, but a reset max-delay path
of scan_capture at -0.327 ns behind a chain of 35 slew buffers).

.. code-block:: none

   mode          corner           check   slack ns  startpoint -> endpoint
   func          slow_1p08V_125C  setup     +0.055  u_core.u_ffbank0.rdata[52] -> u_core.u_ffe.group_sum[0][27]
   func          fast_1p32V_m40C  hold      +0.007  u_core.u_coef_ctrl.bank_wdata[6] -> u_core.u_ffbank1.g_macro.u_macro
   bist          slow_1p08V_125C  setup     +0.055  u_core.u_ffbank0.rdata[52] -> u_core.u_ffe.group_sum[0][27]
   bist          fast_1p32V_m40C  hold      +0.007  u_core.u_coef_ctrl.bank_wdata[6] -> u_core.u_ffbank1.g_macro.u_macro
   scan_shift    slow_1p08V_125C  setup     +0.823  u_core.u_spi_regs.spi_miso -> spi_miso
   scan_shift    fast_1p32V_m40C  hold      +0.007  u_core.u_coef_ctrl.bank_wdata[6] -> u_core.u_ffbank1.g_macro.u_macro
   scan_capture  slow_1p08V_125C  setup     +0.823  u_core.u_spi_regs.spi_miso -> spi_miso
   scan_capture  fast_1p32V_m40C  hold      +0.007  u_core.u_coef_ctrl.bank_wdata[6] -> u_core.u_ffbank1.g_macro.u_macro

The lines come from ``flow/worst_paths.py`` on the run's timing folder.

Checks of the project's own
===========================

The strict antenna deck (``make antenna-strict``) ran all 31 rules on
the GDS of run 22 in 41 minutes, and again on that of run 25 within
make signoff, and found no marker either time, so no antenna
cells were added beside the SRAM pins. The scan report on the final
layout had read the stitch share as 0.00%, because the global router
kept the detailed wires; it now takes them off first and reads 1.99%
(run 22) and 1.97% (run 25).

First recorded run, layout run 22
=================================

The whole sign-off run with ``--record`` on the filled GDS of run 22
(commit 7a3716e) gave SIGNOFF OPEN, with 28 checks passed. Its DRC
reports held 3,864 M2.b and 774 NW.b1 markers along the shared edges of
the three back-to-back strip pairs, which the command does not count
because both shapes lie inside the macros:

.. code-block:: none

   edge-pair: (1157.93,1141.575;1158.13,1141.575)|(1158.13,1141.625;1157.93,1141.625)   M2.b
   polygon: (1045.21,1122.68;1045.21,1160.52;1046.87,1160.52;1046.87,1122.68)          NW.b1

Abutted, the strips' edge shapes stand 0.05 um apart on Metal2 (rule
0.21 um), and their NWells leave too little PWell between them (rule
1.8 um). That is a fault of the silicon whatever the sign-off counts.

Macro spacing, layout run 25
============================

Back-to-back strips now stand one row (3.78 um) apart, and the
floorplan check wants 1.8 um between any two macros; on run 22's
placement it fails with the three pairs. The column rises by 11.34 um.
Placed overflow stays 0, routing ends with 0 violations, and timing
improved: the read registers of u_ffbank0 no longer set the worst path.

.. list-table:: Runs 22 and 25 at sign-off (slow setup, fast hold)
   :header-rows: 1

   * - Figure
     - Run 22
     - Run 25
   * - Setup slack, func and bist
     - +0.055 ns
     - +0.260 ns
   * - Hold slack, every mode
     - +0.007 ns
     - +0.020 ns
   * - Hold buffers
     - 185
     - 148
   * - M2.b and NW.b1 markers inside the macros
     - 3,864 and 774
     - 0 and 0
   * - Static IR drop, VDD / VSS
     - 0.91% / 0.74%
     - 0.80% / 0.68%
   * - Cell area
     - 670,865 um2
     - 679,195 um2

.. code-block:: none

   mode          corner           check   slack ns  startpoint -> endpoint
   func          slow_1p08V_125C  setup     +0.260  u_core.u_ffe.group_sum[1][3] -> u_core.u_ffe.ffe_sum[31]
   func          fast_1p32V_m40C  hold      +0.020  u_core.u_coef_ctrl.bank_addr[37] -> u_core.u_fbbank4.g_macro.u_macro
   bist          slow_1p08V_125C  setup     +0.260  u_core.u_ffe.group_sum[1][3] -> u_core.u_ffe.ffe_sum[31]
   bist          fast_1p32V_m40C  hold      +0.020  u_core.u_coef_ctrl.bank_addr[37] -> u_core.u_fbbank4.g_macro.u_macro
   scan_shift    slow_1p08V_125C  setup     +1.534  u_core.u_spi_regs.spi_miso -> spi_miso
   scan_shift    fast_1p32V_m40C  hold      +0.020  u_core.u_coef_ctrl.bank_addr[37] -> u_core.u_fbbank4.g_macro.u_macro
   scan_capture  slow_1p08V_125C  setup     +1.534  u_core.u_spi_regs.spi_miso -> spi_miso
   scan_capture  fast_1p32V_m40C  hold      +0.020  u_core.u_coef_ctrl.bank_addr[37] -> u_core.u_fbbank4.g_macro.u_macro

Recorded sign-off run, layout run 25
====================================

The whole sign-off run with ``--record`` on the filled GDS of run 25,
from a clean checkout of commit cfec54f on 10 cores, took 22 minutes
and gave SIGNOFF OPEN: every check passed but the top signal layer,
whose row in signoff/pending says why the limit misstates the
requirement. The kit's extra DRC rules were not run (decks.extra_rules
is false over 10,000 cells), and 822 markers where a bond pad meets its
pad cell lie inside the kit's black boxes and are not counted.

.. code-block:: none

   PASS  slack        78 of 78 items passed
   PASS  clocks       38 of 38 items passed
   PASS  equiv         6 of 6 items passed
   PASS  rtl           7 of 7 items passed
   PASS  macros       25 of 25 items passed
   PASS  mutants       2 of 2 items passed
   PASS  lvs          27 of 27 items passed
   PASS  drc           3 of 3 items passed
   OPEN  routing       5 of 6 items passed
         fail top_layer: 44 nets above Metal5: core_clk on TopMetal2 at 1096.000 107.880 um ...
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN mirabelle_dfe (not signed off): 28 passed; open: routing

The table gives the main figures of the run.

.. list-table:: Figures of the recorded sign-off run on layout run 25
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func and bist, slow / typical / fast
     - +0.260 / +2.952 / +3.506 ns
   * - Setup slack, scan modes, slow / typical / fast
     - +1.534 / +3.840 / +4.959 ns
   * - Hold slack, every mode, slow / typical / fast
     - +0.135 / +0.058 / +0.020 ns
   * - Clock skew, insertion delay, clock-pin slew
     - 0.627 ns, 2.041 ns, 64 ps
   * - Power at the workload (field-sync window)
     - 75.0 mW, of which macros 30.5 mW
   * - Static IR drop, VDD / VSS
     - 9.6 mV (0.80%) / 8.1 mV (0.68%), limit 1.6%
   * - Router violations, DRC markers
     - 0, 0
   * - Signal wire
     - 3.46 m, Metal2 to Metal5
   * - Utilization, cell area
     - 53.6%, 679,195 um2
   * - Coverage, mutants
     - lines 98.9%, branches 97.3%; 26 of 30 and 15 of 20 caught

Nine mutants survive. Four are BIST compare paths that only a failing
macro can show, which the chip testbench cannot plant without reaching
inside the design; the netlist tests bist-stuck and bist-stuck-b plant
such faults in the kit models. The other five change nothing at the
pins in any use that the specification allows.
