.. ----------------------------------------------------------------------
.. ir_modes.rst    Static drop per rail in the BIST and scan shift modes
.. ----------------------------------------------------------------------

=====================================================
Static drop per rail in the BIST and scan shift modes
=====================================================

The sign-off command measures power and static drop in the functional
mode alone. The figures below are the project's own estimates for the
bist mode (March C- on all 13 macros at 133 MHz) and the scan_shift mode
(shift at 20 MHz on core_clk and sym_clk), each from the activity of its
own simulation of the final netlist. The functional workload was run
through the same steps for comparison. ``make ir-modes``
(``flow/ir_modes.mk``) reruns every step on the final layout as it
stands and writes ``build/ir/ir_modes.txt``. The simulator's command is
kept in ``tools/``.

The figures are those of the final layout of layout run 28 as the flow left
it (41,233 nets, 146,312 pins), from the run of ``make ir-modes`` that
is quoted below.

Method
======

Activity
--------

The simulator runs the final netlist (``6_final.v``) with the kit's
cell, pad and macro models, without delays, from a random start state
(seed 1), so that every register and memory bit holds a known value.
It writes the toggle count and the time high of every net for one
window as SAIF (``tools/activity.sh``). The test modes use the
testbench ``tb/tb_activity.sv``. The functional mode uses the committed
testbench of the sign-off command's workload, with that testbench's own
macro models, and its power window, the field-sync segment.

The table below gives the window of each mode. The start of each window
is fixed in the script, and the testbench lines its run up with it or
fails.

.. list-table:: Activity windows
   :header-rows: 1

   * - Mode
     - Run
     - Window (ns)
     - Cycles
   * - bist
     - BIST_RUN loaded through the TAP, from the falling edge of tck in
       Update-IR, where the instruction becomes current, to the first
       poll that reads DONE, whose FAIL bit must read 0
     - 8,000 to 48,750
     - 5,419 of core_clk (7.519 ns)
   * - scan_shift
     - SCAN_MODE loaded and tck stopped, all eight chains loaded with
       random bits, then one more load of the longest chain (681 flops)
       with random bits, with every scan output checked
     - 38,050 to 72,100
     - 681 of 50 ns on both clock pads
   * - func
     - workload case, field-sync segment
     - 116,396.0 to 194,077.1
     - 10,331 of core_clk

The bist window holds the whole march, port A of all 13 macros and then
port B of the four two-port macros, and the shift of the result
registers. DONE is polled every seven tck periods, so the window ends
up to 93 core cycles after the march. sym_clk runs at its functional
rate in bist, with the sample inputs low.

Power
-----

The layout tool reads the final database, its extracted parasitics
(``6_final.spef``) and the mode's constraint file at the typical corner:
typ_1p20V_25C for the cells and macros, typ_1p2V_3p3V_25C for the pads.
The file names nets, not cell pins, so every pin takes the toggle
density and duty of its net (``flow/ir_modes.tcl``). A mode whose
annotated share is below 95% of all pins fails.

Static drop
-----------

Each rail is solved on its own. It is fed at 1.2 V (VDD) or 0 V (VSS)
at the bond pads of its six supply pads (``u_bond_vdd_*`` beside
``u_pad_vdd_*``, and the same for VSS), on the 70 x 70 um TopMetal2 pins
that the net has there. These are the rail's pins on its pads, the feed
that the sign-off command also takes. From there the current runs
through the pad cells' ring pins and the TopMetal2 straps on the east
and west sides into the core ring. The pad cells' own power, which is
mostly that of their drivers on the pad ring supply, is left out of
the core rails.

The layout database holds the platform's wire estimates for timing as
its layer resistances: 1.367 Ohm a square on Metal1, ten times the
0.135 of the technology LEF, 0.13 to 0.51 Ohm on Metal2 to Metal5
against 0.103, and 2 Ohm a cut on Via1 to Via4 against 20. The script
therefore sets every routing and cut layer to the sheet or cut
resistance of the technology LEF before the grid is solved, and stops
if fewer than 13 of them are read.
The drop is taken as the worst and the mean over every cell pin on the
rail, against the limit of 1.6% (19.2 mV) of the physical description.

Results
=======

Every mode annotated 146,269 of 146,312 pins (99.97%). The 43 pins left
are the 20 output ports, the three clock ports, whose activity the
layout tool takes from their clocks, and the bond pad pins of the 20
supply pads. In the test modes two pins lie on a net that stayed
unknown for most of the window.

