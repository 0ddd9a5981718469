.. ----------------------------------------------------------------------
.. r11_release.rst    Release 1.1 layout runs and sign-off
.. ----------------------------------------------------------------------

======================================================================
Release 1.1: spare cells, read-register bands and a clean placed route
======================================================================

Release 1.1 revises the base layers of release 1.0 on the same RTL,
testbench and vectors. Every read register now stands in a band at its
macro's DOUT pins, 44 spare-cell groups stand on a tile grid, and the
register file is held in one region, so that the placed global route
has no overflow. The trials below were judged at the placed global
route. The chosen layout was built as run 31 from an empty build folder
on a clean checkout, and, after the filler and fill changes of section
4, as run 33, which is release 1.1.

1 Placement trials
==================

Run 29, release 1.0, left 481 of its 784 DOUT bits more than 50 um from
their registers, and its placed global route overflowed 170 times. The
read registers were fixed first, in the three rows beyond each macro's
pin halo (flow/read_bands.tcl), with 32 spare groups beside them
(trial 30a). The placed overflow fell to 14, 13 of them in the 182 um
gap between strip FF0 and the FFE gradient pair: the placer had moved
the 256 tap-enable flops of the register file into that gap (x 797 to
964 um, y 287 to 764 um in core coordinates). The gcells there carried
the sample line, channel FF's read data and the register file's
settings:

.. code-block:: none

   violation type: Vertical congestion
     srcs: ... net:u_core.u_spi_regs.cfg_q0\[12\] net:u_core.u_spi_regs.cfg_q1\[10\] ...
     comment: capacity:21 usage:22 congestion:1
     bbox = (1339.2000, 799.2000) - (1346.4000, 806.4000) on Layer -

