.. ----------------------------------------------------------------------
.. physical.rst    Mirabelle-DFE physical description
.. ----------------------------------------------------------------------

====================================
Mirabelle-DFE physical description
====================================

1 Floorplan
===========

The chip is one flat level in IHP SG13G2: a square core inside a ring of
64 pads. The core holds the standard cells and the 13 SRAM macros, with
the southwest corner kept free. Signals are routed on Metal2 to Metal5;
the power grid uses Metal1, Metal5 over the macros, TopMetal1 and
TopMetal2.

1.1 Core and die
----------------

The core is sized at the floorplan stage for 52% utilization of standard
cells and macros, the keep-out corner included in the core area. Flops
count at the area of the scan flops that replace them in the same stage.
The side is also never less than the macro row of strip FF0 and the FFE
gradient pair: the 24 um west lane, the strip (784.48 um), a gap of at
least 182 um and the pair (702.83 um), 1693.31 um in all. The gap is the
only way north for the east half's upright wires beside the
back-to-back strips FF0 and FB0, and 166 um of it overflowed at
placement (layout run 15). The larger of the two sides is rounded up to
a whole number of 30.24 um steps, the least common multiple of the site
width (0.48 um) and the row height (3.78 um), so that rows fill the core
exactly. The floorplan check fails on a gap under 182 um.

The die adds 360 um on each side of the core: 70 um for the seal ring,
70 um for the bond pads, 180 um for the pad row and 40 um for the core
ring. The die's lower left corner stands at the origin, so that the DEF,
the GDS and the hand-off LEF share one outline. Rows are laid on a grid of
whole sites (0.48 um) and rows (3.78 um) from the origin, and the core
corner is the first grid point at least 360 um inside the die, at
(360.00, 362.88) um. The north margin is therefore 357.12 um, which
leaves 4.12 um between the core ring (33 um wide with its offset) and the
pad row.

.. list-table:: Core and die of release 1.3 (layout run 39)
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells, at scan flop area
     - 600,975 um2 (release 1.2: 610,830 um2)
   * - Macros
     - 858,829 um2
   * - Core side at 52%
     - sqrt(1,459,804 / 0.52) = 1675.5 um
   * - Macro row
     - 24 + 784.48 + 182 + 702.83 = 1693.31 um
   * - Core side, rounded
     - 56 x 30.24 = 1693.44 um
   * - Gap from strip FF0 to the FFE gradient pair
     - 182.13 um
   * - Utilization at the floorplan
     - 50.9%
   * - Die side
     - 1693.44 + 2 x 360 = 2413.44 um
   * - Die area
     - 5,824,693 um2 (5.82 mm2)
   * - Core corner
     - (360.00, 362.88) um

The die area of this outline is a goal of the sign-off limits.

1.2 Keep-out corner
-------------------

The southwest 400 x 400 um of the core, (360.00, 362.88) to
(760.00, 762.88) um on the die, holds no shape of any layer. It is a hard
placement blockage and a routing obstruction on Metal1 to TopMetal2, so
the router stays out and the grid generator ends the TopMetal1 and
TopMetal2 stripes at its edge. Its rows are removed, so it has no Metal1
rails and no fillers, and all metal fill is removed from it after the
density fill. The corner is defined once, by KEEPOUT_SIDE in the flow
settings and the core corner; the finish stage writes its box
(keepout.box), which the GDS fill and the keep-out check read. The
check (flow/check_keepout.py, make check-keepout) fails on any shape in
the corner of the final GDS; on the GDS of layout run 25 it found 2,594,
the TopMetal1 and TopMetal2 stripes with their vias and fill.

2 Pad ring
==========

Every side carries its pads of the interface description, section 1,
spread evenly between the two corner cells: the row between the corners
(1773.44 um) is cut into one slot per pad and each pad is centred in
its slot. No two pads abut, and I/O fillers close every gap. Every pad
carries a 70 x 70 um bond pad (bondpad_70x70) on its outer end. The bond
pads are instances of the chip top (u_bond_<pad>, beside u_pad_<pad>),
so that the synthesized and the final netlist hold the same cells. A
signal bond pad is on its port's net, and a supply bond pad joins its
rail in the layout's global connection.