The table below gives the power of each mode at the typical corner.

.. list-table:: Power per mode (mW, typical corner)
   :header-rows: 1

   * - Group
     - bist
     - scan_shift
     - func
   * - Sequential
     - 8.93
     - 6.91
     - 13.23
   * - Combinational
     - 3.00
     - 4.84
     - 9.86
   * - Clock
     - 8.78
     - 2.38
     - 10.52
   * - Macro
     - 19.41
     - 6.16
     - 33.94
   * - Pad
     - 0.02
     - 13.24
     - 5.00
   * - Total
     - 40.15
     - 33.52
     - 72.56
   * - On the core rails (total less pads)
     - 40.13
     - 20.28
     - 67.56

The table below gives the static drop of each rail, from the same run.

.. list-table:: Static drop per rail (typical corner, fed at the supply pads)
   :header-rows: 1

   * - Mode
     - VDD worst
     - VDD mean
     - VSS worst
     - VSS mean
   * - bist
     - 7.64 mV (0.64%)
     - 4.42 mV
     - 6.51 mV (0.54%)
     - 3.66 mV
   * - scan_shift
     - 3.47 mV (0.29%)
     - 2.40 mV
     - 3.14 mV (0.26%)
     - 2.01 mV
   * - func
     - 11.21 mV (0.94%)
     - 7.68 mV
     - 9.69 mV (0.81%)
     - 6.32 mV

The summary lines of that run read:

.. code-block:: none

   IR bist: VDD worst drop 7.64 mV (0.637%), mean 4.42 mV, 40.13 mW on the core rails
   IR bist: VSS worst drop 6.51 mV (0.543%), mean 3.66 mV, 40.13 mW on the core rails
   IR scan_shift: VDD worst drop 3.47 mV (0.289%), mean 2.40 mV, 20.28 mW on the core rails
   IR scan_shift: VSS worst drop 3.14 mV (0.262%), mean 2.01 mV, 20.28 mW on the core rails
   IR func: VDD worst drop 11.21 mV (0.935%), mean 7.68 mV, 67.56 mW on the core rails
   IR func: VSS worst drop 9.69 mV (0.808%), mean 6.32 mV, 67.56 mW on the core rails

Both test modes stay well within 1.6%, bist at 0.64% and scan_shift
below 0.3%. scan_shift draws half the core power of bist, because the
macros see only the random enables of shifted flops and the 20 MHz
clocks replace 133 MHz. Its pads take 13.2 mW, as eight scan outputs
toggle into 10 pF, which the core rails do not carry.

Worst points
------------

The mean drop is 55 to 70% of the worst in every mode, so the drop is
set by the straps and the ring more than by single rails. The worst
points move with the activity: in func the VDD worst lies at
(1324.5, 978.5) um, a flop of the FFE delay line on a Metal1 rail end
117 um past its last TopMetal1 stripe, and the VSS worst at
(779.0, 1376.2) um, a clock buffer. In bist they lie at
(1705.9, 1811.1) um (VDD) and (1201.5, 756.3) um (VSS), and in
scan_shift at (844.6, 1380.2) um and (1176.9, 1473.9) um.

Comparison with the functional figure
-------------------------------------

The sign-off command was run on the same layout with its power and drop
checks (sign-off run on layout run 28). The table below sets its
figures beside those of the workload window here.

.. list-table:: Functional mode, same layout
   :header-rows: 1

   * - Figure
     - Sign-off command
     - This estimate
   * - Power, total
     - 80.24 mW
     - 72.56 mW
   * - Power on the core rails
     - 75.8 mW
     - 67.56 mW
   * - VDD worst drop
     - 10.6 mV (0.89%)
     - 11.21 mV (0.94%)
   * - VSS worst drop
     - 9.29 mV (0.77%)
     - 9.69 mV (0.81%)

The drops agree within 6%, with about 10% less power here. An earlier
version of the script solved the grid with the database's own layer
resistances and gave 1.75% (VDD) and 1.66% (VSS) in func, and 1.36%
and 1.44% in bist. Setting only the via layers to other values moved
the func figure by 0.1 point, and setting the layers to the technology
LEF's resistances brought it to the figures above, so the database's
Metal1 resistance was the cause. The bist and scan_shift figures are
therefore taken as comparable with the sign-off command's func figure.

Run time
--------

