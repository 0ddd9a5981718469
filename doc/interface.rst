.. ----------------------------------------------------------------------
.. interface.rst    Mirabelle-DFE ports, registers and test access
.. ----------------------------------------------------------------------

====================================
Mirabelle-DFE interface description
====================================

1 Ports
=======

The chip has 44 signal pads and 20 supply pads. Inputs use sg13g2_IOPadIn and
outputs sg13g2_IOPadOut16mA, except tdo, which uses sg13g2_IOPadTriOut16mA
and is driven only in Shift-IR and Shift-DR. Times are at the pads.

.. list-table:: Signal ports
   :header-rows: 1

   * - Port
     - Dir
     - Side
     - Clock
     - Timing
     - Function
   * - core_clk
     - in
     - south
     - (clock)
     - 6.667 ns (150 MHz grade) or 7.519 ns (133 MHz grade), 50% duty
     - core clock
   * - rst_n
     - in
     - south
     - async
     - low for 400 ns at least
     - chip reset, active low
   * - sym_clk
     - in
     - west
     - (clock)
     - 92.92 ns
     - symbol clock
   * - smp_data[9:0]
     - in
     - west
     - sym_clk
     - valid 2 to 40 ns after the rising edge
     - sample, two's complement; scan in of chains 0 to 7 on bits 0 to 7
   * - smp_valid
     - in
     - west
     - sym_clk
     - as smp_data
     - sample valid; scan enable in scan mode
   * - smp_seg_sync
     - in
     - west
     - sym_clk
     - as smp_data
     - first symbol of a segment
   * - smp_fld_sync
     - in
     - west
     - sym_clk
     - as smp_data
     - with smp_seg_sync, first symbol of a field-sync segment
   * - out_soft[9:0]
     - out
     - east
     - sym_clk
     - valid within 45 ns of the rising edge, into 10 pF
     - soft symbol y(n); scan out of chains 0 to 7 on bits 0 to 7
   * - out_dec[2:0]
     - out
     - east
     - sym_clk
     - as out_soft
     - decision d(n), level 2d - 7
   * - out_valid
     - out
     - east
     - sym_clk
     - as out_soft
     - the entry is a valid symbol
   * - out_seg_sync, out_fld_sync
     - out
     - east
     - sym_clk
     - as out_soft
     - the input flags of the symbol
   * - spi_sclk, spi_cs_n, spi_mosi
     - in
     - north
     - async
     - section 2.1
     - SPI slave inputs
   * - spi_miso
     - out
     - north
     - core_clk
     - section 2.1
     - SPI slave output, low while idle
   * - tck, tms, tdi, trst_n
     - in
     - north
     - tck
     - IEEE 1149.1, 100 ns
     - test access port
   * - tdo
     - out
     - north
     - tck
     - changes on the falling edge, into 5 pF
     - test data out, high impedance outside Shift-IR and Shift-DR
   * - irq
     - out
     - north
     - core_clk
     - level
     - interrupt, active high while an enabled IRQ_STATUS bit is set; low
       in scan mode
   * - lock
     - out
     - north
     - core_clk
     - level
     - equalizer locked
   * - test_mode
     - in
     - north
     - static
     - held during test
     - enables the private TAP instructions

Every output is specified into a board load of 10 pF, apart from tdo,
which is specified into 5 pF: the TDI of the next device in the JTAG chain
and a short trace. A board that hangs more than 5 pF on tdo must buffer it,
because the three-state pad's tables end at 10 pF with its own pad pin
(0.25 pF).

The 20 supply pads are distributed over the sides as the table below gives.
Core pads (VDD, VSS) use sg13g2_IOPadVdd and sg13g2_IOPadVss, and pad ring
pads (IOVDD, IOVSS) use sg13g2_IOPadIOVdd and sg13g2_IOPadIOVss.

.. list-table:: Supply pads
   :header-rows: 1

   * - Side
     - VDD
     - VSS
     - IOVDD
     - IOVSS
   * - west
     - 1
     - 1
     - 1
     - 1
   * - east
     - 1
     - 1
     - 1
     - 1
   * - north
     - 2
     - 2
     - 1
     - 1
   * - south
     - 2
     - 2
     - 1
     - 1