.. list-table:: Pads by side, in order (south and north west to east, west and east south to north)
   :header-rows: 1

   * - Side
     - Pads
     - Slot
   * - West
     - vdd_w0, vss_w0, smp_data0 to 5, iovdd_w0, smp_data6 to 9,
       smp_valid, iovss_w0, smp_seg_sync, smp_fld_sync, sym_clk
     - 98.5 um
   * - East
     - out_soft0 to 3, vdd_e0, out_soft4 to 7, iovdd_e0, out_soft8, 9,
       out_dec0, 1, iovss_e0, out_dec2, out_valid, out_seg_sync,
       out_fld_sync, vss_e0
     - 88.7 um
   * - North
     - vdd_n0, spi_sclk, spi_cs_n, spi_mosi, spi_miso, vss_n0,
       iovdd_n0, irq, lock, test_mode, iovss_n0, vdd_n1, tck, tms, tdi,
       trst_n, tdo, vss_n1
     - 98.5 um
   * - South
     - vdd_s0, vss_s0, iovdd_s0, core_clk, rst_n, iovss_s0, vdd_s1,
       vss_s1
     - 221.7 um

The core supplies of the west and south sides face the keep-out corner,
which no signal can cross. The west I/O supplies stand in front of the
back-to-back strips u_ffbank0 and u_fbbank0, and u_fbbank3 and
u_fbbank4, so that most sample pads face a channel. Pad instances are named u_pad_<port>, with
bus bits as u_pad_smp_data0, and supply pads u_pad_<net>_<side><k>.

3 Macros
========

3.1 Placement
-------------

All pins of every macro lie on its bottom edge, so a macro placed R0
faces its pins south and one placed MX faces them north. The seven
64 x 64 coefficient strips (784.48 x 64.36 um) form one column 24 um
inside the west edge, in pairs that face a shared channel. Strips that
stand back to back keep one row (3.78 um) between them, because their
edge shapes break the kit's Metal2 spacing and PWell width (M2.b,
NW.b1) when they abut. The gradient
pairs (702.83 x 136.97 um) stand on the east edge, each facing one
channel, and the Kalman macros stand on the south edge east of the
keep-out. The FFE gradient pair ends 10 um below strip FF0. Centred on
channel FF, as it stood up to run 27, its upper macro faced the
back-to-back strips FF0 and FB0 across a gap of 182 um, which was then
the only way north for the upright wires of the east half, and the
placed global route overflowed there (4 gcells); moved down, it leaves
that row open and the overflow is 0.

The table below gives each macro's lower left corner in core
coordinates, as the macro script places it.

.. list-table:: Macro places
   :header-rows: 1

   * - Macro
     - Orient
     - Place (um)
     - Pins face
   * - u_ffbank1
     - MX
     - (24.00, 400.00)
     - channel FF
   * - u_ffbank0
     - R0
     - (24.00, 714.36)
     - channel FF
   * - u_fbbank0
     - MX
     - (24.00, 782.50)
     - channel F1
   * - u_fbbank1
     - R0
     - (24.00, 1026.86)
     - channel F1
   * - u_fbbank2
     - MX
     - (24.00, 1095.00)
     - channel F2
   * - u_fbbank3
     - R0
     - (24.00, 1389.36)
     - channel F2
   * - u_fbbank4
     - MX
     - (24.00, 1457.50)
     - channel F3
   * - u_gff_pong
     - MX
     - (990.61, 310.42)
     - FFE gradient channel
   * - u_gff_ping
     - R0
     - (990.61, 567.39)
     - FFE gradient channel
   * - u_gfb_pong
     - MX
     - (990.61, 1299.50)
     - FBE gradient channel
   * - u_gfb_ping
     - R0
     - (990.61, 1556.47)
     - FBE gradient channel
   * - u_kstate
     - MX
     - (400.00, 0)
     - Kalman channel
   * - u_kcov
     - MX
     - (936.64, 0)
     - Kalman channel

3.2 Channels
------------

Channel widths follow from the cells placed in them and from the
wiring that leaves them through their ends. The FBE channels were
widened from 120 um after the first global routes overflowed along
them. F2 took 50 um from F3 while the fifth bank held no tap; at
FB_TAPS = 164 bank 4 holds four taps in one word, so its four lanes in F3
need few cells and the channels stay as they are.

