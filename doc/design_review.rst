.. ----------------------------------------------------------------------
.. design_review.rst    Findings of the plan reviews and their cover
.. ----------------------------------------------------------------------

=============================
Mirabelle-DFE design review
=============================

1 Findings
==========

The plan was reviewed twice against the customer requirements, by reading,
with each finding backed by a failing case. The first review covered
ordinary operation, limits and mode changes, and the budgets. The second
review worked further cases through the segment counter, the input FIFO, the
BIST and the scan modes. A third review read the database of the first full
pass (layout run 25) before hand-off; its findings are P1 to P5. A
fourth review read the closure of layout run 28; its findings are P5 to
P8, and its P5 replaces the earlier one. A fifth review read release
1.0 (layout run 29); its findings R1 to R6 stand in a table of their
own (section 2), because the first review's findings also count from
R1. A sixth review read the plan of release 1.2, a change of function
in metal alone; its findings E1 to E4 stand in section 3. A seventh
review read the plan of release 1.3, a full mask set that keeps release
1.2's function and spends less power and area; its findings G1 to G4
stand in section 4. An eighth review read the plan of release 1.4, a
150 MHz grade of release 1.3's function; its findings S1 to S5 stand in
section 5, apart from the second review's S1 to S4. A ninth review read
the plan of release 1.5, which mends five defects of release 1.4; its
findings V1 to V5 stand in section 6. Section 6 also holds finding V6 of
release 1.5, which came from operation and not from a review, and which
releases 1.6 and 1.7 mend. No requirement was
eased by any fix. The power goal
of release 1.3's plan was lowered from 10% to 5% below release 1.2,
because 10% was out of reach (G1).