A signal pad instance is named u_pad_<port>, with the bit number appended
for a bus (u_pad_smp_data0 to u_pad_smp_data9). A supply pad instance is
named u_pad_<supply>_<side><k>, with the supply in lower case, the side as
w, e, n or s, and k counted from 0 on each side (u_pad_vdd_n0,
u_pad_vdd_n1). The layout flow places the pads by these names.

The outputs follow the input stream by a latency that depends on the FIFO
fill and the phase of the two clocks, between 3 and 5 sym_clk periods. It is
counted from the sym_clk edge that captures a sample to the edge that
launches its output entry. While core_clk runs at a grade's frequency (133
or 150 MHz), output entries keep the order and the number of the input
symbols that the FIFO accepted, and DROPPED counts the words it refused.
After a spell with core_clk below that frequency, the input FIFO can hold a
backlog, which overflows the output FIFO as it drains. The entries lost there
are not counted (specification, section 6.4).

2 SPI
=====

2.1 Protocol
------------

The port is an SPI slave in mode 0 (clock idle low, data sampled on the
rising edge and changed on the falling edge), most significant bit first. All
three inputs are sampled by core_clk through two-stage synchronizers, so the
clock must stay at or below 10 MHz and every level must last at least 50 ns.
spi_cs_n must stay high for 100 ns between frames.

A frame is 24 clocks with spi_cs_n low: a header byte and a 16-bit data word.

.. list-table:: SPI frame
   :header-rows: 1

   * - Bits
     - Field
   * - 23
     - 1 for a read, 0 for a write
   * - 22 to 16
     - register address
   * - 15 to 0
     - write data (mosi) or read data (miso)

For a read, spi_miso carries bit 15 of the register from the eighth falling
edge of spi_sclk, and each later bit from the following falling edge.
spi_miso changes at most three core cycles after the falling edge (two
synchronizer stages and the output register), and the timing constraints
bound the path from that register to the pad by one core period. The delay
is therefore at most four core periods (30.1 ns at 133 MHz, 26.7 ns at
150 MHz), and each bit is valid within 35 ns of its falling edge at the pad
at both grades. This leaves a master at 10 MHz 15 ns of setup before the
next rising edge, 50 ns after the falling one. The read value is captured
at the eighth rising edge, at most four core cycles after it because of the
synchronizers. A write takes effect within 60 ns after the 24th rising
edge. A frame that ends
early, before its 24th rising edge, has no effect; a read of an unused
address returns zero, and a write to it or to a read-only register is
ignored. Frames received while rst_n is low or the core is initializing are
ignored. A frame whose spi_cs_n falls before INIT_DONE is set is ignored as a
whole, even if it ends after INIT_DONE.

2.2 Register map
----------------