The register file was then held in one placement region. The table
gives the placed global route of each trial. Under the SPI pads, in
channel F3, the region pushed the FB4 lanes and the decision line out of
the channel (the FBE flops' mean y fell from 1,528 to 1,106 um), and
their wires then ran back round the column. Between the gradient pairs,
beside the lock monitor and the tracker that read its settings, the
region left the gap to its own wiring, and nothing overflowed.

.. list-table:: Placed global route of the trials
   :header-rows: 1

   * - Trial
     - Register file
     - Overflow
   * - run 29
     - free (split about u_gff_pong)
     - 170
   * - 30a
     - free (tap enables in the gap)
     - 14
   * - 30b
     - region over all of channel F3, (24, 1532) to (744, 1693) um
     - 2,105
   * - 30c
     - region in F3's west 306 um
     - 3,577
   * - 30d
     - region of 400 x 291 um between the gradient pairs
     - 0

Trial 30d became run 30, which ran to the GDS with 0 overflow at the
placed global route, 1 at the router stage and 0 violations after
detailed routing.

2 ECO margins (run 30)
======================

Run 30 met timing at sign-off, but below release 1.0's worst slack: a
quick sign-off run of the slack and electrical groups gave +0.069 ns
setup at the slow corner and +0.031 ns hold at the fast one, against
+0.155 and +0.047 ns. The ECO stage had read +0.115 ns on the same
setup path and repaired nothing, because its margin was 0.05 ns:

.. code-block:: none

   Startpoint: u_core.u_coef_ctrl.cap_bank[2][2]$_DFF_P_
   Endpoint:   u_core.u_coef_ctrl.capp[12]$_DFF_P_
     155.7361    2.0050    1.5943    6.5262 ^ _45387_/Y (sg13g2_a22oi_1)
      63.8209    1.4672    1.8414    8.3677 v _45389_/Y (sg13g2_nand4_1)
                                        0.0688   slack (MET)

An AOI cell of the debug capture drives 156 fF with a 2 ns edge there,
and on such an edge the ECO's extraction reads the path 0.046 ns faster
than sign-off does. The ECO's margins are now 0.25 ns for setup and
0.06 ns for hold (e3370ed), which cover that difference and keep the
worst slack of release 1.0. With them, and with 44 spare groups (a tile
gets a group when 40% of it is free rows), run 30e gave +0.257 ns setup
and +0.077 ns hold at sign-off.

3 SPI front end (run 30f)
=========================

With the register file in the east half, the spi_miso register stood
about 1.3 mm from its pad, and the spi_miso output path, the worst of
every mode's port paths, fell from +1.221 ns (run 29) to +0.884 ns at
the slow corner. The SPI front end (58 flops: the pad synchronizers,
the frame and read shift registers and spi_miso) now has a region of
its own under the four SPI pads (5511765). In run 30f the spi_miso path
is no longer the worst port path, which is now the lock output at
+1.580 ns, and setup and hold read +0.302 and +0.071 ns.

4 DRC time and fill (runs 31 to 33)
===================================

Plain make signoff on 686bd48 ran the drc check into its time-out on a
slower machine: the first part of the kit's extra rules (extra0) had not
finished after 180 minutes. A copy of that part with KLayout's profiler,
run as sign-off runs it (one thread, flat) on the GDS of run 29, took
4,827 s here, 3,886 s of them in 30 calls of one enclosure check. A
copy that stamps each rule's time gave 3,677 s of 4,660 s to Act.c.
The rows had been filled with the 1- and 2-site fill cells alone,
274,699 sg13g2_fill_2 and 12,368 sg13g2_fill_1. Each draws an Activ
finger that touches the tie rail, so each row's Activ merges into one
comb (1.34 million points over the die, the largest of 10,936), and
Act.c measures every gate of a row against its whole comb: on crops of
400 and 800 um square it took 30.6 s and 243 s. The metal fill is not
the cost: extra0 reads only the Activ and GatPoly fill, and without any
fill box it took 2 s less. Without the fillers the deck took 433 s, and
with them regrouped into cells of 8 and 4 sites 1,255 s.

The flow now fills the rows with sg13g2_fill_8 and sg13g2_fill_4 first
(df6213f), which gives 92,737 fillers. The routed netlist and the SPEF
came out byte-equal to run 31's. A drc run of the sign-off command on
that layout (trial 30g) took 1,706 s in all, extra0 1,507 s, against
5,175 s for the drc check of run 31, whose extra0 ran beside the other
checks of its full run.

Both drc runs failed one density window on two layers, the window from
(400, 400) um that holds a fifth of the keep-out corner: Metal2 at 24.93% and Metal4
at 23.59% against 25%. The flow's own fill of Metal4 and the project's
of Metal2 left too little there once the read registers and the spares
had moved cells and wires. The GDS fill now covers Metal4 as it does
Metal2, and the small boxes of Metal2 to Metal4 take two more lattices,
shifted by half a pitch along one axis each (447afb0). The window then
reads 25.14%, 25.11% and 29.62% on Metal2, Metal3 and Metal4, by a count
of the drawn area that gives the kit's figures on the old GDS. Run 32,
started before that change, was stopped, and run 33 rebuilt the chip
with it.

Sign-off now runs with patience 8. It multiplies every time-out, so
extra0's 180 minutes at patience 3 become 480 minutes.

.. list-table:: Time of the first part of the extra DRC rules
   :header-rows: 1

   * - GDS
     - Fillers
     - extra0 (s)
     - Source
   * - run 29
     - about 280,000 of 1 and 2 sites
     - 6,624
     - recorded run of release 1.0
   * - run 29
     - same
     - 4,827
     - profiled copy, alone
   * - run 31
     - same
     - 4,695
     - full run of run 31 with --record (not kept), beside the other checks
   * - trial 30g
     - 92,737 of 8, 4, 2 and 1 sites
     - 1,507
     - drc run of the sign-off command
   * - run 33
     - same, with the new Metal fill
     - 1,672
     - recorded run

5 Release 1.1 against release 1.0
=================================

The table compares the recorded run of run 33 with that of run 29,
release 1.0. Timing is the worst over all paths of each mode, ports
included, as the generated timing table gives it.

.. list-table:: Release 1.0 and release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 29)
     - Release 1.1 (run 33)
   * - Setup, slow, func and bist
     - +0.155 ns
     - +0.302 ns
   * - Setup, slow, scan_shift and scan_capture
     - +1.221 ns (spi_miso output)
     - +1.580 ns (lock output)
   * - Hold, fast, every mode
     - +0.047 ns
     - +0.071 ns
   * - Static drop, VDD and VSS, func
     - 0.95% (11.4 mV), 0.76% (9.1 mV)
     - 1.18% (14.2 mV), 0.82% (9.8 mV)
   * - Power in the workload window
     - 80.8 mW (clock 10.7 mW)
     - 81.2 mW (clock 9.9 mW)
   * - Signal wire length
     - 3,631,750 um
     - 3,618,731 um
   * - Hold buffers
     - 173, with 2 ECO load buffers
     - 758, with 1 ECO load buffer
   * - Standard cells, final layout
     - 41,485
     - 43,320 (42,572 without the spares)
   * - Cell area
     - 694,300 um2
     - 712,462 um2
   * - Scan stitching, global route
     - 2.02%
     - 1.89%
   * - Placed global route overflow
     - 170
     - 0
   * - Router stage global route overflow
     - 305
     - 2
   * - DOUT bits over 50 um from their register
     - 481 of 784
     - 0 of 784 (worst 35.27 um)
   * - core_clk tree wire
     - 149,631 um
     - 164,726 um

