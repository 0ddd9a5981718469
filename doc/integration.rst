.. ----------------------------------------------------------------------
.. integration.rst    Mirabelle-DFE integration notes
.. ----------------------------------------------------------------------

=================================
Mirabelle-DFE integration notes
=================================

1 Design
========

Mirabelle-DFE is delivered as one die in IHP SG13G2, 2413.44 um square,
with a ring of 64 pads on 70 x 70 um bond pads: 44 signal pads and 20
supply pads. The core runs from a 1.2 V supply and the pad ring from
3.3 V. The chip takes three clocks, which are asynchronous to each other,
and is reset by rst_n and, for its test access port, by trst_n.

The tables of this document are written by ``make handoff-docs`` from the
final layout and from one sign-off run, and each names the run and the
files that it was read from. They are regenerated from the signed-off run
before the chip is released. The function, registers and protocols are
given in the specification and the interface description, and the test
sequences in the test access description. The notes describe release 1.8,
and sections 10 to 16 give what changed in releases 1.2 to 1.8.

2 Pinout
========

2.1 Pads
--------

The pads are listed below by side, in the order in which they stand on
the die, with the centre of each bond pad in die coordinates. Every pad
cell is joined to all four supply rails along the ring, so the Supply
column names the rails that drive or receive the pad itself.

.. include:: generated/pinout.rst

2.2 Supplies
------------

The chip has one core supply and one pad ring supply, with no power
domains and no power switches. The voltages of the three timing corners
are given in the table below.

.. list-table:: Supply rails
   :header-rows: 1
   :widths: 10 16 16 58

   * - Rail
     - Nominal
     - Corners
     - Feeds
   * - VDD
     - 1.2 V
     - 1.08 to 1.32 V
     - core ring, stripe mesh and Metal1 rails of the standard cells, the
       supply pins of the 13 SRAM macros (VDD! and VDDARRAY!), and the core
       side of every pad cell
   * - VSS
     - 0 V
     - -
     - the ground of the same
   * - IOVDD
     - 3.3 V
     - 3.0 to 3.6 V
     - the drivers and receivers of the signal pads along the pad ring
   * - IOVSS
     - 0 V
     - -
     - the ground of the same

The six VDD and six VSS pads are joined to the core ring, which runs 4 um
outside the core on TopMetal1 and TopMetal2. The static drop of the grid
is derived in the physical description, section 4.2.

3 Power-up and reset
====================

3.1 Order
---------

The chip is brought up in the order below. The times are those of the
specification, section 3.2, and of the interface description, section 1.

#. The supplies come up with rst_n, trst_n and test_mode low.
#. core_clk and sym_clk start. tck may stay stopped.
#. rst_n is held low for at least 400 ns with both clocks running, and
   trst_n for at least one tck period, or 100 ns with tck stopped.
#. rst_n is released. Each clock domain leaves reset through its own
   two-stage synchronizer, and the sym_clk domain does so up to three
   sym_clk periods after the core.
#. The core initializes the macros and sets STATUS.INIT_DONE at the
   259th or 260th rising edge of core_clk after rst_n rises at the pad
   (1.7 us at 150 MHz, 2.0 us at 133 MHz). SPI frames are ignored until
   then, and a frame whose spi_cs_n falls before INIT_DONE is ignored as a
   whole.
#. The registers are set over SPI.
#. The first smp_seg_sync after INIT_DONE has reached the sym_clk domain
   opens the input FIFO. Samples offered before it are dropped and
   counted in DROPPED.

trst_n must be low when the supplies come up (specification, section
7.2). The TAP's registers, the tdo enable among them, have no reset but
trst_n and the TMS sequence, so until one of them acts the controller
holds whatever state it powered up in, and tdo may drive its line. The
private instructions act only while test_mode is high, so such a TAP
cannot start scan or BIST in the vehicle. trst_n is held low in the
vehicle by a board pull-down, and only a JTAG tester drives it high.

3.2 Resets
----------

The two resets act on separate parts of the chip, as the table below
gives. No reset acts on one of core_clk and sym_clk alone, because rst_n
serves both domains.

