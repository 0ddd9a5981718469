.. ----------------------------------------------------------------------
.. r12_eco.rst    Release 1.2 ECO runs and sign-off
.. ----------------------------------------------------------------------

=====================================================
Release 1.2: a change of function in metal alone
=====================================================

Release 1.2 adds the SEGMENT interrupt (IRQ_STATUS and IRQ_EN bit 4),
reads 0xDFE2 in ID and gives IDCODE version 2, by an ECO on release
1.1's final database (layout run 33) that changes the metal and via
masks alone. The released RTL, testbench and scripts stay as they are;
eco/rtl.patch and the bench patches are applied to a copy under
build/eco/src, which is synthesized as the reference for equivalence.
The ECO is a scripted stage (make eco-final) whose layout is run 34.

1 Connection list
=================

The changed registers were taken from the RTL patch and the patched
copy's synthesis: three new flip-flops (the registered judging strobe
of the lock monitor, IRQ_STATUS bit 4 and IRQ_EN bit 4), and the next
state of irq, read_shift[0], read_shift[1], read_shift[4] and the
IDCODE bits data_shift[28] and data_shift[29]. Their logic was mapped
by hand onto spare cells, at nets that the released netlist already
has (address 0 decoded, Capture-DR with IDCODE, the write strobe of
IRQ_STATUS, write data bit 4, the read mux's selects of 0x09 and 0x0A).
A bit-parallel simulation of the released netlist, in a scratch script
that is not kept, found these nets by their function.
eco/connections.tsv lists each pin with its net and the net it leaves;
the connection step checks every named net before it edits and stops on
a net over 8 loads after it. The equivalence check proves the result
equal to the patched copy's synthesis, register by register.

The list joins 77 pins, makes 24 new nets and changes 37 existing ones,
15 of them the spares' ties: 61 nets in all. It uses 23 spares in six
groups, chosen so that no output pin lies under another net's Metal2
wire, which the held route could not move:

.. list-table:: Spares used
   :header-rows: 1

   * - Group
     - Spares
     - Function
   * - spare_5_3
     - mux2
     - reset of the new flip-flops, 0 in scan mode
   * - spare_5_4
     - 2 dff, a21oi, inv, 2 nand2, xor2
     - strobe register, IRQ_EN bit 4, write strobe of IRQ_STATUS,
       read data bits 4 and 1
   * - spare_5_5
     - mux2, buf
     - IRQ_EN bit 4 write, address 0 to the SPI front end
   * - spare_6_4
     - dff, a21oi, inv, 2 nand2, 2 nor2
     - IRQ_STATUS bit 4 and its clear, irq
   * - spare_2_7
     - inv, a21oi
     - ID bit 0 at the SPI front end
   * - spare_3_7
     - 2 inv, nor2, nand2
     - IDCODE bits 28 and 29

2 Held route
============

Every net outside the list is written as special wiring into a copy of
the patched DEF (flow/eco_hold.py), so that the detailed router treats
its wires as fixed shapes. The listed nets are routed on Metal2 to
Metal4 (flow/eco_route.tcl), and their wiring is spliced into the
patched DEF (flow/eco_splice.py). The trials below were judged with
sign-off's frozen, goals, slack and routing checks.

Run 34a routed every changed net anew. Setup at the slow corner failed
by 2.069 ns on the read of IRQ_EN: the read mux's NAND4 drove 240 um to
an a21oi in spare group 6_4 and back:

.. code-block:: text

   1   81.5735    1.4987    1.4831    8.0554 v _52545_/Y (sg13g2_nand4_1)
   1   56.9418    0.9833    1.2626    9.3180 ^ spare_6_4_a21oi_0/Y (sg13g2_a21oi_1)
   1   31.7857    0.4907    0.6817    9.9998 v spare_5_4_nand2_1/Y (sg13g2_nand2_1)
                                      -2.0692   slack (VIOLATED)

The read logic moved to group 5_4, 60 um from the mux, and nets that
only gain a pin keep their wiring (run 34b, +0.125 ns). The frozen
check then found 7 nets whose Metal5 wiring was gone: the router draws
anew any net with wire above its top layer. A route up to Metal5 kept
those but put new wire on Metal5 (18 changes, run 34c). Run 34d moved
the strobe register to clock leaf 681 and the reset mux to a scan-mode
net that have no Metal5 wiring; five nets remain whose Metal5 wiring
is redrawn below it (_25534_, _26470_, net12904, net8697 and net8698),
so Metal5 is not held. Taking fill out within 1 um of the new wires
made sign-off count the fill as a 62nd rerouted net. Run 34e took none
out, and its drc check found 146 fill-spacing markers (M2Fil.c, M3Fil.c,
M4Fil.c): the router keeps 0.21 um from fill, the fill rules ask 0.42.
Run 34 gives the router the fill grown by 0.22 um, and no fill is
taken out.

3 Sign-off
==========

.. image:: r12_routed.png
   :width: 320px

The picture is release 1.2's filled GDS.

make signoff SIGNOFF_FLAGS=--record ran on a clean checkout of 59b2db8
with an empty build folder. It rebuilt release 1.1 from synthesis to a
final DEF equal to run 33's, and the ECO on it, in 635 s, then ran its
steps in 4,403 s: both configurations gave SIGNOFF PASS and all 22 steps
passed.

.. list-table:: Recorded run of release 1.2
   :header-rows: 1

   * - Configuration
     - Verdict
     - Checks
     - Time
     - drc check
   * - mirabelle_dfe (release 1.1)
     - SIGNOFF PASS
     - 29 passed, 5 with nothing to judge
     - 1,938 s
     - 1,933 s
   * - mirabelle_dfe_rev2 (release 1.2)
     - SIGNOFF PASS
     - 31 passed, 3 with nothing to judge
     - 2,424 s
     - 2,074 s

Release 1.2's frozen check passed 8 of 8 items (base layers,
placement, ports, pins, pin order, outline, TopMetal1, TopMetal2), and
its goals 7 of 7: cells added, removed and moved 0, nets routed again
61 of at most 61. equiv proved the ECO's netlist equal to the patched
copy's synthesis (6 of 6), rtl found it equal to the patched RTL (7 of
7), gatesim passed the patched bench on both netlists (24 of 24), and
the 16 planted faults of the new logic each failed the bench (16 of
16, 336 s). The project's own steps on release 1.2 passed:

