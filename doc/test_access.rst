.. ----------------------------------------------------------------------
.. test_access.rst    Mirabelle-DFE scan, BIST and TAP use
.. ----------------------------------------------------------------------

==================================
Mirabelle-DFE test access
==================================

1 Design
========

Mirabelle-DFE is tested through full scan, a March C- BIST of its 13 SRAM
macros and an IEEE 1149.1 TAP without boundary scan. The TAP selects scan
mode and starts and reads the BIST. Every core_clk and sym_clk flip-flop is
on one of eight scan chains, which are stitched in placement order after
global placement. The TAP's own flip-flops are not on the chains, because
they hold the scan mode.

The test_mode pad must be high for the whole test. With test_mode low the
private instructions act as BYPASS, as the interface description gives in
section 3.1.

2 TAP
=====

2.1 Instructions
----------------

The instruction register is 4 bits long, captures 0101 and resets to
IDCODE. The instructions are listed below as the interface description
gives them in section 3.1. Codes that are not listed select BYPASS, and
the private instructions SCAN_MODE and BIST_RUN act as BYPASS while
test_mode is low.

.. list-table:: TAP instructions
   :header-rows: 1
   :widths: 10 16 24 50

   * - Code
     - Name
     - Data register
     - Action
   * - 0001
     - IDCODE
     - 32 bits
     - none; current after Test-Logic-Reset
   * - 1000
     - SCAN_MODE
     - 1-bit bypass
     - scan mode while current with test_mode high
   * - 1001
     - BIST_RUN
     - 1-bit bypass
     - starts the BIST at its Update-IR with test_mode high
   * - 1010
     - BIST_STATUS
     - 132 bits
     - Capture-DR loads the BIST status, whatever test_mode is
   * - 1111
     - BYPASS
     - 1-bit bypass
     - none

The IDCODE register reads 0x8DFE0001 in release 1.8, 0x7DFE0001 in
release 1.7, 0x6DFE0001 in release 1.6, 0x5DFE0001 in release 1.5,
0x4DFE0001 in release 1.4, 0x3DFE0001 in release 1.3, 0x2DFE0001 in
release 1.2 and 0x1DFE0001 in release 1.1. Its fields are given in the
table below, and only the version differs between the releases. Chip integration replaces the manufacturer field with the
assigned identity.

The tester chooses the scan patterns of a part by its IDCODE. Releases 1.4
to 1.8 are full mask sets with new placements, so their chain maps and
every pattern differ from those of the release before, while their
register ID reads the same as in releases 1.2 and 1.3. The 150 MHz and
133 MHz grades of a release are the same die, so they read the same IDCODE
and take the same patterns.

.. list-table:: IDCODE fields
   :header-rows: 1
   :widths: 20 30 50

   * - Bits
     - Field
     - Value
   * - 31 to 28
     - version
     - 0x8 (release 1.7: 0x7, release 1.6: 0x6, release 1.5: 0x5,
       release 1.4: 0x4, release 1.3: 0x3, release 1.2: 0x2, release 1.1:
       0x1)
   * - 27 to 12
     - part number
     - 0xDFE0
   * - 11 to 1
     - manufacturer
     - 0x000
   * - 0
     - fixed
     - 1

An instruction is loaded from Test-Logic-Reset with the TMS sequence
below. TMS and TDI change on the falling edge of tck, and the code is
shifted least significant bit first.

.. list-table:: Loading an instruction
   :header-rows: 1

   * - tck rising edges
     - TMS
     - TDI
     - State reached
   * - 5
     - 1
     - 0
     - Test-Logic-Reset
   * - 1
     - 0
     - 0
     - Run-Test/Idle
   * - 2
     - 1
     - 0
     - Select-DR-Scan, Select-IR-Scan
   * - 2
     - 0
     - 0
     - Capture-IR, Shift-IR
   * - 4
     - 0, 0, 0, 1
     - code bits 0 to 3
     - Shift-IR, then Exit1-IR
   * - 1
     - 1
     - 0
     - Update-IR, where the instruction becomes current on the falling edge
   * - 1 or more
     - 0
     - 0
     - Run-Test/Idle

While the code is shifted in, TDO returns the captured value 0101, bit 0
first. tck may stop in Run-Test/Idle, and the instruction stays current until
the next Update-IR, Test-Logic-Reset or trst_n.