.. list-table:: Channels
   :header-rows: 1

   * - Channel
     - Between
     - Width
     - Holds
   * - FF
     - u_ffbank1, u_ffbank0
     - 250 um
     - input FIFO, sample line, FFE lanes
   * - F1
     - u_fbbank0, u_fbbank1
     - 180 um
     - FBE lanes of banks 0 and 1
   * - F2
     - u_fbbank2, u_fbbank3
     - 230 um
     - FBE lanes of banks 2 and 3
   * - F3
     - u_fbbank4, north edge
     - 171.6 um
     - FBE lanes of bank 4, decision line
   * - FFE gradient
     - u_gff_pong, u_gff_ping
     - 120 um
     - FFE gradient lane
   * - FBE gradient
     - u_gfb_pong, u_gfb_ping
     - 120 um
     - FBE gradient lane
   * - Kalman
     - u_kstate, u_kcov, u_gff_pong
     - 191.6 um
     - tracker

The gradient macros leave 143.9 um of the east half free beside them
and u_kcov leaves 160.3 um to the east edge, for north-south wiring:
Metal5 runs east to west and the macros block Metal1 to Metal4, so no
signal crosses a macro from north to south.

3.3 Halos and blockages
-----------------------

Each macro has a halo of 10 um on its pin edge and 5 um on its other
edges. The last 60 um of channels FF, F1 and F2 before their east ends
are soft placement blockages, which keep global placement from filling
the channel mouths.

3.4 West lane
-------------

Placement spreads the logic of one unit over neighbouring channels, so
about 750 nets join cells on both sides of a back-to-back pair of
strips. They can pass a pair only at its ends, and the west end is the
shorter way for most of them. With the column at the west edge, the
40 um ring gap alone took them: about 120 upright tracks on Metal2 and
Metal4 at the capacity kept back among the cells, against some 180
nets at each pair.

The column therefore stands 24 um off the core's west edge. The lane
between the edge and the column, from the keep-out up to the column's
top (1521.86 um), is a hard placement blockage and holds wires only.
Lane and ring gap have no pins, so global routing keeps no capacity
back on their upright layers, and the west end of each pair offers
about 250 tracks. A wider lane narrows the way east of the column,
between the strips' east ends and the gradient macros: a lane of 40 um
left 235 of overflow there.

3.5 Cells fixed before placement
--------------------------------

Three groups of cells are placed by script after the rows are cut at
the macros and before global placement, so that the placer builds the
rest of the logic round them.

Each macro's read registers (784 flops, every DOUT bit of the 13 macros,
both ports of the two-port macros) stand in a band of the three rows
just beyond the 10 um pin halo, each at the x of its pin. The read
access takes 5.4 ns of the 6.667 ns cycle, so the register must be
within 50 um of its pin (Manhattan, pin to D pin). A strip's 64 bits at
an 11.24 um pitch need two of the three rows for 18.24 um scan flops.
make check-read-registers measures every bit on the final DEF.

Spare-cell groups stand on a grid of 8 x 8 tiles of 211.68 um over the
core. The mix below covers most small fixes in metal alone: inversion
and gating, a select, a parity, a drive for a long net, a register and
a gated clock. Four tie cells of the group hold every input low, with
at most eight loads each, and the outputs stay open. A group sits in
the two neighbouring rows nearest its tile's middle that have room for
it outside macros, halos, blockages and channel mouths. A tile gets a
group when at least 40% of it is free rows, so that the spares stay
near 2% of the cells. A tile that is mostly macro leaves its logic to
the group of a neighbouring tile. The groups are fixed and kept from
every repair, and no spare stands on a clock net or a scan chain.

.. list-table:: Spare group
   :header-rows: 1

   * - Kind
     - Cell
     - Count
   * - nand2, nor2, inv
     - sg13g2_nand2_1, sg13g2_nor2_1, sg13g2_inv_1
     - 2 each
   * - a21oi, mux2, xor2
     - sg13g2_a21oi_1, sg13g2_mux2_1, sg13g2_xor2_1
     - 1 each
   * - buf
     - sg13g2_buf_4
     - 1
   * - dff
     - sg13g2_dfrbp_1 (reset held low)
     - 2
   * - cgate
     - sg13g2_slgcp_1
     - 1
   * - tielo
     - sg13g2_tielo
     - 4

The generated table of spare groups lists every group and every cell
with its place, for a later metal change. make check-spares confirms on the final
DEF and netlist that every spare input is tied within its group, every
output is unloaded and every cell lies inside its tile.