The registers are 16 bits wide. Unused bits read as zero. The map below is
that of release 1.8, which is the same as that of releases 1.2 to 1.7,
and the values of release 1.1 are given where they differ. Release 1.6
changed the meaning of STEP alone. Up to release 1.5 it was the shift of
each gradient total, and from release 1.6 on it sets each filter's gain
limit and the scale of RMEAS. The FBE's gain limit is at most 1/16
(release 1.7: 1/8, release 1.6: one).

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - R
     - 0xDFE2
     - chip and revision; releases 1.3 to 1.8 keep release 1.2's value,
       because their registers are the same (release 1.1: 0xDFE1)
   * - 0x01
     - CTRL
     - RW
     - 0x0003
     - bit 0 ADAPT: passes run and halves swap; bit 1 TRAIN: training
       symbols replace decisions in field-sync segments
   * - 0x02
     - STEP
     - RW
     - 0x050C
     - bits 4:0 FF, step of the FFE: gain limit 2^(12 - FF), at most
       one, and RMEAS scaled by 4^(FF - 12); bits 12:8 FB, step of the
       FBE: gain limit 2^(5 - FB), at most 1/16, and RMEAS scaled by
       4^(FB - 5). The reset value gives gain limits of one (FFE) and
       1/16 (FBE) and RMEAS unscaled
   * - 0x03
     - Q0
     - RW
     - 0x0010
     - process noise of the coefficient, unsigned
   * - 0x04
     - Q1
     - RW
     - 0x0001
     - process noise of the drift rate, unsigned, any value (specification,
       section 2.7)
   * - 0x05
     - RMEAS
     - RW
     - 0x0100
     - measurement noise added to the one that the tracker takes from the
       segment's MSE, in units of the gradient total shifted by STEP,
       unsigned
   * - 0x06
     - LOCK_THR
     - RW
     - 0x0400
     - MSE below which the equalizer locks
   * - 0x07
     - LOCK_HYST
     - RW
     - 0x0100
     - hysteresis added to LOCK_THR for unlocking
   * - 0x08
     - STATUS
     - R, W1C
     - 0x0000
     - bit 0 LOCK; bit 1 INIT_DONE; bit 2 PN63_POL; bit 3 PASS_BUSY; bit 4
       SEG_ERROR (sticky); bit 5 OVERFLOW (sticky); bit 6 PASS_LATE
       (sticky). Writing 1 clears a sticky bit
   * - 0x09
     - IRQ_EN
     - RW
     - 0x0000
     - bits 4:0, enable of the IRQ_STATUS bit of the same number (release
       1.1: bit 4 reads 0 and ignores writes)
   * - 0x0A
     - IRQ_STATUS
     - R, W1C
     - 0x0000
     - bit 0 LOCK (lock changed); bit 1 SEG_ERROR; bit 2 OVERFLOW; bit 3
       PASS_DONE; bit 4 SEGMENT (good segment boundary, after MSE and
       SEG_COUNT, specification section 2.8). irq is high while any
       enabled bit is set (release 1.1: bit 4 reads 0 and ignores writes)
   * - 0x0B
     - MSE
     - R
     - 0x0000
     - mean-square error of the last good segment
   * - 0x0C
     - DROPPED
     - R, W clears
     - 0x0000
     - samples dropped, saturating at 0xFFFF
   * - 0x0D
     - SEG_ERRORS
     - R, W clears
     - 0x0000
     - bad segment boundaries, saturating
   * - 0x0E
     - SEG_COUNT
     - R
     - 0x0000
     - good boundaries since reset, wrapping
   * - 0x0F
     - BUSY_CYCLES
     - R
     - 0x0000
     - core cycles in slots during the last good segment
   * - 0x10
     - PASS_CYCLES
     - R
     - 0x0000
     - cycles from the start of the segment to the last shadow write of the
       last pass
   * - 0x11
     - PASS_COUNT
     - R
     - 0x0000
     - passes completed since reset, wrapping
   * - 0x12
     - DBG_TAP
     - RW
     - 0x0000
     - bits 7:0 tap index t whose values the next passes capture
   * - 0x13
     - DBG_GRAD_LO
     - R
     - 0x0000
     - bits 15:0 of the gradient total g read for DBG_TAP
   * - 0x14
     - DBG_GRAD_HI
     - R
     - 0x0000
     - bits 31:16 of that total
   * - 0x15
     - DBG_CAPP
     - R
     - 0x0000
     - c_app read for DBG_TAP
   * - 0x16
     - DBG_COEF
     - R
     - 0x0000
     - coefficient written for DBG_TAP (c_out, or zero if disabled)
   * - 0x20 to 0x2F
     - TAP_EN0 to TAP_EN15
     - RW
     - 0xFFFF
     - bit j of TAP_ENi enables tap index t = 16i + j

Tap index t is 0 to 63 for f(t) and 64 to 63 + K for b(t - 63). Bits of taps
past 63 + K read and write but have no effect.

2.3 Where requests meet
-----------------------

.. list-table:: Concurrent requests
   :header-rows: 1

   * - Requests
     - Outcome
   * - SPI write of STEP, Q0, Q1 or RMEAS during a pass
     - the pass keeps the values it read at its start; the next pass uses
       the new ones
   * - SPI write of a TAP_EN register during a pass
     - each tap uses its enable as it stands when that tap is processed, so
       taps already processed keep the old enable until the next pass
   * - SPI write of DBG_TAP during a pass
     - the capture registers take the values of the tap that equals DBG_TAP
       when that tap is processed; they hold the last capture otherwise
   * - SPI write of CTRL.ADAPT to 0 during a pass
     - the running pass completes; no later pass starts and no swap occurs
       until ADAPT is set again
   * - SPI read of MSE, BUSY_CYCLES, PASS_CYCLES or a DBG register while the
       core updates it
     - the register is read as it stood at the eighth rising edge of the
       frame, whole; an update in the same cycle is seen by the next read
   * - W1C write to STATUS or IRQ_STATUS in the cycle in which an event
       sets the same bit
     - the bit stays set
   * - Write to DROPPED or SEG_ERRORS in the cycle in which an event counts
     - the counter restarts at 1, so the event is not lost
   * - Tracker shadow access and filter read on one bank
     - cannot meet: the tracker uses only the bank's free cycles
   * - Tracker and gradient lanes on one gradient macro
     - cannot meet: the lanes move to the other macro at each good boundary
       and the pass starts after the last update of the old segment
   * - BIST and functional access
     - BIST owns every macro from its start until reset; functional requests
       have no effect and the core must be reset after BIST

