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

The instruction codes, the data registers and the IDCODE value are given in
the interface description, section 3.1. An instruction is loaded from
Test-Logic-Reset with the TMS sequence below. TMS and TDI change on the
falling edge of tck, and the code is shifted least significant bit first.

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

3.2 Capture
-----------

Only one clock pad pulses in each capture, and smp_valid is low for it. The
other clock pad stays low, so that the flip-flops of its domain hold. The
lockup latches serve only the shift path, and the paths between the domains
(FIFO words, Gray pointers, INIT_DONE and the event toggles) are
asynchronous by design, so a capture that pulsed both clocks could load
values that no pattern can predict. Clock gates follow their functional enable during capture,
because their test enable is the scan enable.

3.3 Chains as built
-------------------

The chains of the current layout are listed in the table below. Chain i runs
from the smp_data[i] pad to the scan-out mux of out_soft[i]. Each lockup is
placed behind the flip-flop at the given position, counted from 0 at the
scan input.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chain
     - Length
     - Lockup after
     - First flip-flop
     - Last flip-flop
   * - 0
     - 691
     - 221 (sym_clk to core_clk)
     - u_core.u_in_fifo.capture[2]
     - u_core.u_kalman.k0[15]
   * - 1
     - 691
     - 16 (sym_clk to core_clk)
     - u_core.u_in_fifo.capture[8]
     - u_core.u_kalman.part_lo[9]
   * - 2
     - 692
     - 3 (sym_clk to core_clk)
     - u_core.u_in_fifo.capture[5]
     - u_core.u_gff_pong.b_rdata[31]
   * - 3
     - 691
     - 685 (core_clk to sym_clk)
     - u_core.u_ffe.group_sum[1][19]
     - u_core.u_out_fifo.out_soft[2]
   * - 4
     - 691
     - 657 (core_clk to sym_clk)
     - u_core.u_coef_ctrl.bank_wmask[9]
     - u_core.u_out_fifo.out_soft[0]
   * - 5
     - 692
     - 690 (core_clk to sym_clk)
     - u_core.u_ffe.group_sum[0][12]
     - u_core.u_in_fifo.capture[10]
   * - 6
     - 691
     - 0 (sym_clk to core_clk)
     - u_core.u_in_fifo.capture[11]
     - u_core.u_mbist.chain[34]
   * - 7
     - 692
     - 0 (sym_clk to core_clk)
     - u_core.u_in_fifo.capture[12]
     - u_core.u_gfb_ping.b_rdata[31]

The 5,531 flip-flops give chains of 691 and 692, a spread of 0.14%, with
eight lockup latches. The two stages of each of the 29 synchronizers are
adjacent on their chain, first stage first, and no chain ends on a first
stage. The table changes with every placement and is regenerated from the
chain map.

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
simulation takes the lengths from the map.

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
that. On the current layout the report gives the figures below.

.. list-table:: Stitching wire of the current layout
   :header-rows: 1

   * - Estimate
     - Stitching
     - Signal wire
     - Share
   * - Placement
     - 141,752 um
     - 2,561,183 um
     - 5.53%
   * - Global route
     - 76,673 um
     - 3,951,158 um
     - 1.94%

No order could bring the placement estimate under 3% on this floorplan.
Half the sum of each flip-flop's distances to its two nearest neighbours,
a lower bound for any order, is already 80,300 um (3.1% of the
bounding-box total), and every stitch also spans the 14 um between the Q
and SCD pins of the kit's scan flip-flop.

The shift simulation (tb/tb_scan_shift.sv, run by tools/scan_sim.sh on the
stitched netlist of the layout and its chain map) loads SCAN_MODE through
the TAP, shifts a 12-bit marker of its own into each chain followed by
alternating bits, and checks that every bit returns on out_soft[i] after
exactly the chain's length. The marker carries the chain number, so that a
bit that crosses to another chain is also seen.

4 BIST
======

4.1 Start and status
--------------------

The BIST is started and read through the TAP with core_clk running. The
sequence is given in the table below. The status format is given in the
interface description, section 3.2, and the run time in the same section.

.. list-table:: BIST sequence
   :header-rows: 1

   * - Step
     - Action
   * - 1
     - Set test_mode high, release trst_n and reset the core with rst_n
       as the specification gives in section 3.2.
   * - 2
     - Wait until the core has initialized (STATUS.INIT_DONE, 260 core
       cycles after the reset), so that the march does not meet the
       initialization writes.
   * - 3
     - Load BIST_RUN. The march starts at its Update-IR.
   * - 4
     - Keep core_clk running for at least the run time of the interface
       description, section 3.2.
   * - 5
     - Load BIST_STATUS. Its Capture-IR ends the start request.
   * - 6
     - Go through Capture-DR to Shift-DR and shift 132 bits out of TDO,
       bit 0 (DONE) first. Shifting one bit alone reads DONE, which can be
       polled.
   * - 7
     - Reset the core with rst_n before functional use, because the march
       overwrites every macro.

A second run needs a core reset and a new Update-IR of BIST_RUN.