The table below gives each finding, its fix as it now stands in the
specification and the RTL, and the test or run that covers it. A cover
still to be built says so.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - The error of symbol n exists only after x(n+1) and d(n) have shifted
       in, so 64-entry and 192-entry lines no longer hold the oldest
       operands and the last tap of each filter accumulates the statistic of
       its neighbour.
     - high
     - The lines hold 66 samples and K + 2 decisions, and the lanes pair
       e(n-2) with x(n-2-k) and d(n-2-k) (specification 2.6).
     - Bench run gradients: the totals of taps 0, 63, 64 and 63 + K against
       the model, bit for bit, over four passes; passed in the recorded run of layout run 33.
   * - R2
     - Segment s is measured with the coefficients of pass s-2 while the
       state holds pass s-1, so with a gain near one a step in the optimum
       rings with a six-segment period.
     - high
     - The tracker reads the applied coefficient from the shadow word before
       overwriting it and forms the measurement from it; the output predicts
       two segments ahead (specification 2.7).
     - Bench run step against the model, and the settling figure of the
       step case, which the vector generator asserts on the model; passed
       in the recorded run of layout run 33.
   * - R3
     - Totals are never cleared, so from segment 3 each pass reads the sum
       of every other segment, and updates that use the last errors of a
       segment land in the wrong macro if the select switches with the slot.
     - high
     - The first rotation of every segment overwrites the totals, the
       tracker writes zero after each read, and the macro select travels
       with the error (specification 2.6).
     - Bench run gradients, over at least three segments; passed in the
       recorded run of layout run 33.
   * - R4
     - 39 cycles a tap for 256 taps fill the whole segment, and the first
       read and the last shadow write push the pass 3 to 13 cycles past it.
     - medium
     - 36 cycles a tap, 9,216 cycles a pass; the figure is counted from the
       segment start to the last shadow write (specification 5.5).
     - Goal bench_kalman_pass_cycles at most 9,984 from the workload run:
       8,233 in the recorded run of layout run 33.
   * - R5
     - The sym_clk side leaves reset before the 256-cycle initialization
       ends, so 20 samples reach the 16-entry FIFO, which overflows and
       never drains.
     - medium
     - The FIFO write side opens only on the first segment sync after
       INIT_DONE has reached sym_clk; earlier samples are dropped and
       counted (specification 3.2, 6.4).
     - Bench run workload from reset release (DROPPED equals the pre-roll,
       no overflow) and bench run reset_core; passed in the recorded run of layout run 33.
   * - L1
     - A segment sync 400 symbols after the previous one swaps in a half
       whose taps mix two passes, and the lanes return to a macro that the
       tracker has not read yet.
     - high
     - An 832-symbol counter classes every boundary; a bad boundary starts
       the segment afresh without swap or pass, and a running pass ends
       normally (specification 2.2).
     - Bench run syncfault with an early, a missing and a late flag; passed
       in the recorded run of layout run 33.
   * - L2
     - Scan mode synchronized by scan flip-flops drops as a 0 is shifted
       through them, so every chain fails its shift test.
     - high
     - Scan mode is the test_mode pad AND the TAP's SCAN_MODE instruction,
       with no flip-flop between (specification 7.1).
     - Scan shift simulation through all eight chains on the final netlist
       (make signoff, scan-sim): passed in the recorded run of layout run 33.
   * - L3
     - With JTAG unconnected the instruction register keeps its power-up
       value and a BIST_RUN code can start March C- in live traffic; the
       macros also forbid access in the cycle on either side of a
       BIST_EN change.
     - high
     - Private instructions act only while test_mode is high, mbist idles
       both ports for a cycle on each side of the switch, and the
       integration notes require trst_n low at power-up.
     - Bench run tap (private instructions with test_mode low and high,
       BIST pass, BIST started in a running pass) and the four-state reset
       simulation of the final netlist: passed in the recorded run of layout run 33.
   * - B1
     - Two rows of strips leave one 111 um gap for all north-south wiring,
       while the BIST comparators alone would bring 551 signals through it.
     - high
     - One column of strips in the west half, an open east half, and a
       comparator in each wrapper with a shared command bus and a serial
       status chain.
     - Global routing overflow of the placed layout: 13,636 at the first
       placement, 0 at runs 19 to 28, 170 at run 29 (open there, finding
       R2 of section 2), and 0 at run 33, whose router stage reads 2;
       congestion maps in the run records.
   * - B2
     - A 2,340 um die leaves 10 um for the core ring between the pad row
       and the core.
     - high
     - Die side is the core side plus 720 um, and the ring is sized from
       the drop budget (physical description).
     - The project's floorplan check, and the grid and drop checks of the
       sign-off runs: passed in the recorded run of layout run 33, with a static drop of 1.18% on
       VDD and 0.82% on VSS at the workload power (limit 1.6%).
   * - B3
     - The macros' inputs need about 1 ns of hold at the slow corner, one
       or two delay cells on each of about 1,400 pins.
     - medium
     - The clock reaches each macro about 1.1 ns ahead of its wrapper
       registers (0.8 ns up to release 1.2, finding G2 of section 4);
       hold buffers only for what remains.
     - Hold slack at every corner in every mode in the sign-off runs (no
       negative slack): worst hold +0.071 ns at the fast corner in the
       recorded run of layout run 33, with the macros clocked 0.67 to 0.89 ns ahead at the slow
       corner and 758 hold buffers (173 in run 29).
   * - B4
     - A 150 um channel holds 252,000 um2 of the 255,000 um2 that the FFE
       needs, because a 10 x 16 multiplier takes about 600 cells.
     - medium
     - Channel widths follow from the cells in them at 65% density, about
       250 um for channel FF.
     - Cell count per unit at the first synthesis (FFE 7,146 cells),
       channel FF kept at 250 um in every run, and the cell density map of
       the placed layout of run 33 (make maps): no 40 um bin holds cells
       over 80% of its row area, and 95% hold under 60%.
   * - S1
     - The tracker is near tap 133 when an early sync arrives; pong holds
       400 symbols of partial totals and the unread ping words still hold
       old totals, so either choice of macro gives wrong coefficients.
     - high
     - After a bad boundary the lanes stay on their macro and the first
       rotation of the new segment overwrites it; the running pass ends, no
       pass starts, and the swap waits for the next good flag.
     - Bench run syncfault, whose early flag falls at symbol 400 while a
       pass runs; passed in the recorded run of layout run 33.
   * - S2
     - The effect of a symbol with smp_valid low was undefined: skipping it
       miscounts the segment, passing it disturbs the coefficients.
     - medium
     - Every sym_clk writes an entry; an invalid one is counted, enters the
       sample line as zero, has zero error and leaves with out_valid low
       (specification 2.1).
     - Bench run invalid; passed in the recorded run of layout run 33.
   * - S3
     - BIST through port A alone passes a two-port macro whose port B row
       decoder or write drivers are faulty.
     - medium
     - The two-port macros run March C- through port A and then through
       port B, and the status records the port of the first failure.
     - Bench run tap (BIST through both ports, all macros pass), and the
       netlist tests bist-stuck (a port A bit of u_kstate stuck at 1) and
       bist-stuck-b (a port B bit of u_gff_pong stuck at 0), each of which
       finds exactly its macro, port and first failing address on the
       placed and the final netlist; passed in the recorded run of layout run 33.
   * - S4
     - Pulsing both clock pads in capture lets a synchronizer capture a
       Gray pointer that the pattern expects unchanged, because the two
       trees differ by about 0.8 ns; shift between the domains is
       unchecked for hold.
     - medium
     - Shift is timed with core_clk and sym_clk as one synchronous pair,
       lockup latches included; in capture only one clock pad pulses per
       pattern, which the test access description states.
     - Hold in scan_shift at every corner (no negative slack; +0.071 ns at
       the fast corner in the recorded run of layout run 33), and the capture rule in the
       interface and test access descriptions.
   * - P1
     - At FB_TAPS = 128 the FBE needs four banks, so u_fbbank4, a 784 x 64
       um macro, holds no tap and is clocked, powered and tested for
       nothing.
     - high
     - FB_TAPS = 164, the length from 164 to 192 whose netlist comes
       nearest 31,000 cells (32,397); bank 4 holds taps 161 to 164
       (specification 4.3).
     - Synthesis record (counts at 164 to 192); the stream cases carry a
       long post-echo on b(162), so bank 4's coefficients are non-zero and
       the bench's model comparison covers its read, lanes and shadow
       writes.
   * - P2
     - tdo was driven in every TAP state, so a second part on a shared TDO
       line fights it, and the instruction loaded on the rising edge that
       leaves Update-IR instead of the falling edge in it.
     - high
     - tdo on sg13g2_IOPadTriOut16mA, enabled only in Shift-IR and
       Shift-DR, data and enable on the falling edge; the instruction
       register and the BIST request load on the falling edge in
       Update-IR (specification 7.2).
     - TAP timing in every mode and corner (slack passes in the recorded run of layout run 33);
       the bench's tap run checks where tdo is driven and the falling-edge
       update, and the netlist tests check that tdo is high impedance
       outside the shift states (passed in that run).
   * - P3
     - Only Metal1 to Metal5 were blocked in the keep-out corner, so the
       GDS carried TopMetal1 and TopMetal2 stripes, their vias and fill
       over the sensor's corner.
     - medium
     - The corner is an obstruction on every routing layer, the stripes
       end at its edge and all fill there is removed; one definition
       feeds the flow, the fill and the check (physical description 1.2).
     - make check-keepout on the final GDS: 2,594 shapes on the GDS of
       run 25 (fails), none on runs 27 to 33 (run 33 in its recorded run).
   * - P4
     - The locked top signal layer counted the chip's ports, which stand
       on their TopMetal2 bond pads, so it could never pass.
     - low
     - The locked limits hold the supply layers only; the project's own
       check holds the routed signal and clock wires to Metal5.
     - make check-layers on the final DEF: passes on runs 26 to 33 (run 33
       in its recorded run), fails on a copy with one Metal4 segment moved
       to TopMetal1.
   * - P5
     - The limits put the data output's 10 pF on every port, so tdo
       carried 10.25 pF with its pad pin, while every three-state pad of
       the kit is characterized to 10 pF.
     - medium
     - tdo is specified for 5 pF of board load (the next device's TDI and
       a short trace) in the limits, the constraints, the specification,
       the interface description and the integration notes; a heavier
       board net is buffered on the board. The data outputs keep 10 pF.
     - Electrical check with no pending row: passed (37 of 37 items) in
       the recorded run of layout run 33.
   * - P6
     - The die's lower edge stood at y = 2.88 um, so the hand-off LEF,
       which counts from the origin, was 2.88 um taller than the die.
     - low
     - The die's lower left corner is at the origin, the core corner on
       the row grid at (360.00, 362.88) um (physical description 1.1).
     - Floorplan check die_origin (fails on run 28's placed layout, passes
       on runs 29 to 33); the hand-off LEF of run 33 gives SIZE 2413.44 BY
       2413.44, and the GDS top cell is 2413.44 x 2413.44 um.
   * - P7
     - The hand-off Liberty views kept the pad cells' output capacitance
       limit of about 2 pF, which every board load exceeds, and the
       integration notes waived it.
     - low
     - The view script gives each output the range of its pad pin's
       tables less the pin's own capacitance: 15 pF on the
       sg13g2_IOPadOut16mA outputs, 9.751, 9.759 and 9.765 pF on tdo at
       the slow, typical and fast corners. The waiver is gone.
     - make handoff on run 33: the three views carry these limits on all
       20 outputs; flow/liberty_limits.py stops on a port or pad cell
       that it cannot match (seen on a made-up port and on an input pad).
   * - P8
     - The bench simulates the macros with the project's own models,
       which were never compared with the kit's; a difference in read
       latency, masks, the BIST port or a same-word access would pass.
     - medium
     - make sram-compare runs each of the four macro types beside the
       kit's model on random traffic through both ports and the BIST
       port. The specification (4.2, 6.3) states the accesses that the
       design never makes; the project's models stop the run on a
       same-word access through both ports and on any access in the
       cycle before or after a rise of BIST_EN. That second check found
       the RTL accessing the macros in the cycle before the rise when
       BIST starts during a pass; mbist now holds one more cycle and the
       gradient writes in flight are dropped.
     - make sram-compare in CI: 10,717 reads agree bit for bit where the
       kit's model defines them, and a model copy whose port B ignores
       the mask fails with 2,045 mismatches. The sign-off bench passes
       with both checks (recorded run of layout run 33); the BIST_EN check fails the tap run
       on the earlier RTL.