The register file and its SPI front end are held in two placement
regions, which other cells may share. The register file's 400 flops
(settings, tap enables, status counters and interrupts) stand between
the gradient pairs, in a region of 400 um by twice their area at 50%
density, 10 um east and 15 um north of the northwest corner of
u_gff_ping. The lock monitor and the tracker, which read the settings,
are placed beside it. The front end's 58 flops (pad synchronizers,
frame and read shift registers, spi_miso) stand under the four SPI pads
along the north edge. The table gives both regions in core coordinates.

.. list-table:: Placement regions
   :header-rows: 1

   * - Region
     - Cells
     - Lower left (um)
     - Upper right (um)
   * - spi_regs
     - u_core.u_spi_regs storage flops
     - (1000.6, 719.3)
     - (1400.6, 973.4)
   * - spi_front
     - u_core.u_spi_regs front-end flops
     - (68.0, 1654.1)
     - (443.0, 1693.4)

Without a region the placer split the register file about u_gff_pong
(layout run 29) or put the tap enables into the 182 um gap between
strip FF0 and the FFE gradient pair, which carries channel FF's
connections east and the east half's north-south wiring, and which then
overflowed. With the register file out of it the gap is kept at 182 um,
and its gcells stay under their capacity at the placed global route. A
region for the whole register file under the SPI pads, in channel F3,
pushed the FB4 lanes and the decision line out of that channel: the
placed global route overflowed 2,105 times with the region across F3
and 3,577 times with it in F3's west 306 um.

4 Power grid
============

4.1 Structure
-------------

The table below lists the layers of the grid.

.. list-table:: Grid layers
   :header-rows: 1

   * - Layer
     - Shape
     - Width
     - Pitch
   * - TopMetal1, TopMetal2
     - core ring, VDD and VSS, 4 um off the core, 5 um apart
     - 12 um
     - -
   * - TopMetal2
     - horizontal stripes, first 37 um into the core
     - 6 um
     - 150 um
   * - TopMetal1
     - vertical stripes, first 40 um into the core
     - 6 um
     - 150 um
   * - Metal5
     - horizontal stripes over each SRAM, joined to its Metal4 supply
       pins (VDD!, VDDARRAY!, VSS!) and to TopMetal1
     - 2 um
     - 20 um
   * - Metal1
     - rails along the cell rows, ending at the core edge, joined to
       TopMetal1 by stacked vias two cuts wide on the routing tracks
     - 0.44 um
     - 3.78 um

The six VDD and six VSS core pads are joined to the ring. The ring
takes 4 + 12 + 5 + 12 = 33 um of the 40 um between core and pad row.
TopMetal2 beside a line wider than 5 um needs 5 um of space where the
two run side by side for more than 50 um (the kit's recommended rule
TM2.bR), so the ring's halves stand 5 um apart, and the horizontal
stripes start 3 um lower than the upright ones. The northmost stripe
then ends 1690 um into the core and keeps 7.44 um from the ring. make
check-wide-space holds the final GDS to the rule, because the kit's deck
misses a pair of two wide lines, which is how the ring and stripes meet.
The rails are not run on to the ring, because each rail would then drop
a via stack on Metal2 to Metal5 under both ring sides, every 7.56 um,
and close the ring gap to the upright wires that pass the strips there
(section 3). The outermost rail ends take their current from the first
TopMetal1 stripe, 40 um in. The five TopMetal1 and the five TopMetal2
stripes that would cross the keep-out corner (section 1.2), three of VDD
and two of VSS on each layer, stop short of it: the upright ones near
its north edge, the horizontal ones at the first upright stripe of
their net east of it (772 and 847 um). They are fed from the ring at
their north or east end only.

4.2 Static drop
---------------

The limit is 1.6% of the supply (19.2 mV at 1.2 V) on each net at the
workload power. The grid is sized for an estimated 150 mW, which gives
125 mA, or 21 mA for each of the six pads of a net. The placed netlist
reports 113 mW at an input activity of 0.1, before the clock tree, of
which the macros take 98 mW; the estimate leaves a third on top for the
clock tree and is to be replaced by the workload figure once the layout
is routed.