6 Figures that got worse
========================

Static drop rose from 0.95% to 1.18% on VDD. The worst node stands at
(1617.6, 1342.1) um, 6 um above the register file's region, under a
cluster of the tree's leaf buffers (clkbuf_leaf_680 and 681) and the
reset repeaters of the register file. Binned over 200 um squares the
drop reads the same as in release 1.0 (10.2 against 10.1 mV at the
worst bin), so the rise is that one cluster, which the region's 400
flops drew together. It stays under the limit of 1.6%, and no change
was made for it.

Power rose by 0.4 mW (0.5%), all of it switching power (18.6 against
17.1 mW) of the longer nets from the fixed read registers to their
lanes and of the hold buffers. The clock tree draws 0.8 mW less.

The hold buffers rose from 173 to 758. Of the 758, 495 drive macro
inputs (release 1.0: 50), 95 scan data inputs, 65 flop data inputs and
103 other pins. Before the ECO the layout held +0.003 ns at the fast
corner, against +0.045 ns in release 1.0, because the tree reaches the
macros with less advance there: 0.260 to 0.361 ns over their wrapper
registers, against 0.286 to 0.386 ns (u_fbbank3: 0.260 against 0.336).
The ECO then repairs every endpoint under its hold aim of 0.06 ns, where
the ECO of release 1.0 repaired no hold. A larger advance would take
these buffers back at the cost of hold on the DOUT paths, whose
registers now stand within 35 um of their pins; it was not tried.

The cells of the final layout rose by 1,835: the 748 spares, 585 hold
buffers, 281 clock buffers for the read registers along the macros'
pin edges (the core_clk tree grew by 15,095 um of wire), and repair
buffers.

7 Read registers before and after
=================================

make check-read-registers measures the Manhattan distance from every
DOUT pin to the D pin of its register on the final DEF. The table gives
each macro's bits, worst and mean distance and the bits over 50 um, on
run 29 (release 1.0) and run 33. On run 29, 306 bits reached their
register through a buffer; on run 33 none does.