2 Findings of the review of release 1.0
=======================================

Release 1.1 answers these findings on the released RTL and testbench.
The table below gives each finding, its fix and the run that covers it.

.. list-table:: Review findings of release 1.0
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - The read register of a macro must stand within 50 um of its DOUT
       pin, but in layout run 29 481 of the 784 DOUT bits had their
       register farther off (worst 1,131 um, mean 138 um), 306 of them
       behind a buffer.
     - medium
     - Every read register is fixed before global placement in a band of
       three rows beyond its macro's pin halo, at its pin (physical
       description 3.5).
     - make check-read-registers on the final DEF: fails on run 29,
       passes on run 33 (worst 35.27 um, mean 22.03 um,
       none over 50 um, none behind a buffer).
   * - R2
     - The placed global route of run 29 overflowed 170 times, with the
       register file on both sides of u_gff_pong and its read mux across
       the macro's east end, and the gap between strip FF0 and the FFE
       gradient pair full.
     - medium
     - The register file stands in one region between the gradient
       pairs, and its SPI front end in a second region under the SPI
       pads. The 182 um gap keeps its width; with the register file out
       of it, its gcells stay under capacity. A region for the whole
       register file under the SPI pads overflowed 2,105 and 3,577 times
       (run record of release 1.1).
     - Placed global route of run 33: 0 overflow; the router stage's
       global route: 2 (run 28: 6); detailed routing 0 violations.
       Congestion maps of runs 29 and 33 in the run records.
   * - R3
     - The chip had no spare gates, so any change of function after
       tapeout needs a full mask set.
     - medium
     - 44 spare groups of 17 cells on an 8 x 8 grid of 211.68 um tiles,
       tied low within the group, outputs open, fixed before placement
       and kept from repair, the clock tree, the chains and the ECO
       (physical description 3.5, table in doc/generated).
     - make check-spares on the final DEF and netlist of run 33: passed
       (748 cells, every input tied, no output loaded, every cell in its
       tile); it fails on a made-up group with an open input, a loaded
       output or a cell outside its tile. LVS and equivalence pass in the
       recorded run of run 33.
   * - R4
     - For one recorded run the README gave +5.402 ns (scan_shift) and
       +2.807 ns (scan_capture) at the slow corner, and the generated
       timing table +1.221 ns in both, on the spi_miso output path.
     - low
     - The README takes every setup and hold figure from the generated
       timing table of the run that it names, and says which path each
       one is.
     - Reading of the README's timing rows against the generated timing table
       of the recorded run of run 33.
   * - R5
     - B1's row still cited the zero overflow of runs 22 and 25, not run
       29's 170.
     - low
     - Each row's cover names its latest run and figure, and says open
       where the cover fails.
     - Reading of both tables against the run records of run 33.
   * - R6
     - Plain make signoff of 686bd48 from an empty build ran the drc
       check into its time-out: the first part of the kit's extra rules
       had not finished after 180 minutes, with about 540,000 fill boxes
       and all routing flat in the top cell.
     - medium
     - The rows take fill cells of 8 and 4 sites before the small ones
       (92,737 fillers for about 280,000), which the profile of that part
       found to hold most of its time, and Metal4 is filled in the GDS
       to keep the density windows. Patience 8 follows from the measured
       times (180 minutes at patience 3 become 480).
     - Plain make signoff SIGNOFF_FLAGS=--record from an empty build on
       run 33: the drc check with the main, extra and density rules took
       2,281 s, its first extra part 1,672 s, against a
       time-out of 28,800 s (run 31 with the small fillers: 4,695 s).