.. list-table:: Estimated drop on VDD at 150 mW
   :header-rows: 1

   * - Part
     - Derivation
     - Drop
   * - Ring
     - 1934 um between the farthest two VDD pads, fed at both ends, at
       18 uA/um along the ring and 0.72 mOhm/um for both ring layers
     - 6.1 mV
   * - Stripe mesh
     - 0.21 Ohm/sq for both layers (0.021 and 0.0145 Ohm/sq over a
       25% fill), a square fed at its edges: 0.074 x 125 mA x 0.21 Ohm
     - 2.0 mV
   * - Metal1 rails
     - 75 um from a stripe at 0.24 uA/um and 0.31 Ohm/um
     - 0.2 mV
   * - Vias
     - stacked vias at every rail and stripe crossing
     - about 0.5 mV
   * - Total
     - 
     - 8.8 mV (0.73%)

The margin of two to the limit covers the uneven current of the
macros, which draw most of the power and feed only through the Metal5
stripes above them (about 6 mA a macro).

5 Clocking
==========

core_clk enters on the south side and sym_clk on the west side, both
through input pads; tck enters on the north side. No clock is divided
or generated in the chip. Each clock has a tree of its own, whose leaf
buffers drive at most 8 clock pins, the kit's fanout limit.

Registers whose enable is true in few cycles stand behind clock gates
(cell_clock_gate, sg13g2_slgcp_1), whose test enable is the scan enable,
so that every gated register shifts. Release 1.3 has 109 gates: the 37
of the filter, slicer, tracker, lock monitor and coefficient control,
and 72 that release 1.3 adds before 1,812 flops of the register file,
the FIFO storage, the BIST status chain, the macro wrappers' BIST
registers, the tracker's state and covariance read registers and debug
capture, and the coefficient write word. Each group's saving was
estimated from the per-instance power of layout run 35 before the RTL
changed (doc/generated/gating_estimate.rst). Before detailed placement
every gate is moved to the mean place of the registers that it clocks,
so that the tree builder hangs the buffers below it beside them and they
are gated too.

Each macro's clock arrives ahead of its wrapper registers, so that the
macros' input hold needs few delay cells. The tree builder takes the
advance as the macros' insertion delay, from run-time copies of their
Liberty that add it to each clock pin. Release 1.3 asks for 1.1 ns, up
from 0.8 ns: of 0.8 ns the tree gave 0.74 ns at the slow corner and
0.31 ns at the fast one (layout run 33), short of the A_ADDR hold of
about 0.34 ns there, and 495 hold buffers stood on macro inputs in
release 1.2. The register branch keeps its insertion delay.

Release 1.4 keeps the advance at 1.1 ns. At 6.667 ns the macro read
paths kept +1.365 ns of setup at the slow corner and the address,
enable and data paths +0.593 ns on the baseline (layout run 41), both
well above the register paths that set the period, and the macro
inputs kept +0.134 ns of hold at the fast corner. A shorter advance
would move read slack that no path needs to the inputs, and hold cells
back onto the macro inputs (351 of them at 0.8 ns on layout run 36).

On the baseline the 30 worst setup paths lost 0.300 ns on average to
skew (capture latency 2.07 to 2.16 ns, launch 2.31 to 2.48 ns): they
run from the bank read registers, on the register branch, to the
filters' registers behind their slot gates. Two tree settings meant to
balance that were tried and dropped. With skew on purpose allowed
(layout run 44) the tree builder declined it, because hold at the clock
gates is not checked, and built the same tree. With the skew bounded to
0.25 ns (run 46) the register skew stayed at 0.53 ns while the
insertion delay rose from 1.10 to 2.62 ns to 1.64 to 3.20 ns and the
clock wire from 193 to 209 mm. The paths were closed in the RTL and the
repairs instead (section 8.1), and the skew that remains on the worst
paths is given in the run record of release 1.4. The
insertion delay of each tree, as built, is given by the table Clock
insertion delay (doc/generated/clocks.rst), and the tree's buffers,
levels and power by the power table (doc/generated/power.rst).

After the tree, setup and hold are repaired with all four modes as
scenes of one session, and again after global route. Hold repair adds
cells only at ends under its margin. By default the repair also pads
ends that meet it, which on layout run 36 gave 414 hold buffers for 68
failing ends in the routed-database ECO, against 79 at the same worst
hold with only the failing ends taken.

6 Constraints
=============

6.1 Modes
---------

Each mode has a constraint file of its own in ``flow/sdc``; the files
share the board, port and crossing parts.