.. list-table:: Resets
   :header-rows: 1
   :widths: 10 20 35 35

   * - Reset
     - Minimum low time
     - Clears
     - Leaves as they are
   * - rst_n
     - 400 ns
     - every core_clk and sym_clk register, both FIFOs, the SPI registers
       and the BIST results; the macros are initialized after the release
     - the TAP and its instruction; with test_mode high and SCAN_MODE
       current the chip stays in scan mode whatever rst_n does
   * - trst_n
     - one tck period, or 100 ns with tck stopped
     - the TAP controller, the instruction register (to IDCODE) and the
       TAP's data registers; scan mode and BIST requests drop
     - the datapath and its traffic

The TAP also resets when TMS is held high for five rising edges of tck.

4 Clocks
========

4.1 Clock pads
--------------

The three clocks enter through input pads and are neither divided nor
generated in the chip. Their frequencies and relations are given in the
table below.

.. list-table:: Clock pads
   :header-rows: 1
   :widths: 12 10 22 56

   * - Clock
     - Side
     - Frequency
     - Relation
   * - core_clk
     - south
     - 150 MHz (6.667 ns) or, in the 133 MHz grade, 133 MHz (7.519 ns),
       50% duty
     - asynchronous to the others; 20 MHz in the scan modes
   * - sym_clk
     - west
     - 10.762 MHz (92.92 ns)
     - asynchronous to the others, and the reference of the sample and
       symbol ports; 20 MHz in the scan modes
   * - tck
     - north
     - 10 MHz (100 ns) at most
     - asynchronous to the others

In the scan modes core_clk and sym_clk are driven at the same 20 MHz, and
only one of them pulses in each capture (test access description,
section 3.2).

4.2 Insertion delay
-------------------

Each clock has a tree of its own, built on the routed layout. The macro
clock pins are aimed 1.1 ns ahead of the flip-flops of their wrappers
(0.8 ns up to release 1.2), so that the macro inputs meet hold with few
delay cells (physical description, section 5). The tables below give the
insertion delay of each clock and the advance of each macro clock as
measured on the final layout with its extracted parasitics by
``flow/clock_report.tcl``.

.. include:: generated/clocks.rst

The port budgets of section 5 are counted from the clock at its pad, so
they already hold the insertion delay of the trees.

5 Board
=======

5.1 Loads and drive
-------------------

The timing of the chip holds for every output driving 10 pF of board
load, apart from tdo, which is timed into 5 pF, with each input driven by
a strong buffer of the kit (sg13g2_buf_8) in the constraints. Each signal
pad adds the capacitance of its pad cell and bond pad, which the Liberty
view of section 8 gives per pin. The output pads are push-pull at 16 mA,
apart from tdo, which is three-state.

tdo drives the TDI of the next device in the JTAG chain and a short
trace. The three-state pad's tables end at 10 pF with its own pad pin
(0.25 pF), so a board that hangs more than 5 pF on tdo must buffer it.

5.2 Stream ports
----------------

The sample and symbol ports are timed against the rising edge of sym_clk
at its pad, as the interface description gives in section 1. The budgets
are listed below, and their margins on the signed-off layout in section 7.

.. list-table:: Budgets against the rising edge of sym_clk
   :header-rows: 1
   :widths: 30 70

   * - Ports
     - Budget
   * - smp_data[9:0], smp_valid, smp_seg_sync, smp_fld_sync
     - valid from 2 ns to 40 ns after the edge
   * - out_soft[9:0], out_dec[2:0], out_valid, out_seg_sync, out_fld_sync
     - valid within 45 ns of the edge into 10 pF, and held until the next
       edge (an output delay of 47.92 ns against the next edge, and of
       0 ns for hold)

The front end must raise smp_seg_sync 16 symbols after the first
segment-sync sample, as the specification gives in section 2.4.

5.3 Straps and control ports
----------------------------

test_mode is strapped low in the vehicle, which keeps scan mode, the reset
bypass and the scan-out muxes off and the private TAP instructions
inactive. It is raised only on the test floor.

spi_miso is a push-pull output that drives low while the port is idle, so
it cannot share a MISO line with other SPI slaves. The chip gets a MISO
line of its own, or a board buffer enabled by its spi_cs_n. The SPI
timing is given in the interface description, section 2.1. irq and lock
are level outputs, active high, which an outside clock of any phase may
read.

5.4 JTAG
--------