3 Findings of the review of release 1.2
=======================================

Release 1.2 changes the function of release 1.1 in the metal and via
masks alone. The table below gives each finding of the review of its
plan, its fix and the run that covers it. "Recorded run" is the run of
make signoff with --record on release 1.2's layout (run record of
release 1.2). The make targets, files and tables named below stand at
release 1.2's commit (a51c711); release 1.3 folds the change into the
RTL and drops them.

.. list-table:: Review findings of release 1.2
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - E1
     - The first interrupt asked for, IRQ_STATUS bit 4 on STATUS.PASS_LATE,
       can never fire: a pass ends about 8,233 cycles after its boundary
       and the next good boundary is at least 9,984 cycles away, so no
       stream sets it, no bench run tests it and its mutants cannot be
       caught.
     - high
     - Bit 4 is SEGMENT, set at every good boundary, which firmware needs
       for an MSE reading per segment while CTRL.ADAPT is 0
       (specification 2.8).
     - The patched bench counts one SEGMENT interrupt per good boundary
       against SEG_COUNT in workload (ADAPT 1, 4 interrupts), levels
       (ADAPT 0, 3) and syncfault (2, none at its 5 bad boundaries), and
       spi places a clearing write on the event's cycle. It passes on the
       patched RTL and on the ECO's netlists (gate simulation), and 16
       planted faults of the new logic each fail it (recorded run).
   * - E2
     - The spare flip-flops are on no chain. During a chain load they are
       clocked and out of reset, so they can load ones from the shifting
       bits, and irq and read data bit 4 at 0x09 and 0x0A are unknown at
       capture. Equivalence compares functional mode only.
     - high
     - The three new flip-flops take their reset from a mux that gives 0
       in scan mode. Release 1.3 replaces this fix (finding G4 of
       section 4).
     - make scan-capture-rev2: from power-up X, 8 captures with all chains
       loaded, irq and read_shift[15:0] known and equal to what the load
       gives; with the spares' reset on the plain core reset the check
       fails with 13 errors. The shift simulation passes through all 8
       chains of 680 and 681 flops (recorded run).
   * - E3
     - A clock leaf near the register file may belong to a gated unit
       clock, which would drop one-cycle events and clearing writes, and
       the reset repeaters and write_data[4] may already carry 8 loads.
     - high
     - The new flip-flops hang on clock leaves 681, 544 and 545, which
       clock IRQ_EN and IRQ_STATUS bits 0 to 3 and no gated unit, and
       every new pin goes on a net with at most 7 loads after the ECO.
     - eco/connections.tsv with each net's loads before and after
       (doc/generated/rev2/eco.rst), the connection step's fanout check,
       and sign-off's electrical check (recorded run).
   * - E4
     - Detailed routing on a routed database moves neighbouring wires and
       clock trunks even when they are marked fixed, and release 1.1
       meets hold by only 0.071 ns.
     - medium
     - Every net outside the connection list is read as special wiring
       while the ECO's nets are routed, and the routed wires are spliced
       back into release 1.1's DEF. A net that only gains a pin keeps
       its wiring; the clock leaves used have no Metal5 wiring, so they
       are extended, not redrawn.
     - Goal nets_rerouted at most 61, the nets of the connection list,
       with cells added, removed and moved at 0; the frozen check of the
       base layers, placement, pins and TopMetal1 and TopMetal2; and
       make compare-gds, which names the changed masks (recorded run).