TDO changes on the falling edge of tck and is strobed on the next rising
edge. Its pad drives only from the falling edge in Shift-IR or Shift-DR and
is released from the falling edge in the state after, so TDO is compared
only in those two states. Elsewhere the line is held by the tester's
pull-up.

3 Scan
======

3.1 Shift
---------

Scan mode holds while test_mode is high and SCAN_MODE is the current
instruction. The pads are used as the table below gives.

.. list-table:: Pads in scan mode
   :header-rows: 1

   * - Pad
     - Use
   * - test_mode
     - high
   * - smp_valid
     - scan enable, high to shift
   * - smp_data[i]
     - scan input of chain i (i = 0 to 7)
   * - out_soft[i]
     - scan output of chain i
   * - core_clk, sym_clk
     - 20 MHz, rising together while shifting
   * - rst_n
     - high, because in scan mode it drives every core_clk and sym_clk
       reset directly
   * - irq
     - held low
   * - tck, tms
     - tck free or stopped after SCAN_MODE is loaded, with TMS low so that
       the TAP stays in Run-Test/Idle

The chains shift on the rising edge. The scan output is the last flip-flop
of the chain through the scan-out mux and the pad, with no register between.
A bit driven on smp_data[i] before rising edge k is on out_soft[i] after
rising edge k + L - 1, where L is the length of chain i. The first bit of a
load therefore appears after L clocks, and unloading takes L clocks.

A chain that passes from one clock domain to the other does so through a
lockup latch (sg13g2_dllrq_1 with RESET_B tied high). The latch is open while
the clock of the flip-flop before it is low, so that the bit crosses half a
cycle after its launch edge whichever clock arrives first. The latch adds no
shift cycle.

Every clock gate takes the scan enable as its test enable, so while
smp_valid is high each gate passes every shift clock and the flip-flops
behind it shift like the others. This holds for the 72 gates that release
1.3 added in front of low-enable registers (specification, section 6.1).

3.2 Capture
-----------

Each capture pattern pulses one clock pad, core_clk or sym_clk, once, with
smp_valid low. The other clock pad stays low, so that the flip-flops of its
domain hold, and the pattern generator must treat them as holding. The
lockup latches serve only the shift path, and the paths between the domains
(FIFO words, Gray pointers, INIT_DONE and the event toggles) are
asynchronous by design, so a capture that pulsed both clocks could load
values that no pattern can predict. Patterns are therefore generated per
clock domain, and a test program that pulses both pads in one capture is
not valid. The capture paths are timed for this rule in the scan_capture
mode (physical description, section 6.3).

Clock gates follow their functional enable during capture, because their
test enable is the scan enable. A gated flip-flop therefore captures only
where the loaded pattern sets its gate's enable, and holds otherwise.

3.3 Chains as built
-------------------

The chains of the final layout are listed below. Chain i runs from the
smp_data[i] pad to the scan-out mux of out_soft[i]. The two stages of each
synchronizer are adjacent on their chain, first stage first, and no chain
ends on a first stage. The table changes with every placement and is
regenerated from the chain map of the signed-off layout by
``make handoff-docs``, and for each release it is taken from the layout of
the release's recorded run.

.. include:: generated/chains.rst

3.4 Chain map
-------------

The stitching step (flow/scan_stitch.tcl) runs in the layout flow after
global placement and writes the chain map as scan_chains.tsv in the flow's
results folder, or to the file named by SCAN_CHAIN_MAP. The map is a
tab-separated text file with one line for each element, in chain order, and
a header line that starts with #. Its columns are given in the table below.

.. list-table:: Chain map columns
   :header-rows: 1

   * - Column
     - Content
   * - chain
     - 0 to 7
   * - position
     - shift position of the flip-flop from 0 at the scan input, and for a
       lockup the position of the flip-flop before it
   * - element
     - flop or lockup
   * - name
     - instance name as in the layout database, with brackets escaped
   * - clock
     - core_clk or sym_clk; for a lockup, the clock that opens it

The length of chain i is the number of its flop lines, and the shift
simulation takes the lengths from the map. The chains of the release's
final layout, read from its map, are the table Scan chains of section 3.3.

3.5 Checks
----------

The scan report (flow/scan_report.tcl, run in the layout tool with
SCAN_REPORT_DB and SCAN_REPORT_OUT set) traces each chain from its scan-in
pad through the layout database itself. It fails on a broken or forked
chain, on a scan flip-flop that is on no chain, on a change of domain
without a lockup, on a chain that ends on a synchronizer's first stage, on a
map (SCAN_CHAIN_MAP) that differs from the layout, and on the limits below.