.. list-table:: Timing modes
   :header-rows: 1

   * - Mode
     - core_clk
     - sym_clk
     - tck
     - Held by case analysis
   * - func
     - 6.667 ns
     - 92.92 ns
     - 100 ns
     - test_mode = 0
   * - scan_shift
     - 50 ns
     - 50 ns
     - 100 ns
     - test_mode = 1, TAP instruction SCAN_MODE, rst_n = 1
   * - scan_capture
     - 50 ns
     - 50 ns
     - 100 ns
     - test_mode = 1, TAP instruction SCAN_MODE, smp_valid = 0
   * - bist
     - 6.667 ns
     - 92.92 ns
     - 100 ns
     - TAP instruction BIST_RUN

The TAP instruction is held at the Q pins of the instruction register.
core_clk runs at 6.667 ns (150 MHz) in func and bist. The 133 MHz grade
(7.519 ns) is the same silicon and is not timed apart, since setup met
at 6.667 ns holds at 7.519 ns and hold does not depend on the period.
The period stands once, as core_period in ``flow/sdc/core_period.sdc``,
which every mode reads. Setup uncertainty is 0.2256 ns on core_clk
(3% of 7.519 ns, 3.4% of 6.667 ns), 2.788 ns on sym_clk, 3.0 ns on tck
and 1.5 ns on the scan clocks, hold uncertainty 0.05 ns. Cells and nets
are derated by 5% early and late. Every input is driven by sg13g2_buf_8
and every output loaded with 10 pF. The fanout limit is 8.

6.2 Port budgets
----------------

All budgets are pin budgets, counted from the clock at its pad. The
sample and symbol budgets are those of the interface description; the
JTAG and scan budgets are derived below.

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Modes
     - Clock
     - Input delay (min, max)
     - Output delay (min, max)
   * - smp_*
     - func, bist
     - sym_clk
     - 2, 40 ns
     - -
   * - out_*
     - func, bist
     - sym_clk
     - -
     - 0, 47.92 ns
   * - tdi, tms
     - all
     - tck rise
     - 10, 60 ns
     - -
   * - tdo
     - all
     - tck fall
     - -
     - 0, 60 ns
   * - smp_* (scan in on smp_data[7:0], scan enable on smp_valid)
     - scan_shift, scan_capture
     - core_clk and sym_clk
     - 2, 20 ns
     - -
   * - out_* (scan out on out_soft[7:0])
     - scan_shift, scan_capture
     - core_clk and sym_clk
     - -
     - 0, 25 ns

The JTAG tester changes TDI and TMS on the falling edge of the 100 ns
tck and has them valid within 10 ns of it, so they are valid 60 ns after
the rising edge on which the TAP samples them. They are taken to hold
for at least 10 ns after that edge, well short of the 50 ns to the next
falling edge. TDO leaves on the falling edge and is strobed on the next
rising edge with 10 ns of setup, so it is due 40 ns after the falling
edge, an output delay of 60 ns against the falling edge.

The scan tester works at 20 MHz. It changes its inputs no earlier than
2 ns after each rising edge and has them valid at 20 ns, which leaves
30 ns less the pad delay to the first flop of a chain. It strobes the
outputs 25 ns after the edge, half the period, which leaves the chain's
last flop and the scan-out mux 25 ns. A chain may begin or end in
either clock domain, so the scan ports are timed against both clocks.

6.3 Crossings and asynchronous pads
-----------------------------------

Every crossing of specification 3.3 is bounded by a maximum delay of
one core_clk period (core_period, 6.667 ns) that ignores clock latency,
with no hold check. The SPI inputs and test_mode are bounded in the same
way. rst_n takes the reset bound of its mode: one core_clk period in
func and bist, where it enters a two-stage synchronizer, and the 50 ns
scan period in scan_shift and scan_capture, where the reset bypass
drives every flip-flop's reset pin from the pad and the tester moves
rst_n only on a scan clock edge. Bounded by 6.667 ns, that path would
fail by 0.044 ns at the slow corner (rst_n to
u_spi_regs.cfg_tap_en[95]). The level outputs spi_miso, irq and lock,
which an outside clock of no fixed phase reads, are bounded by one
core_clk period too. trst_n is bounded to one tck period.
These ports carry an input or output delay of 0 only to name a clock
for the constraint checks.

In scan_shift core_clk and sym_clk are one synchronous pair, so that
shift paths through the lockup latches are checked for setup and hold.
In scan_capture only one clock pad pulses per pattern (specification
7.1), so register paths between the two domains keep the functional
bound and have no hold check there; port paths stay timed against both
clocks.