4 Findings of the review of release 1.3
=======================================

Release 1.3 is a full mask set that keeps release 1.2's function, now in
the RTL, and spends less power and area. The table below gives each
finding of the review of its plan, its fix as it now stands and the test
or run that covers it. Layout run 35 is the baseline of release 1.3, the
folded RTL on the new floorplan before the clock gates. "Recorded run of
release 1.3" is the run of make signoff with --record on its final
layout.

.. list-table:: Review findings of release 1.3
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - G1
     - Two power steps of the first plan could save nothing, and its 10%
       goal was out of reach. With the macros (33.9 mW) and the pads
       (4.4 mW) left out, 8.1 mW had to come from about 43 mW. The macro
       ports are already enabled only when used, and a disabled port
       draws nothing in the macro Liberty. The leaf clusters already hold
       8 sinks, the fanout limit. Only clock gating of roughly 1,000 to
       1,300 ungated low-enable flip-flops, at about 5 uW each, remained.
     - high
     - The macro-enable step is dropped, and the tree step is restated
       within the fanout limit, with each gate placed at the centre of
       its registers. The saving of each register group was estimated
       from the baseline's per-instance power before the RTL changed,
       and 72 gates stand in front of 11 groups (specification 6.1). The
       goal is 77.2 mW, 5% below release 1.2.
     - The gating estimate of layout run 35 (table Planned clock gates,
       8.713 mW planned for 1,817 flip-flops), and the goal power_mw at
       most 77.2 mW in the recorded run of release 1.3.
   * - G2
     - The larger macro clock advance alone could not bring the hold
       buffers to 200. Of release 1.2's 758, 263 are not on macro inputs,
       and the repair margin of 0.06 ns must stay. A shallower register
       branch would cut the advance as well, to 0.261 to 0.361 ns at the
       fast corner against an A_ADDR hold of about 0.34 ns.
     - medium
     - The advance and the tree are set together. The advance rises from
       0.8 to 1.1 ns, the register branch keeps its insertion delay, and
       hold repair adds cells only at ends under its margin. The goals
       are at most 350 hold buffers and at most 60 of them on macro
       inputs.
     - make check-recovery and the hold buffers by the pins they drive in
       the power table, in the recorded run of release 1.3; the check
       fails on release 1.2's recorded run (758 hold buffers).
   * - G3
     - The 52% rule would not shrink the die, and a smaller core would
       close the east gap below the 166 um that overflowed in layout run
       15. One 30.24 um step less needs 5.1% less cell and macro area,
       while a gated flip-flop sheds an 18.14 um2 multiplexer and a gate
       adds 30.84 um2.
     - medium
     - The core side is the larger of the 52% side and the span of the
       macro row (west lane, strip FF0, east gap and FFE gradient pair,
       24 + 784.48 + 182 + 702.83 um), rounded up on the 30.24 um grid
       to 1693.44 um, so the die stays 2413.44 um. The floorplan check
       fails on a gap under 182 um.
     - Floorplan check east_gap (make check-floorplan, run by make ci on
       the placed layout): 182.13 um on layout runs 35 and 39; it fails
       at 142.13 um on a copy with the gradient pair moved 40 um west.
   * - G4
     - Folding release 1.2's patch as written, with the reset of the three
       new flip-flops gated by scan mode, would break a chain, because
       such a flip-flop on a chain gives 0 through the whole shift.
     - low
     - The three flip-flops take the core reset like IRQ bits 0 to 3 and
       stand on the chains, and irq is held low in scan mode
       (specification 7.1). The scan exception and its planted fault are
       gone, and the fault irq_not_held_in_scan takes its place.
     - The shift simulation through all eight chains of the final netlist
       and the bench's scan run on the RTL, in the recorded run of
       release 1.3; the planted fault irq_not_held_in_scan fails the
       bench.