The tester changes TDI and TMS on the falling edge of tck and has them
valid within 10 ns. tdo uses a three-state pad (sg13g2_IOPadTriOut16mA).
It drives from the falling edge of tck in Shift-IR or Shift-DR and is
released from the falling edge in the state after, so it is high
impedance in Test-Logic-Reset, Run-Test/Idle, the pause states and every
other state that shifts nothing (specification, section 7.2). The TDO line
therefore needs a pull-up on the board or at the JTAG connector. trst_n
has the pull-down of section 3.1.

6 Keep-out corner
=================

The southwest 400 x 400 um of the core is delivered empty on every layer,
for the temperature sensor and the process monitor of the vehicle. It
holds no cell, wire, rail, power stripe or fill from Activ to TopMetal2,
and the final GDS is checked for any shape in it (physical description,
section 1.2). The core ring passes 4 um outside its south and west edges,
and the core supply pads of the west and south sides face it. Whatever is
placed in the corner is wired in by the integration team. Its place on the
die, with the die and core outlines, is given below.

.. include:: generated/die.rst

7 Timing
========

The timing of the four modes at the three corners is summarized below
from one sign-off run. The port margins include the stream budgets of
section 5.2 and the JTAG and scan budgets of the physical description,
section 6.2.

.. include:: generated/timing.rst

8 Delivered views
=================

``make handoff`` writes the views of the final layout into build/handoff
and lists each file with its size and SHA-256 in manifest.txt. The files
and what they hold are given in the table below.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 32 68

   * - File
     - Content
   * - mirabelle_dfe.gds
     - the final layout with the kit's seal ring around the die and the
       density fill of Activ, GatPoly and Metal1 to TopMetal2;
       gds_contents.txt counts the fill shapes of each layer
   * - mirabelle_dfe.lef
     - abstract with one pin on each bond pad (TopMetal2), the supply
       pins on their bond pads, and Metal1 to TopMetal2 obstructed over
       the die
   * - mirabelle_dfe_slow_1p08V_125C.lib, mirabelle_dfe_typ_1p20V_25C.lib,
       mirabelle_dfe_fast_1p32V_m40C.lib
     - timing view of each corner in the functional mode, with the clock
       trees propagated and the parasitics of the SPEF, each written in a
       session of its own
   * - mirabelle_dfe.v
     - netlist of the final layout with the pad cells, bond pads, tie
       cells and spare cells, without fill and antenna cells
   * - mirabelle_dfe.spef
     - parasitics of the final layout, extracted with the kit's rules at
       typical interconnect
   * - sdc/func.sdc, sdc/bist.sdc, sdc/scan_shift.sdc,
       sdc/scan_capture.sdc
     - the constraints of each mode as one self-contained file, with the
       files that the mode sources resolved and the instruction register
       held by case analysis on named pins

The SPEF is one file for every corner. The kit holds one set of
extraction rules that matches its reference extractor, at typical
interconnect. It also holds minimum and maximum rule sets made with open
tools, but on layout run 27 they gave 1,207 pF and 1,526 pF of wire
capacitance against 589 pF from the typical set, so they do not bracket
it and are not used. The slow and fast timing views therefore carry the
cell corners with typical wires.

The Liberty views are written from the functional constraints without
the board driver, because the view would count the driver's delay into
every arc from an input. Note that the view leaves out path exceptions
with -to, which bound the level outputs spi_miso, irq and lock. The view
writer gives each output the pad cells' own capacitance limit of about
2 pF, which any board load exceeds, so the view script replaces it on every
output pin with the board load that the pad's tables allow: the largest
load of the pad pin's tables less that pin's own capacitance, from the pad
library of the corner. The table below gives the limits.

.. list-table:: Capacitance limit of the outputs in the Liberty views
   :header-rows: 1

   * - Outputs
     - Pad cell
     - Table range
     - Pad pin
     - max_capacitance
   * - out_*, spi_miso, irq, lock
     - sg13g2_IOPadOut16mA
     - 15 pF
     - none given
     - 15.000 pF at every corner
   * - tdo
     - sg13g2_IOPadTriOut16mA
     - 10 pF
     - 0.249, 0.241, 0.235 pF (slow, typical, fast)
     - 9.751, 9.759, 9.765 pF

The voltage map of the view gives IOVDD the core voltage of the corner;
the pad ring voltages are those of section 2.2.

Each self-contained SDC is timed again by ``make handoff`` against the
file that it was written from, and the target stops if the worst setup
or hold slack differs. The scan_capture file lists the flip-flops of
each clock domain by name, so it is far larger than the others.

9 Spare cells
=============