3 Test access port
==================

3.1 Instructions
----------------

The instruction register is 4 bits. It captures 0101 and resets to IDCODE.
Codes not listed select BYPASS. SCAN_MODE and BIST_RUN are the private
instructions, and either of them acts as BYPASS while test_mode is low.
BIST_STATUS reads the status whatever the level of test_mode.

.. list-table:: TAP instructions
   :header-rows: 1

   * - Code
     - Name
     - Data register
     - Action
   * - 0001
     - IDCODE
     - 32 bits, 0x8DFE0001 (release 1.7: 0x7DFE0001, release 1.6:
       0x6DFE0001, release 1.5: 0x5DFE0001, release 1.4: 0x4DFE0001,
       release 1.3: 0x3DFE0001, release 1.2: 0x2DFE0001, release 1.1:
       0x1DFE0001)
     - none
   * - 1000
     - SCAN_MODE
     - 1-bit bypass
     - scan mode while the instruction is current and test_mode is high
   * - 1001
     - BIST_RUN
     - 1-bit bypass
     - the BIST starts when the instruction becomes current (Update-IR) with
       test_mode high; a new start needs a new Update-IR
   * - 1010
     - BIST_STATUS
     - 132 bits, below
     - Capture-DR loads the BIST status
   * - 1111
     - BYPASS
     - 1-bit bypass
     - none

The IDCODE is version 8, part number 0xDFE0 and manufacturer field 0x000,
which chip integration replaces with the assigned identity. Release 1.7 has
version 7, release 1.6 version 6, release 1.5 version 5, release 1.4
version 4, release 1.3 version 3, release 1.2 version 2 and release 1.1
version 1. Both speed grades of release 1.8 are the same die and read the
same IDCODE.

3.2 BIST status register
------------------------

The register is shifted out least significant bit first.

.. list-table:: BIST_STATUS fields
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - DONE: the march has ended
   * - 1
     - FAIL: some macro failed
   * - 2 + 10m
     - fail of macro m
   * - 3 + 10m
     - port of the first failure of macro m (0 A, 1 B)
   * - 4 + 10m to 11 + 10m
     - address of that failure

Macro m is numbered: 0 and 1 u_ffbank0 and 1, 2 to 6 u_fbbank0 to 4, 7
u_gff_ping, 8 u_gff_pong, 9 u_gfb_ping, 10 u_gfb_pong, 11 u_kstate, 12
u_kcov. With DONE low every other bit reads zero. A run takes 5,262
core cycles (39.6 us at 133 MHz, 35.1 us at 150 MHz).

4 Scan
======

Scan mode holds while test_mode is high and the TAP instruction is
SCAN_MODE. In it smp_valid is the scan enable, smp_data[i] is the scan input
and out_soft[i] the scan output of chain i, and both clock pads are driven at
20 MHz. Chains shift on the rising edge. In capture only one of core_clk and
sym_clk is pulsed per pattern. The chain map (chain, length, first and last
flip-flop) is written by the stitching step of the layout flow. It changes
with every new placement, as in releases 1.3 and 1.4, so a tester picks
the patterns of a part by its IDCODE. The tester timing of the scan pads
and of the TAP pads is given in the physical description, section 6.2.

irq is held low while scan mode is on. The three flip-flops behind bit 4 of
IRQ_EN and IRQ_STATUS are on the chains like the other bits (test access
description, section 3.5). In release 1.2 they are on no chain and are
held in reset in scan mode.