5 Findings of the review of release 1.4
=======================================

Release 1.4 is a full mask set with release 1.3's function, timed with
core_clk at 6.667 ns for a 150 MHz grade. The 133 MHz grade is the same
silicon. The table below gives each finding of the review of its plan,
its fix as it now stands and the test or run that covers it. Layout run
41 is the baseline of release 1.4, release 1.3's RTL laid out at
6.667 ns, and base150 is its sign-off run. "Recorded run of release 1.4"
is the run of make signoff with --record on its final layout.

.. list-table:: Review findings of release 1.4
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - A maximum transition in the sign-off constraints would fail every
       output pad. The 20 output pads drive 10 pF, and tdo 5 pF, with
       slews of about 3.8 ns and 2 ns at the slow corner, so a limit
       under 1 ns fails all 20. Ports are not buffered and pads are not
       sized, so no repair can reach them.
     - high
     - The maximum transition of data nets (0.7 ns) is a setting of the
       layout's repairs alone and stays out of the mode files that
       sign-off reads.
     - The electrical check of the recorded run of release 1.4 (37 of
       37 items), and the correlation table of its layout (run 49),
       with no data slew above 0.35 ns on the 100 worst ends.
   * - S2
     - With every bound following the period, the reset path of scan
       capture fails: rst_n to u_spi_regs.cfg_tap_en[95]/RESET_B has
       +0.808 ns at 7.519 ns and -0.044 ns at 6.667 ns at the slow
       corner.
     - medium
     - Bounds are set per mode. func and bist bound rst_n by the core
       period. The scan modes bound the reset bypass by the 50 ns scan
       clock, because the tester moves rst_n on a scan clock edge and
       captures one scan clock later (specification 3.1).
     - scan_capture setup in base150, worst +0.418 ns at the slow
       corner, and in the recorded run of release 1.4, +1.004 ns.
   * - S3
     - The gradient lanes have room for two more stages, not for a
       rotation. At a segment boundary the last FFE update (tap 63) is
       written through port B in cycle 3 of the slot in which the Kalman
       pass reads tap 0 in cycle 5 and clears it through port B in cycle
       6. Three more lane stages put the lane's write and the pass's
       clearing write on port B in the same cycle.
     - medium
     - At most two lane stages, or a pass start moved as many cycles
       later out of the cycles that the pass leaves spare below 9,984
       (specification 5.5). Release 1.4 adds no lane stage.
     - The bench's segment-boundary runs (gradients, workload) on the RTL
       and the netlists, and the figure bench_kalman_pass_cycles (8,236)
       in the recorded run of release 1.4.
   * - S4
     - The power goal allowed more than the drop goal does. The drop
       scales with the current of the core rails. Release 1.3 has 0.746%
       on VSS with 64.68 mW on the core rails (69.087 mW less 4.403 mW of
       pads), so 0.82% allows about 71.1 mW there, 75.5 mW in all.
     - low
     - The power goal is 75.5 mW at 150 MHz.
     - Goal power_mw (67.65 mW) and make check-recovery (0.902% and
       0.703%) in the recorded run of release 1.4.
   * - S5
     - The benches did not follow the period. Sign-off appends
       +period_ns last to each of the bench's twelve runs and the
       simulator takes the first match of a plusarg, so every run
       streamed at 6.667 ns and none at 133 MHz. The activity bench of
       the bist drop is locked at 7.519 ns.
     - low
     - The gradients run takes +period_ns=7.519 first and streams the
       whole workload case at 133 MHz. The workload run, and so the
       power, stays at 6.667 ns. The bist drop is stated as measured at
       133 MHz activity until the lock reopens, with its bound at
       150 MHz by the ratio of the clocks (test access description,
       section 4.1).
     - The gradients run at 7.519 ns in every bench check, and the note
       of the IR mode table.