.. list-table:: Scan report limits
   :header-rows: 1

   * - Figure
     - Limit
   * - Longest chain over shortest
     - at most 1% longer
   * - Stitching wire over signal wire, routed
     - under 3%

The stitching wire is estimated from placement as the sum of the Manhattan
distances from each driving pin to the scan input that it feeds, against
the bounding boxes of all signal nets. From routing it is the growth of the
signal wire when the stitches are added, found by a global route of the
layout with them and a second one without them. The limit is judged on
routing, because a stitch that joins a net which already passes its
flip-flop adds little wire, and the stitching step orders the chains for
that. On the final layout of run 29 the report gives the figures below.

.. list-table:: Stitching wire of layout run 29 (final layout, scan report)
   :header-rows: 1

   * - Estimate
     - Stitching
     - Signal wire
     - Share
   * - Placement
     - 134,604 um
     - 2,765,451 um
     - 4.87%
   * - Global route
     - 73,022 um
     - 3,608,006 um
     - 2.02%

No order could bring the placement estimate under 3% on this floorplan.
On an earlier layout of it, half the sum of each flip-flop's distances to
its two nearest neighbours, a lower bound for any order, was already
80,300 um (3.1% of the bounding-box total), and every stitch also spans
the 14 um between the Q and SCD pins of the kit's scan flip-flop.

The shift simulation (tb/tb_scan_shift.sv, run by tools/scan_sim.sh on the
stitched netlist of the layout and its chain map) loads SCAN_MODE through
the TAP, shifts a 12-bit marker of its own into each chain followed by
alternating bits, and checks that every bit returns on out_soft[i] after
exactly the chain's length. The marker carries the chain number, so that a
bit that crosses to another chain is also seen.