.. list-table:: DOUT pin to read register (um)
   :header-rows: 1

   * - Wrapper
     - Bits
     - Worst, run 29
     - Mean, run 29
     - Over 50, run 29
     - Worst, run 33
     - Mean, run 33
     - Over 50, run 33
   * - u_fbbank0
     - 64
     - 553.73
     - 265.15
     - 58
     - 23.07
     - 21.18
     - 0
   * - u_fbbank1
     - 64
     - 295.73
     - 193.69
     - 64
     - 21.91
     - 20.02
     - 0
   * - u_fbbank2
     - 64
     - 442.17
     - 158.47
     - 44
     - 24.77
     - 22.42
     - 0
   * - u_fbbank3
     - 64
     - 360.55
     - 197.74
     - 64
     - 25.77
     - 23.42
     - 0
   * - u_fbbank4
     - 64
     - 203.91
     - 60.51
     - 35
     - 25.15
     - 22.80
     - 0
   * - u_ffbank0
     - 64
     - 209.99
     - 50.86
     - 12
     - 23.61
     - 21.26
     - 0
   * - u_ffbank1
     - 64
     - 328.61
     - 117.50
     - 40
     - 24.25
     - 21.90
     - 0
   * - u_gfb_ping
     - 64
     - 1130.96
     - 91.22
     - 32
     - 32.41
     - 20.52
     - 0
   * - u_gfb_pong
     - 64
     - 1017.78
     - 83.70
     - 23
     - 33.23
     - 21.34
     - 0
   * - u_gff_ping
     - 64
     - 429.52
     - 119.95
     - 36
     - 33.69
     - 21.80
     - 0
   * - u_gff_pong
     - 64
     - 566.02
     - 229.07
     - 49
     - 35.27
     - 23.81
     - 0
   * - u_kcov
     - 48
     - 421.99
     - 143.10
     - 18
     - 25.39
     - 23.50
     - 0
   * - u_kstate
     - 32
     - 65.73
     - 35.52
     - 6
     - 25.39
     - 23.51
     - 0
   * - all
     - 784
     - 1130.96
     - 138.20
     - 481
     - 35.27
     - 22.03
     - 0

8 Run 33 and its recorded run
=============================

Run 33 (fe8f660) ran from synthesis to the filled GDS in 382 s on a
clean checkout with an empty build folder, with the specification
folder beside it. Its netlist and SPEF are byte-equal to those of runs
31 and 30g, so its timing, drop and power are theirs. Plain ``make
signoff SIGNOFF_FLAGS=--record`` on it took 2,310 s, and every step
passed:

.. code-block:: none

   PASS  lvs          28 of 28 items passed, 1012 s
   PASS  drc          3 of 3 items passed, 2281 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mirabelle_dfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   Spares: PASS (44 groups, 748 cells, 1232 inputs tied)
   signoff: 2309 s, logs in build/flow/steps/signoff
   11 passed, 0 failed

The drc check, with the main, extra and density rules, took 2,281 s,
and its first extra part 1,672 s, against a time-out of 480 minutes
(28,800 s) at patience 8; the whole run took 2,310 s against 5,212 s
for run 31's. The recorded figures stand in runs/signoff.csv and the
generated tables in doc/generated.

Not run or not checked: a larger macro clock advance against the hold
buffers, and a region for the register file's clock leaves against the
drop at their cluster. The extra DRC time was measured on this machine
only; the slower machine that timed out release 1.0's run was not
available.

9 Release run
=============

Release 1.1 is commit 1e09464. Plain ``make signoff
SIGNOFF_FLAGS=--release`` on a clean checkout of it, with an empty build
folder and the specification folder beside it, took 2,489 s. It rebuilt
every stage from synthesis to a final DEF byte-equal to run 33's
(SHA-256 4baad0be281f), and its tables and recorded figures came out
equal to the committed ones:

.. code-block:: none

   PASS  drc          3 of 3 items passed, 1250 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mirabelle_dfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: 2052 s, logs in build/flow/steps/signoff
   11 passed, 0 failed

A release of over 10,000 cells leaves out the kit's extra DRC rules, so
they ran in the recorded run alone (section 8).

After the release, commit 25582c1 merged the row-occupancy code of the
read bands and the spare groups. The layout rebuilt from it gave a
final DEF and netlist byte-equal to run 33's, and the same fill boxes.