6 Findings of the review of release 1.5
=======================================

Release 1.5 is a full mask set that mends five defects of release 1.4: the
training symbols, the coefficient tracking, the BIST_STATUS decode with
test_mode low, the timing of the BIST status register and the scan-mode
decode (run record of release 1.5). The review read the first plan of the
mends, in which the tracker's drift rate halved each segment and its
covariance started at zero, and worked cases through the model with the
streams of specification 9.5 and others. The table below gives each
finding, its fix and its cover. Wrong decisions are counted from segment 4
on against the symbols sent, "reset" is the same stream with the reset
coefficients, and K is 164 unless named. V6 and V7 were found after the
review, with the drift state awake.

.. list-table:: Review findings of release 1.5
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - V1
     - At the tracker case's settings (STEP 0x0A0E, Q1 0x0040, RMEAS
       0x0020) the tracker diverged on long streams: on a clean channel
       the MSE rose to 16,470 by segment 129 with 573 wrong decisions
       from segment 102 on, and the echo stream lost lock at boundary 50
       (reset: no wrong decision). In a direction that a segment's totals
       do not observe, the loop of the two-segment prediction had an
       eigenvalue of -1.049 at K0 0.804 and K1 0.245.
     - high
     - The measurement noise of each filter follows the segment's MSE
       (specification 2.7), so a misadjusted tracker takes smaller gains.
     - The same streams over 130 segments at K = 164 and 192 on the
       model: no wrong decision. make check-tracking runs the drift stream
       (Q1 0x0010). Release 1.5 left the MSE of the clean stream creeping
       at these settings, from about 100 to 4,489 over 400 segments. With
       V6 mended (release 1.7) it stays between 16 and 24 from segment 20
       to 400 on the model, and at the reset STEP with the same Q1 and
       RMEAS between 33 and 69, with no wrong decision at K = 164 and
       192.
   * - V2
     - At the reset STEP a small change of Q0, Q1 or RMEAS made the
       tracker diverge: Q1 0x0010 gave 7,673 wrong decisions on a clean
       stream, Q0 0x0040 12,446 and STEP 0x040C 20,563 on the echo
       stream. Each FBE total carries the products of every other tap's
       error, which a fixed RMEAS cannot follow, and with Q1 = 1 the drift
       gain rounded to zero, so the halving drift was never exercised.
     - high
     - As V1. With Q1 below 2 the drift state stays at zero, which the
       specification now states.
     - Each of these settings over 130 segments on the model: no wrong
       decision. make check-tracking: 32 of 32 runs pass.
   * - V3
     - The PN63 polarity flag is a prediction. It is 0 after reset, so a
       first field-sync segment whose second PN63 is inverted trains 63
       symbols on the wrong codes (MSE 65535 in that segment, lock at
       boundary 6 in place of 2, 8 to 13 wrong decisions in segments 2
       and 3 of the echo stream). A field sync without smp_fld_sync
       leaves the flag unchanged and gives the next one the same 63 wrong
       codes.
     - high
     - None in release 1.5, whose changes are held to the five defects
       of release 1.4. A polarity that is not yet known could leave the
       second PN63 to the slicer.
     - Open. No stream of the project sends an inverted first PN63.
   * - V4
     - At the reset settings the tracker made channels worse than the
       reset coefficients: a pre-echo of 0.1 three symbols early gave 17
       wrong decisions at K = 192, a pre-echo of 0.12 gave 84, and a
       post-echo stepping from 0 to 0.12 gave 13 (reset: none). The cause
       is V2's.
     - medium
     - As V1.
     - The pre-echo stream of make check-tracking (0.1 three symbols
       early) and the review's cases over 130 segments on the model: no
       wrong decision.
   * - V5
     - make check-tracking could not see V1 to V4: it did not compare a
       stream with the reset coefficients, ran no setting that wakes the
       drift, and no pre-echo.
     - medium
     - Every stream is compared with the reset coefficients on the same
       stream, and a pre-echo and a drift stream were added
       (specification 9.5).
     - make check-tracking in CI and in make signoff.
   * - V6
     - With the drift state awake (Q1 of 2 or more) the tracker walked off
       channels that the reset coefficients decide almost without error.
       At the tracker case's settings (STEP 0x0A0E, Q1 0x0400, RMEAS
       0x0020) on the fading channel more than 700 of 832 decisions a
       segment were wrong from segment 30 on. The total shifted by STEP
       is the coefficient's error times 2^(ref - STEP), with ref 12 for
       the FFE and 5 for the FBE, so at a STEP above ref z was mostly
       c_app, which holds the drift's own prediction, and K1 fed that
       prediction back into the drift. Rounding down also kept a drift
       of -1 for ever and biased every gain product downward.
     - high
     - In release 1.6 the total is shifted by ref, so z measures the
       coefficient in its own units, and STEP scales RMEAS and limits the
       gain. The halved drift rounds toward zero, and c2 and r2 round to
       the nearest. Release 1.6 still made 138 to 153 wrong decisions
       over 600 segments at the reset STEP with Q1 0x0400 on a static
       echo, because the FBE's update noise, returned through the error,
       left the error power unbounded at its gains. Release 1.7 holds the
       FBE's gain at 1/8 or below, and release 1.8 at 1/16 (V7).
     - make check-tracking's track_tracker and drift streams
       (specification 9.5), the extra testbench's runs track_tracker at
       6.667 ns and 7.519 ns and drift, and the faults
       tracker_floor_rounding, tracker_step_shifted_total and
       tracker_fbe_gain_unlimited.
   * - V7
     - With a large Q1 the drift state still walked off the channel in
       release 1.7. At the reset STEP, Q1 0x4000 and 0xFFFF gave 307,539
       to 397,887 wrong decisions over 600 segments on the clean, echo
       and fading channels (reset: none, none and 328), and the RTL
       18,647 on 68 segments of the echo at Q1 0x4000. K0 and K1 were
       each held to L, and the drift rate, which halves each segment and
       adds itself to the coefficient, moved it by up to 2 K1 nu more, so
       an FBE tap followed up to 3/8 of each innovation.
     - high
     - Release 1.8 holds K1 to (L - K0) / 2, so that a tap follows at
       most L of each innovation (specification 2.7). A large Q1 still
       puts K0 at its limit from the second pass, as a large Q0 does, and
       at 1/8 the FBE's update noise then left one or two wrong
       decisions in segment 5 of the echo at STEP 0x0510 (K = 192) and at
       the reset STEP with Q0 0xFFFF, so the FBE's gain limit is 1/16.
     - make check-tracking's streams at Q1 0x4000 and 0xFFFF with Q0 at
       reset and at 0xFFFF, make check-tracking-sweep (264 runs), the
       extra testbench's run track_q1 at 6.667 ns and 7.519 ns, make
       check-track-rtl at K = 164 and 192, and the faults
       tracker_drift_gain_unheld, tracker_drift_gain_unheld_rtl and
       tracker_fbe_gain_eighth.