The layout holds 44 groups of spare cells for changes of function in
metal alone: two each of NAND2, NOR2 and inverter, an AND-OR-invert, a
two-input mux, an XOR, a buffer of drive 4, two flip-flops with reset
and a clock gate, with four tie cells. Every spare input is tied low by
a tie cell of its own group and every output is open, so the spares
draw leakage alone. They stand on no scan chain and no clock net, and
the netlist, the GDS and the SPEF carry them. A metal change connects a
spare's inputs and output in place of its tie and removes the tie's
wire; a spare flip-flop or clock gate then needs a clock branch and a
scan decision of its own. The groups, their cells and their places are
listed below (physical description, section 3.5).

.. include:: generated/spares.rst


10 Release 1.2
==============

Release 1.2 changes the function of release 1.1 in the metal and via
masks alone, with 23 of the spare cells of section 9 in six groups. The
changes that software and the tester see are given in the table below.

.. list-table:: Changes of release 1.2
   :header-rows: 1
   :widths: 24 28 48

   * - Item
     - Release 1.1
     - Release 1.2
   * - ID register (0x00)
     - 0xDFE1
     - 0xDFE2
   * - IDCODE
     - 0x1DFE0001, version 1
     - 0x2DFE0001, version 2
   * - IRQ_STATUS bit 4
     - reads 0
     - SEGMENT, set at every good segment boundary and cleared by
       writing 1
   * - IRQ_EN bit 4
     - reads 0
     - enables SEGMENT onto irq

SEGMENT lets software read MSE and SEG_COUNT once a segment on an
interrupt in place of polling. The bit is set after both hold the values
of the segment that ended, and it is also set with CTRL.ADAPT clear
(specification, section 2.8). Release 1.1 ignores writes to bit 4, so one
set-up serves both releases, and software tells them apart by ID.

In release 1.2 the three flip-flops behind bit 4 are on no scan chain and
are held in reset in scan mode, so the chains keep their flip-flops and
lengths. Release 1.3 puts them on the chains (section 11).

11 Release 1.3
==============

Release 1.3 is a full mask set. It keeps the function, the registers and
the ID of release 1.2, now built in the RTL, and places clock gates in
front of registers that seldom load, so that the chip draws less power on
the same die. The changes that the integrator, software and the tester
see are given in the table below.

.. list-table:: Changes of release 1.3
   :header-rows: 1
   :widths: 24 30 46

   * - Item
     - Release 1.2
     - Release 1.3
   * - Masks
     - metal and via layers on release 1.1's base layers
     - every layer
   * - ID register (0x00)
     - 0xDFE2
     - 0xDFE2
   * - IDCODE
     - 0x2DFE0001, version 2
     - 0x3DFE0001, version 3
   * - Power at the workload
     - 81.24 mW
     - at most 77.2 mW (goal), measured in the release's sign-off run
   * - Static drop at the workload
     - 1.22% on VDD, 0.82% on VSS
     - below release 1.2's on both nets (required)
   * - Macro clock advance
     - 0.8 ns
     - 1.1 ns
   * - irq in scan mode
     - follows its flip-flop on the chain
     - held low
   * - Scan chains
     - those of release 1.1
     - new, with the three SEGMENT flip-flops on them
   * - Spare cells used
     - 23
     - none
   * - Die, pads and pinout
     - as release 1.1
     - unchanged

The measured power of release 1.3 is given by class, by unit and for the
hold buffers in the generated power tables of its recorded sign-off run
(``make power-table``), beginning with the table Power by class. The goal
holds the workload power at 95% of release 1.2's. The saving comes from
the clock gates (design review, finding G1), from fewer hold buffers and
from cells sized down off the critical paths.

Every view of section 8 is written anew from the layout of release 1.3:
the GDS, the LEF, the three Liberty views, the netlist, the SPEF and the
four SDC files. The die outline, the bond pads and their places, the
supply pads and the pinout of section 2 stay as in release 1.2, so the
LEF keeps its outline and pins and the board and package need no change.
The timing, clock, chain and spare-cell tables of this document and of
the test access description are regenerated from release 1.3's recorded
run.

Software written for release 1.2 runs unchanged on release 1.3. The
tester tells the two apart by the TAP's IDCODE and takes the scan
patterns of release 1.3 for it (test access description, section 2.1).

12 Release 1.4
==============

12.1 Changes
------------