The three flip-flops of the SEGMENT interrupt (the register of the lock
monitor's judging strobe, IRQ_STATUS bit 4 and IRQ_EN bit 4) are scan
flip-flops on the core reset, so the scan report and the shift simulation
cover them like every other core flip-flop. The irq pin is held low in
scan mode, so it stays known through shift and capture although the
register behind it is on a chain. The testbench's scan run sets SEGMENT
and enables it before scan mode and expects irq low in scan mode.

Release 1.2 kept these flip-flops off the chains, on spare cells held in
reset in scan mode, and checked its netlist with a capture simulation of
its own. That bench is retired in release 1.3, because the flip-flops now
load by shift like every other core flip-flop.

4 BIST
======

4.1 Start
---------

The BIST is started and read through the TAP with core_clk running at
the grade's frequency, 150 MHz or 133 MHz. The bist mode is timed with
core_clk at 6.667 ns like the functional mode. Its static drop was
estimated from activity with core_clk at 7.519 ns, the clock of the
activity testbench (0.632% on VDD and 0.526% on VSS on release 1.4's
final layout, make ir-modes). At 150 MHz the current of the core can
grow by at most the ratio of the clocks, 1.128, which leaves the drop
below 0.72% against the limit of 1.6%. The sequence is given in the
table below.

.. list-table:: BIST sequence
   :header-rows: 1

   * - Step
     - Action
   * - 1
     - Set test_mode high, release trst_n and reset the core with rst_n
       as the specification gives in section 3.2.
   * - 2
     - Wait until the core has initialized (STATUS.INIT_DONE, set at the
       259th or 260th rising edge of core_clk after rst_n rises at the
       pad), so that the march does not meet the initialization writes.
   * - 3
     - Load BIST_RUN. The march starts at its Update-IR.
   * - 4
     - Keep core_clk running for at least the run time of section 4.3.
   * - 5
     - Load BIST_STATUS. Its Capture-IR ends the start request.
   * - 6
     - Go through Capture-DR to Shift-DR and shift 132 bits out of TDO,
       bit 0 (DONE) first. Shifting one bit alone reads DONE, which can be
       polled.
   * - 7
     - Reset the core with rst_n before functional use, because the march
       overwrites every macro.

A new Update-IR of BIST_RUN starts a second run without a core reset,
whether another instruction was loaded in between or BIST_RUN is loaded
again while it is current. DONE falls at the start and rises again after
the run time of section 4.3, with the result of the new run alone. The
core reset of step 7 is needed before functional use after BIST.

4.2 Status
----------

BIST_STATUS is shifted out least significant bit first. Its fields are
given below as the interface description gives them in section 3.2. The
first failing compare of each macro sets its fail bit and holds its port
and address; later failures of the same macro leave them as they are.
With DONE low every other bit reads zero.

.. list-table:: BIST_STATUS fields
   :header-rows: 1
   :widths: 25 75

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

The macros are numbered as in the table below. The march runs over
addresses 0 to 255 on every macro, and a 64-word macro ignores the
addresses from 64 up, so its failing address is always below 64. Only the
two-port macros are marched through port B.

.. list-table:: Macro numbers
   :header-rows: 1
   :widths: 10 30 40 20

   * - m
     - Instance
     - Macro
     - Ports marched
   * - 0, 1
     - u_ffbank0, u_ffbank1
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - A
   * - 2 to 6
     - u_fbbank0 to u_fbbank4
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - A
   * - 7, 8
     - u_gff_ping, u_gff_pong
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - A, B
   * - 9, 10
     - u_gfb_ping, u_gfb_pong
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - A, B
   * - 11
     - u_kstate
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - A
   * - 12
     - u_kcov
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - A

For example, the netlist test bist-stuck of tools/netsim.sh makes bit 7
of word 0x5A of u_kstate read as 1 and reads 0x001690000000000000000000000000003.
Bits 0 and 1 give DONE and FAIL, bit 112 the fail of macro 11, bit 113
port A, and bits 114 to 121 the address 0x5A.

4.3 Run time
------------

The run time follows from the sequencer of rtl/mbist.sv, counted in rising
edges of core_clk from the first edge that samples the start request high.
The request rises at the falling edge of tck in Update-IR of BIST_RUN.

.. list-table:: BIST run time in core_clk cycles
   :header-rows: 1
   :widths: 50 30 20

   * - Step
     - Derivation
     - Cycles
   * - Start request through the two-stage synchronizer
     - 2 stages
     - 2
   * - Start detected, IDLE to HOLD, functional requests stopped
     - 1 state
     - 1
   * - HOLD to CLEAR, the last functional requests served
     - 1 state
     - 1
   * - CLEAR to MARCH, result registers cleared, bist_en raised
     - 1 state
     - 1
   * - March C- through port A of all 13 macros
     - 256 + 4 x 512 + 256
     - 2,560
   * - Port change with an idle cycle on each side (SWITCH)
     - 2 states
     - 2
   * - March C- through port B of the four two-port macros
     - 256 + 4 x 512 + 256
     - 2,560
   * - Last compares drain (FLUSH, DRAIN = 4)
     - 4 states
     - 4
   * - Result registers shifted into the status (SHIFT), then DONE
     - 130 + 1
     - 131
   * - Total
     -
     - 5,262

Each march has six elements over 256 addresses. The write element up w0
and the read element down r0 take one cycle an address, and the four
elements that read and then write take two. At 133 MHz the run takes
5,262 x 7.519 ns = 39.57 us (35.08 us at 150 MHz). DONE then passes a
two-stage synchronizer into tck before Capture-DR of BIST_STATUS can load
it. The netlist test bist of tools/netsim.sh, which polls DONE through the
TAP with core_clk at 133 MHz, saw it set 40.1 us (5,333 core cycles) after
BIST_RUN on the final netlist, which includes the polling of the TAP.

5 Test times
============

The test times below hold at the test frequencies, 20 MHz for scan and
133 MHz for the BIST, with tck at 10 MHz. A shift pass loads or unloads
every chain in as many clocks as the longest chain has flip-flops, and the
lockup latches add none. Its length on the final layout is given with the
chains in section 3.3. With the unload of each pattern overlapping the load
of the next, N capture patterns take (N + 1) L + N clocks of 50 ns, where L
is the length of the longest chain.

.. list-table:: BIST test time
   :header-rows: 1
   :widths: 50 30 20

   * - Step
     - Clocks
     - Time
   * - rst_n low and core initialization
     - 400 ns, then at most 260 core_clk cycles from the rise of rst_n at
       the pad
     - 2.4 us
   * - Load BIST_RUN from Run-Test/Idle
     - 10 tck
     - 1.0 us
   * - March (section 4.3)
     - 5,262 core_clk cycles
     - 39.6 us
   * - Load BIST_STATUS
     - 10 tck
     - 1.0 us
   * - Read 132 status bits, from Run-Test/Idle back to it
     - 137 tck
     - 13.7 us
   * - Total
     -
     - 57.7 us