.. code-block:: text

   Changed masks: Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
   GDS compare: PASS
   Spares: PASS (44 groups, 748 cells, 23 used, 1185 inputs tied)
   PASS: irq, read_shift[15:0] and the segment flip-flops known at 8 captures
   PASS: scan shift through 8 chains
   antenna: 31 rules, 0 markers


The release run, make signoff SIGNOFF_FLAGS=--release on a clean
checkout of a51c711 with an empty build folder, rebuilt both final DEFs
byte-equal to the recorded run's (release 1.1 4baad0be281f, release 1.2
59610a5db6eb) in 579 s and gave SIGNOFF PASS for both configurations in
3,993 s: release 1.1 with 30 checks passed in 1,154 s, release 1.2 with
32 passed in 1,639 s, the record check 19 of 19 in each. All 22 steps
passed, and the generated tables came out equal to the committed ones.

4 Figures
=========

Setup and hold slack (ns) of every mode and corner, from the two
sign-off runs of the recorded run, are given below. Release 1.2 differs
only at the slow corner in func and bist, where the read of bit 4 at
0x09 and 0x0A becomes the worst path.

.. list-table:: Worst slack, release 1.1 against release 1.2
   :header-rows: 1

   * - Mode
     - Corner
     - Setup 1.1
     - Setup 1.2
     - Hold 1.1
     - Hold 1.2
   * - func, bist
     - slow
     - +0.302
     - +0.088
     - +0.238
     - +0.238
   * - func, bist
     - typical
     - +2.954
     - +2.954
     - +0.132
     - +0.132
   * - func, bist
     - fast
     - +3.513
     - +3.513
     - +0.071
     - +0.071
   * - scan_shift
     - slow, typical, fast
     - +1.580, +3.904, +5.039
     - +1.580, +3.904, +5.040
     - +0.238, +0.132, +0.071
     - +0.238, +0.132, +0.071
   * - scan_capture
     - slow, typical, fast
     - +1.580, +3.904, +5.040
     - +1.580, +3.904, +5.040
     - +0.238, +0.132, +0.071
     - +0.238, +0.132, +0.071