Release 1.4 is a full mask set. It keeps the function, the registers and
the ID of release 1.3 and is timed for core_clk at 150 MHz. The 133 MHz
grade is the same die run at 7.519 ns, so one set of views and one test
program serve both grades, and the core_clk source on the board sets the
grade. The changes that the integrator, software and the tester see are
given in the table below.

.. list-table:: Changes of release 1.4
   :header-rows: 1
   :widths: 24 30 46

   * - Item
     - Release 1.3
     - Release 1.4
   * - Masks
     - every layer
     - every layer
   * - core_clk
     - 133 MHz (7.519 ns)
     - 150 MHz (6.667 ns), or 133 MHz (7.519 ns) in the 133 MHz grade
   * - ID register (0x00)
     - 0xDFE2
     - 0xDFE2
   * - IDCODE
     - 0x3DFE0001, version 3
     - 0x4DFE0001, version 4, in both grades
   * - Power goal at the workload
     - at most 77.2 mW at 133 MHz
     - at most 75.5 mW at 150 MHz
   * - Datapath
     - as built in release 1.3
     - one more register stage in the FFE sums and in the Kalman
       tracker's measurement, with no change seen at the pins or through
       SPI (specification, section 9.4)
   * - Scan chains
     - those of release 1.3
     - new, from the new placement
   * - BIST on the tester
     - 133 MHz
     - the grade's core clock, 150 MHz or 133 MHz (test access
       description, section 4.1)
   * - Die, pads and pinout
     - as release 1.1
     - unchanged

12.2 Checks of the two grades
-----------------------------

Each grade is covered by the checks in the table below. A longer period
only adds setup slack, and hold does not depend on the period, so the
timing closed at 6.667 ns holds for both grades.

.. list-table:: Checks of the two grades
   :header-rows: 1
   :widths: 28 36 36

   * - Check
     - Condition
     - Grade covered
   * - Setup
     - core_clk at 6.667 ns, in every mode and at every corner
     - both
   * - Hold
     - every mode and every corner
     - both
   * - Testbench, gradients run
     - the whole workload case streamed with core_clk at 7.519 ns
     - 133 MHz, where the input FIFO has the least room
   * - Testbench, other runs
     - core_clk at 6.667 ns
     - 150 MHz
   * - Power and static drop
     - workload window with core_clk at 6.667 ns
     - 150 MHz, which bounds the 133 MHz grade
   * - Static drop of the BIST
     - activity with core_clk at 7.519 ns
     - 133 MHz, and bounded at 150 MHz by the ratio of the clocks

12.3 Views
----------

Every view of section 8 is written anew from the layout of release 1.4,
in the same kinds of file as before: the GDS, the LEF, the three Liberty
views, the netlist, the SPEF and the four SDC files. The SDC files give
core_clk at 6.667 ns, which serves the 133 MHz grade as it stands. The
die outline, the bond pads and their places, the supply pads and the
pinout of section 2 stay as in release 1.3, so the LEF keeps its outline
and pins and the board and package need no change. The timing, clock,
chain and spare-cell tables of this document and of the test access
description are regenerated from release 1.4's recorded run.

Software written for releases 1.2 and 1.3 runs unchanged on release 1.4.
The tester tells the releases apart by the TAP's IDCODE and takes the
scan patterns of release 1.4 for both grades (test access description,
section 2.1).

12.4 Power and timing figures
-----------------------------

The figures below come from the recorded sign-off run of release 1.4
(layout run 49) and hold for both grades unless a grade is named.

.. list-table:: Figures of release 1.4
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4
     - Release 1.3
   * - Power in the workload window
     - 67.65 mW at 150 MHz
     - 69.087 mW at 133 MHz
   * - Worst setup slack, slow corner
     - +0.182 ns at 6.667 ns
     - +0.296 ns at 7.519 ns
   * - Worst hold slack, fast corner
     - +0.061 ns
     - +0.061 ns
   * - Static drop at the workload, VDD and VSS
     - 0.902% and 0.703%
     - 0.896% and 0.746%
   * - Core clock insertion to registers, slow corner
     - 1.945 to 2.258 ns
     - 2.102 to 2.695 ns

Power at 133 MHz was not measured on release 1.4; the workload window
runs at 150 MHz only. The per-corner timing views of the hand-off are
written with core_clk at 6.667 ns, and an integrator who clocks the
133 MHz grade can time against them unchanged.