The whole target took 494 s on two threads. The workload's two
simulations of the netlist, one for its verdict and window and one that
stops at the window's end, take 442 s of it. The bist and scan_shift
simulations take 16 s and 28 s, and each session of the layout tool a
few seconds.

Checks seen to fail
-------------------

Each check of the steps was run once on a bad input, as the table below
gives.

.. list-table:: Checks on bad inputs
   :header-rows: 1

   * - Input
     - Outcome
   * - bist activity cut to its first 4,000 lines
     - ``only 12.24% of the pins annotated, below 95.0%``, exit 1
   * - activity read under a wrong scope (``tb_wrong/dut``)
     - ``no nets under scope tb_wrong/dut``, exit 1
   * - chain map one flop short on chain 3
     - the testbench reports mismatches on out_soft[3] from clock 697 on,
       and the script stops
   * - bist window start at 3,000 ns, before the TAP can reach it
     - ``TAP ready at 5150.0 ns, too late for a window from 3000.0 ns``
   * - the standard-cell LEF given as the technology LEF
     - ``only 0 layer resistances read from .../sg13g2_stdcell.lef``,
       exit 1

Not covered
===========

The items below were not covered by these estimates.

- The macros' BIST power. Their Liberty gives the energy of an access
  under conditions on MEN, WEN and REN, and the power analysis takes
  those pins as independent. From the access counts of the march
  (1,280 reads and 1,280 writes per port of each 256-word macro, a
  quarter of that for the 64-word macros) and the Liberty's energies,
  the 13 macros take 996 nJ, or 24.4 mW over the window, against the
  19.4 mW reported. The bist power is therefore about 5 mW low, and its
  drops somewhat low with it.
- The pad cells' current on the core rails, which is left out whole.
- The slow and fast corners, dynamic drop, current density and the
  scan_capture mode.
- Glitches, because the simulation has no delays. The shift data are
  random bits, not test patterns.
- The resistance of the pad ring between a supply pad and the straps is
  that of the pad cells' pin shapes.

Layout run 29
=============

The recorded sign-off run of layout run 29 ran ``make ir-modes`` as one
of its steps. Its summary lines read:

.. code-block:: none

   IR bist: VDD worst drop 6.97 mV (0.581%), mean 4.45 mV, 39.08 mW on the core rails
   IR bist: VSS worst drop 7.27 mV (0.606%), mean 3.38 mV, 39.08 mW on the core rails
   IR scan_shift: VDD worst drop 3.19 mV (0.266%), mean 2.36 mV, 19.42 mW on the core rails
   IR scan_shift: VSS worst drop 2.69 mV (0.225%), mean 1.83 mV, 19.42 mW on the core rails
   IR func: VDD worst drop 12.00 mV (1.000%), mean 8.01 mV, 68.17 mW on the core rails
   IR func: VSS worst drop 9.90 mV (0.825%), mean 6.11 mV, 68.17 mW on the core rails

The sign-off command's own func figures on that layout are 0.95%
(11.4 mV) on VDD and 0.76% (9.1 mV) on VSS at 80.8 mW, so the estimate
again lies within 6% on VDD and 9% on VSS. Both test modes stay below
0.61%.

Layout run 33
=============

The recorded sign-off run of layout run 33, release 1.1, ran ``make
ir-modes`` as one of its steps. Its summary lines read:

.. code-block:: none

   IR bist: VDD worst drop 10.28 mV (0.857%), mean 4.41 mV, 38.59 mW on the core rails
   IR bist: VSS worst drop 7.68 mV (0.640%), mean 3.35 mV, 38.59 mW on the core rails
   IR scan_shift: VDD worst drop 3.40 mV (0.284%), mean 2.37 mV, 19.36 mW on the core rails
   IR scan_shift: VSS worst drop 2.81 mV (0.234%), mean 1.83 mV, 19.36 mW on the core rails
   IR func: VDD worst drop 13.46 mV (1.122%), mean 8.12 mV, 68.61 mW on the core rails
   IR func: VSS worst drop 10.26 mV (0.855%), mean 6.18 mV, 68.61 mW on the core rails

The sign-off command's own func figures on that layout are 1.18%
(14.2 mV) on VDD and 0.82% (9.8 mV) on VSS at 81.2 mW. The worst drops
rose against run 29 while the mean drops rose by 0.1 mV. The sign-off
command's worst VDD node sits at a cluster of clock leaf buffers above
the register file's region (run record of release 1.1, section 6); the
worst nodes of the estimate were not located. Both test modes stay
below 0.86%.