The endpoints that the ECO changed have the slack below in func mode
(flow/eco_paths.tcl with the sign-off parasitics; doc/generated/rev2/eco.rst).

.. list-table:: Slack at the ECO's endpoints (ns)
   :header-rows: 1

   * - Endpoint
     - Setup slow
     - Hold fast
   * - IRQ_STATUS bit 4 (spare_6_4_dff_1/D)
     - +2.738
     - +0.158
   * - IRQ_EN bit 4 (spare_5_4_dff_1/D)
     - +2.486
     - +0.378
   * - strobe register (spare_5_4_dff_0/D)
     - +3.998
     - +0.221
   * - reset of the new flip-flops
     - +3.433
     - +1.160
   * - irq
     - +5.233
     - +0.381
   * - read_shift[0], [1], [4]
     - +1.166, +0.751, +0.086
     - +0.588, +0.278, +0.266
   * - IDCODE bits 28 and 29
     - +42.545, +42.838
     - +0.252, +0.250

Power and static drop, from the same runs, are given below.

.. list-table:: Power and drop
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Power at the workload
     - 81.18 mW
     - 81.24 mW
   * - Drop on VDD (limit 1.6%)
     - 1.185%, 14.2 mV
     - 1.220%, 14.6 mV
   * - Drop on VSS
     - 0.820%, 9.84 mV
     - 0.820%, 9.84 mV

Both VDD figures are at rebuffer11745 (1617.6, 1342.1) um, at the
register file's region, where the ECO's spares in groups 5_4 and 6_4
now switch.


5 Bench
=======

The bench patch adds the release 1.2 checks to the twelve released runs
and changes seven released lines, each because release 1.2 changes the
value: IDCODE 0x1DFE0001 to 0x2DFE0001, the IRQ_EN read-back mask 0x000F
to 0x001F, the three ID checks 0xDFE1 to 0xDFE2, the end-of-stream
IRQ_STATUS check (bit 4 set after a good boundary or cleared by the
checker, still on all 16 bits) and the netlist smoke bench's ID. Two
released checks are narrower: in the scan run the irq-low check is off
from the moment SEGMENT is enabled until the reset that ends scan mode
(about 10 us in which irq is meant to be high), and the scan run's
watchdog is 0.1 ms longer, for the wait for a good boundary.

The added checks count one irq per good boundary against SEG_COUNT in
workload (ADAPT 1, 4 interrupts), syncfault (2, none at its 5 bad
boundaries) and levels (ADAPT 0, 3), with SEG_COUNT and MSE new at
each; irq rises exactly two core cycles after the lock pin where lock
changes with MSE. The spi run checks the enable, the read-back at 0x09
and 0x0A, a clearing write on the event's cycle (the event wins) and
one cycle later, and the scan run checks irq low in scan mode and both
bits 0 after the reset that ends it. 16 planted faults of the new logic
are in the release 1.2 configuration; each fails the bench.

6 Not checked
=============

- The drc check of trials 34a to 34d and 34c's frozen figures were not
  run; 34c was judged by its frozen check alone.
- Release 1.2 holds TopMetal1 and TopMetal2 but not Metal5: five nets
  lose Metal5 wiring, which the router draws anew below it.
- The bench's scan run checks irq low in scan mode and the bits 0 after
  scan, but not that the flip-flops are off the chains; the capture
  simulation covers that, in Poppy only, since the capture bench stops
  at the TAP's instruction capture in Verilator.
- No hand-off view of release 1.2 was compared with release 1.1's
  beyond the GDS.