13 Release 1.5
==============

13.1 Changes
------------

Release 1.5 is a full mask set that mends five defects of release 1.4. It
keeps the registers, their reset values, the ID, both speed grades, the
die and the pinout. The changes that the integrator, software and the
tester see are given in the table below.

.. list-table:: Changes of release 1.5
   :header-rows: 1
   :widths: 24 30 46

   * - Item
     - Release 1.4
     - Release 1.5
   * - Training symbols
     - 360 of the 728 known symbols of a field-sync segment wrong
     - those of ATSC A/53 Part 2 (specification, section 2.4)
   * - Coefficient tracking at the reset settings
     - decisions lost from segment 2 of a clean stream on; the fading
       cases needed RMEAS 0x8000
     - the tracker takes its measurement noise from each segment's MSE
       (specification, section 2.7); the reset settings serve the clean,
       echo and fading streams of specification 9.5, and RMEAS adds to
       the segment's own noise
   * - BIST_STATUS with test_mode low
     - shifted as BYPASS
     - reads the BIST status whatever test_mode is
   * - Scan mode
     - decoded from the instruction register
     - a TAP register loaded at Update-IR
   * - IDCODE
     - 0x4DFE0001, version 4
     - 0x5DFE0001, version 5, in both grades
   * - Scan chains
     - those of release 1.4
     - new, from the new placement

Software that sets RMEAS to 0x8000 for fading channels, as release 1.4's
cases did, still tracks on release 1.5, with lock two or three segments
later than at the reset value (specification, section 9.5, stream
track_fading_slow). Software that polled BIST_STATUS only with test_mode
high needs no change.

13.2 Views and figures
----------------------

Every view of section 8 is written anew from layout run 51 in the same
kinds of file as before, and the die outline, the pads and the pinout stay
as in release 1.4. The timing, clock, chain, power and spare-cell tables of
this document and of the test access description are regenerated from
release 1.5's recorded run, from which the figures below come.

.. list-table:: Figures of release 1.5
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.5
     - Release 1.4
   * - Power in the workload window
     - 67.67 mW at 150 MHz
     - 67.65 mW at 150 MHz
   * - Worst setup slack, slow corner
     - +0.308 ns at 6.667 ns
     - +0.182 ns at 6.667 ns
   * - Worst hold slack, fast corner
     - +0.063 ns
     - +0.061 ns
   * - Static drop at the workload, VDD and VSS
     - 0.870% and 0.698%
     - 0.902% and 0.703%
   * - Core clock insertion to registers, slow corner
     - 2.048 to 2.404 ns
     - 1.945 to 2.258 ns
   * - Scan chains
     - 8 of 703 or 704 flip-flops
     - 8 of 697 or 698 flip-flops


14 Release 1.6
==============

Release 1.6 is a full mask set that mends the Kalman tracker of release
1.5. With the drift state awake (Q1 of 2 or more), release 1.5 walked off
channels that the reset coefficients decide almost without error, because
it took the gradient total shifted by STEP as the coefficient's error. It
keeps the registers, their reset values, the ID, both speed grades, the
die and the pinout. The changes that the integrator, software and the
tester see are given in the table below.

.. list-table:: Changes of release 1.6
   :header-rows: 1
   :widths: 24 30 46

   * - Item
     - Release 1.5
     - Release 1.6
   * - Tracker measurement
     - the gradient total shifted by STEP
     - the total shifted by 12 (FFE) or 5 (FBE), which measures the
       coefficient in its own units at any STEP (specification, section
       2.7)
   * - STEP
     - shift of the gradient total
     - gain limit 2^(12 - STEP_FF) or 2^(5 - STEP_FB), and RMEAS scaled
       by 4^(STEP_FF - 12) or 4^(STEP_FB - 5)
   * - Rounding of the drift and of the state update
     - down
     - toward zero for the halved drift, to the nearest for the updates
       of c and r
   * - Tracker case settings on the fading channel (STEP 0x0A0E, Q1
       0x0400, RMEAS 0x0020)
     - more than 700 of 832 decisions a segment wrong from segment 30 on
     - no wrong decision from segment 4 on (specification, section 9.5,
       stream track_tracker)
   * - IDCODE
     - 0x5DFE0001, version 5
     - 0x6DFE0001, version 6, in both grades
   * - Scan chains
     - those of release 1.5
     - new, from the new placement