7 Scan flops
============

Every core_clk and sym_clk flop is swapped for its scan twin
(sg13g2_dfrbp_1 to sg13g2_sdfrbp_1, sg13g2_dfrbpq_1 to sg13g2_sdfrbpq_1,
and so on) after the floorplan and before the power grid, under its own
name. The TAP's flops stay plain. Each scan flop's scan enable hangs on
the tree of u_scan_en_buf, which the floorplan keeps from buffer
removal together with u_scan_out0 to u_scan_out7.

The eight chains are stitched by location after global placement.
Chain i starts at the pad smp_data[i] and ends at u_scan_out<i>, and a
lockup latch (sg13g2_dllrq_1, its reset tied high) stands at each change
of clock domain. Each chain head takes its scan input through an AND
gate (u_core.u_scan_in_gate<i>) with scan enable. In func and bist the
pad carries a sym_clk sample and scan enable is low, so the gate holds
the head's scan input constant and no path from the pad into a core_clk
head is timed.

.. list-table:: Scan chains of layout run 29 (final layout, scan report)
   :header-rows: 1

   * - Item
     - Value
   * - Scan flops
     - 5446
   * - Chains
     - 8, of 680 to 681 flops
   * - Lockup latches
     - 6 on the final layout of run 29, where the chains change clock
       domain six times
   * - Stitch wiring, global route
     - 2.02% of all signal wiring on the final layout of run 29

8 Placement and routing
=======================

The table below gives the settings of placement and routing.

.. list-table:: Placement and routing settings
   :header-rows: 1

   * - Setting
     - Value
   * - Target density
     - 0.45
   * - Global placement
     - timing and routability driven
   * - Setup repair
     - after global placement and again after detailed placement,
       without pin swaps; behind the tree only on failing paths
   * - Slew limit of data nets in the repairs
     - 0.7 ns, set in the layout session alone (section 8.1)
   * - Signal layers
     - Metal2 to Metal5
   * - Routing tracks, Metal1 to Metal5
     - 0.48 um in x, 0.42 um in y, from the core corner
   * - Global routing capacity kept back among the cells
     - Metal2 40%, Metal3 30%, Metal4 and Metal5 15%
   * - Global routing capacity kept back in the west lane and the ring gap
     - Metal2 and Metal4 none, Metal3 30%, Metal5 15%
   * - Hold margin of the repairs
     - 0.1 ns
   * - Margins of the ECO on the routed layout
     - 0.25 ns setup, 0.06 ns hold, so that sign-off keeps release 1.0's
       worst slack (+0.155 ns setup at the slow corner, +0.047 ns hold at
       the fast one)
   * - Sizing in the ECO
     - after setup repair, cells sized down where a path keeps 0.42 ns
       of setup, then hold repaired again; taken back where the repair
       leaves less (section 8.1)
   * - Tie cells
     - one for each load from the stock repair, merged by the repairs
       where loads stand close; up to eight neighbouring pins of one
       macro share one tie cell, set after the scan swap
       (``flow/tie_share.tcl``)
   * - Antenna repair
     - after global route (5 rounds) and detailed route (3 rounds)
   * - Fill cells
     - sg13g2_fill_8, sg13g2_fill_4, sg13g2_fill_2 and sg13g2_fill_1, the
       widest first, no decap
   * - Metal fill in the database
     - the platform's fill rules on Metal1 to TopMetal2, none in the
       keep-out
   * - Fill of the GDS
     - Activ and GatPoly, and denser Metal1 to Metal3, in tiles outside
       every cell outline and the keep-out, to the kit's fill rules
   * - Seal ring
     - the kit's seal ring over the die

8.1 Repair at 150 MHz
---------------------

The repairs hold data nets to a slew of 0.7 ns (``flow/slew.tcl``,
DATA_MAX_TRANSITION), against the kit's limit of 2.507 ns. The limit is
set in the layout session before placement repair, behind the tree, at
global route and in the ECO, and never in the mode files that sign-off
reads: there it would also hold the output pads' board-side pins, whose
slews of 2 to 4 ns into 5 to 10 pF no repair can reach. On the
baseline (layout run 41) 728 data pins stood above 1 ns at sign-off, up
to 2.02 ns into a clock gate's enable, and the layout's extraction read
such paths up to 0.408 ns better than sign-off (u_coef_ctrl.capp[1],
1.13 ns slew). With the limit, no path among the 100 worst has a data
slew above 0.35 ns (layout run 48).

Behind the tree, setup repair changes only cells of failing paths. Once
the tree left positive slack, the repair otherwise sized all cells
together: on layout run 45 it resized 6,628 cells and added 699
buffers for 9 ps, and the cell area went from 706,796 um2 after
detailed placement to 770,050 um2. The same run with failing paths alone
repaired (layout run 48) resized 37 cells there and ended at
728,140 um2 with +0.182 ns of setup at sign-off. Release 1.3's growth
to about 765,000 um2 before its ECO was seen on layout run 38, whose
database is no longer kept; its saved stages do not show where it
arose.

The ECO sizes cells down only where a path keeps the sizing margin, and
takes the sizing back where the repair leaves less. The margin, 0.42 ns,
is the worst difference of the correlation table of layout run 48
(section 8.2). On the layouts of release 1.4 the ECO's setup repair
ends below it, so the sizing changes nothing.

8.2 Correlation and area
------------------------

make slack-correlation times the 100 worst setup endpoints of a sign-off
run again in the layout tool, once with its own extraction and once with
the sign-off parasitics. The timer agrees with sign-off within 2 ps on
the sign-off parasitics, so the differences come from the extraction.

.. list-table:: Layout extraction against sign-off, 100 worst setup ends
   :header-rows: 1

   * - Layout run
     - Mean difference
     - Worst difference
     - Paths with a data slew of 0.8 ns or more
   * - 41 (baseline)
     - +0.059 ns
     - +0.408 ns
     - 2
   * - 45
     - +0.076 ns
     - +0.319 ns
     - 0
   * - 48
     - +0.067 ns
     - +0.411 ns
     - 0

make area-stages gives the cell area of every saved stage, by class, and
runs/r14_area_stages.rst and runs/r13_area_stages.rst hold it for the
baseline and for release 1.3's layout run 40. The scan flops and spares
add about 123,000 um2 at the floorplan, global placement about
41,000 um2 and placement repair 9,000 to 14,000 um2 in every run. The
tree and its repair add about 20,000 um2 where only failing paths are
repaired behind it (layout runs 43 and 48), against 63,000 um2 where
all cells were sized (run 45), and the ECO adds less than 1,000 um2.

The stock repairs leave each macro pin that is tied to a constant with a
tie cell of its own. Sharing them among up to eight neighbouring pins
takes out 1,100 tie cells, about 8,000 um2 (layout run 57). The repairs
themselves vary by about 10,000 um2 between netlists that differ by a
few cells: on release 1.8's netlist without shared ties, and with
changed repair settings, seven layout runs ended between 737,087 and
754,643 um2 (runs 56 to 56f).

9 Metal-only change
===================

flow/eco.mk keeps the stage of a change in metal alone for a later
release. It starts from the final database that make rebuilds, applies
a connection list (ECO_LIST) and routes only the nets that it changes.
Release 1.2 was made this way on release 1.1 and is rebuilt from its
commit (a51c711), where its connection list and patches stand.

Release 1.2 is made on release 1.1's final database by make eco-final,
which keeps every cell, fill cell, pin and the grid where they are. The
connection list (eco/connections.tsv at that commit) moves 77 pins, 71 of them on 23
spares of six groups near the register file, the SPI front end and the
TAP. The three new flip-flops hang on clock leaves 681, 544 and 545,
which clock IRQ_EN and IRQ_STATUS bits 0 to 3.

Every net outside the list is read as special wiring, so the detailed
router leaves its wires and the clock tree as they are. A listed net
that only gains a pin keeps its wiring and is extended; a net that loses
a pin, and every tie whose spare is taken, is routed anew. New wiring
stays on Metal2 to Metal4. The router sees the released metal fill
grown by 0.22 um, so that new wires keep the fill rules' 0.42 um and no
fill is taken out. The routed wires are then spliced into release 1.1's
DEF, and the final report, GDS and GDS fill follow as for release 1.1.

The masks that change are Metal2 to Metal5 and Via1 to Via4. Metal5 and
Via4 change because five listed nets had Metal5 wiring in release 1.1
(_25534_, _26470_, net12904, net8697 and net8698): the router draws a
net that has wire above its top layer anew, below it. Release 1.2's
sign-off configuration holds TopMetal1 and TopMetal2, and make
compare-gds compares every layer of the two GDS files.