Software that leaves STEP at its reset value (0x050C) sees the tracking of
release 1.5 apart from rounding, because the gain limit is then one and
RMEAS enters unscaled. At a larger STEP, RMEAS keeps the units of release
1.5, those of the total shifted by STEP, and each tap still moves in a
pass by at most its total shifted right by STEP, now through the gain
limit. STEP_FF of 27 or more freezes the FFE, and STEP_FB of 20 or more
the FBE.

The tester tells release 1.6 from release 1.5 by IDCODE version 6 and
takes the scan patterns of release 1.6 for both grades (test access
description, section 2.1).

Every view of section 8 is written anew from layout run 53, and the die
outline, the pads and the pinout stay as in release 1.4. The timing,
clock, chain, power and spare-cell tables of this document and of the
test access description are regenerated from release 1.6's recorded
run, from which the figures below come.

.. list-table:: Figures of release 1.6
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.6
     - Release 1.5
   * - Power in the workload window
     - 66.58 mW at 150 MHz
     - 67.67 mW at 150 MHz
   * - Worst setup slack, slow corner
     - +0.348 ns at 6.667 ns
     - +0.308 ns at 6.667 ns
   * - Worst hold slack, fast corner
     - +0.060 ns
     - +0.063 ns
   * - Static drop at the workload, VDD and VSS
     - 0.942% and 0.721%
     - 0.870% and 0.698%
   * - Core clock insertion to registers, slow corner
     - 2.197 to 2.576 ns
     - 2.048 to 2.404 ns
   * - Scan chains
     - 8 of 703 or 704 flip-flops
     - 8 of 703 or 704 flip-flops


15 Release 1.7
==============

Release 1.7 is a full mask set that limits the gain of the tracker's FBE
to 1/8. At the reset STEP with a large Q1 (0x0400), release 1.6 made up
to 4 wrong decisions a segment on a static echo that the reset
coefficients decide without error, because the update noise of the FBE's
many taps returned through the error and left the error power without a
bound. It keeps the registers, their reset values, the ID, both speed
grades, the die and the pinout. The changes that the integrator, software
and the tester see are given in the table below.

.. list-table:: Changes of release 1.7
   :header-rows: 1
   :widths: 24 30 46

   * - Item
     - Release 1.6
     - Release 1.7
   * - FBE gain limit
     - 2^(5 - STEP_FB), one at the reset STEP
     - 2^(5 - STEP_FB), at most 1/8 (specification, section 2.7)
   * - Reset STEP, Q1 0x0400, static post-echo of 0.1 (600 segments)
     - 138 to 153 wrong decisions, MSE near 4,400
     - none, MSE about 300
   * - Reset STEP, Q1 0x0400, fading channel (600 segments)
     - 298 to 303 wrong decisions (reset coefficients 328)
     - none, MSE about 1,000
   * - IDCODE
     - 0x6DFE0001, version 6
     - 0x7DFE0001, version 7, in both grades
   * - Scan chains
     - those of release 1.6
     - new, from the new placement

The limit acts at STEP_FB of 7 or less, the reset value among them. At
the reset settings it holds the FBE's gain in most passes on a channel
with little noise: on the clean and echo streams of specification 9.5
(K = 164) K0 of the FBE is at 1/8 in 47 to 67 of 68 passes, where release
1.6 reached about 0.2, and on the fading channel in none. Every stream of
specification 9.5 passes, and the step case, which freezes the FBE,
settles as before. At STEP_FB of 8 and more the limit is release 1.6's.

The tester tells release 1.7 from release 1.6 by IDCODE version 7 and
takes the scan patterns of release 1.7 for both grades (test access
description, section 2.1).

Every view of section 8 is written anew from layout run 55, and the die
outline, the pads and the pinout stay as in release 1.4. The timing,
clock, chain, power and spare-cell tables of this document and of the
test access description are regenerated from release 1.7's recorded
run, from which the figures below come.

.. list-table:: Figures of release 1.7
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.7
     - Release 1.6
   * - Power in the workload window
     - 67.12 mW at 150 MHz
     - 66.58 mW at 150 MHz
   * - Worst setup slack, slow corner
     - +0.265 ns at 6.667 ns
     - +0.348 ns at 6.667 ns
   * - Worst hold slack, fast corner
     - +0.055 ns
     - +0.060 ns
   * - Static drop at the workload, VDD and VSS
     - 0.871% and 0.669%
     - 0.942% and 0.721%
   * - Core clock insertion to registers, slow corner
     - 2.211 to 3.224 ns
     - 2.197 to 2.576 ns
   * - Scan chains
     - 8 of 703 or 704 flip-flops
     - 8 of 703 or 704 flip-flops


16 Release 1.8
==============

Release 1.8 is a full mask set that holds the tracker's drift gain K1 to
(L - K0) / 2, so that a tap follows at most its gain limit L of each
innovation with its coefficient and its drift rate together, and limits
the FBE's gain to 1/16. From Q1 0x2000 on, release 1.7 made thousands of
wrong decisions on channels that the reset coefficients decide without
error, and from 0x4000 on it lost the channel, because the drift rate,
updated with a gain up to L beside the coefficient, added up to 2 L of
each innovation. It keeps the registers, their reset values, the ID,
both speed grades, the die and the pinout. The changes that the
integrator, software and the tester see are given in the table below.

.. list-table:: Changes of release 1.8
   :header-rows: 1
   :widths: 24 30 46

   * - Item
     - Release 1.7
     - Release 1.8
   * - Drift gain K1
     - at most L
     - at most (L - K0) / 2 (specification, section 2.7)
   * - FBE gain limit
     - 2^(5 - STEP_FB), at most 1/8
     - 2^(5 - STEP_FB), at most 1/16
   * - Reset STEP, Q1 0x4000 and 0xFFFF, clean channel, static post-echo
       and fading channel (600 segments, K = 164 and 192)
     - 307,539 to 397,887 wrong decisions
     - none on the clean channel and the echo, at most one on the
       fading channel (reset coefficients 328)
   * - Stream track_q1 through the RTL (Q1 0x4000, 68 segments)
     - 18,647 (K = 164) and 20,724 (K = 192) wrong decisions
     - none
   * - IDCODE
     - 0x7DFE0001, version 7
     - 0x8DFE0001, version 8, in both grades
   * - Core ring and TopMetal2 stripes
     - ring halves 3 um apart, stripes from 40 um into the core
     - ring halves 5 um apart, stripes from 37 um, so that TopMetal2
       keeps 5 um beside its lines wider than 5 um (the kit's
       recommended rule TM2.bR)
   * - Scan chains
     - those of release 1.7
     - new, from the new placement

Q1 takes any value up to 0xFFFF. A Q1 far above the channel's drift makes
the tracker follow more of its measurement noise and raises the MSE a
little (on the static post-echo of specification 9.5 from about 62 at Q1
2 to at most 100 at 0xFFFF), but no setting of STEP, Q0 and Q1 that the
tracking checks run makes more wrong decisions than the reset
coefficients (specification, section 9.5). From about Q1 0x4000 on the
tracker acts as with a large Q0. A Q1 below 2 leaves the drift state at
zero. At the reset settings the FBE's gain is at 1/16 in most passes, 59
to 67 of 68 on the clean, echo and fading streams of specification 9.5
(K = 164), and the drift state stays asleep. Every stream of
specification 9.5 passes, and the step case, which freezes the FBE,
settles as before.

The tester tells release 1.8 from release 1.7 by IDCODE version 8 and
takes the scan patterns of release 1.8 for both grades (test access
description, section 2.1).

Every view of section 8 is written anew from layout run 58, and the die
outline, the pads and the pinout stay as in release 1.4. The timing,
clock, chain, power and spare-cell tables of this document and of the
test access description are regenerated from release 1.8's recorded
run, from which the figures below come.

.. list-table:: Figures of release 1.8
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.8
     - Release 1.7
   * - Power in the workload window
     - 66.83 mW at 150 MHz
     - 67.12 mW at 150 MHz
   * - Worst setup slack, slow corner
     - +0.415 ns at 6.667 ns
     - +0.265 ns at 6.667 ns
   * - Worst hold slack, fast corner
     - +0.055 ns
     - +0.055 ns
   * - Static drop at the workload, VDD and VSS
     - 0.889% and 0.682%
     - 0.871% and 0.669%
   * - Core clock insertion to registers, slow corner
     - 2.204 to 2.771 ns
     - 2.211 to 3.224 ns
   * - Scan chains
     - 8 of 703 or 704 flip-flops
     - 8 of 703 or 704 flip-flops
