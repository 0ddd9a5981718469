.. ----------------------------------------------------------------------
.. r04_scan_ci.rst    Scan chains in the flow and the CI target
.. ----------------------------------------------------------------------

=====================================
Run 20: scan chains stitched, make ci
=====================================

Cause
=====

Stitching the eight chains after global placement broke three things
that the unstitched flow had hidden. Chains 4 and 6 start on core_clk
flops, so in func and bist the path from the sample pad into the
head's scan input was timed as a sym_clk to core_clk crossing with the
pad's 40 ns input delay:

.. code-block:: none

   Startpoint: smp_data[6] (input port clocked by sym_clk)
   Endpoint:   u_core.u_fbbank1.rdata[0]$_DFF_P_ (core_clk)
                40.975   data arrival time
                 7.098   data required time (max_delay 7.519)
               -33.877   slack (VIOLATED)

The new lockup latches had no supply connection, and the floorplan's
buffer removal had taken the scan-out buffers that the chains end on.
The equivalence check of the stitched placed netlist then stayed
undecided at its 900 s budget on 132 compare points of the FFE and FBE
adder trees.

Fix
===

Each chain head takes its scan input through an AND gate with scan
enable, which case analysis holds low in func and bist, so that no pad
path into a head is timed there. The stitch joins new cells to the
supplies, the floorplan keeps the nine test controller buffers, and the
stitch frees the scan-out buffers only while it joins them. Setup
repair no longer swaps pins: the netlist right after stitching proved
equivalent in under a minute, but the one after repair with pin swaps
did not. The equivalence job's synthesis stages also get the pad models,
without which they could not be read as hints.

.. list-table:: Placed flow before and after stitching (func, slow corner)
   :header-rows: 1

   * - Run
     - WNS (ns)
     - Hold (ns)
     - Overflow
     - Equivalence
   * - 19, no chains
     - +0.478
     - -0.703
     - 0
     - equivalent
   * - stitched, pad paths timed
     - -33.877
     - -0.661
     - 3
     - not run
   * - stitched, scan-in gates
     - +0.410
     - -0.673
     - 3
     - undecided (900 s)
   * - 20, repair without pin swaps
     - +0.668
     - -0.671
     - 0
     - equivalent

The scan report of run 20:

.. code-block:: none

   Scan flops on chains               5305 of 5305
   Chain lengths                      663 to 664, spread 0.15% (limit 1.0%)
   Lockup latches                     7
   Stitching, global route            75528 um of 3134412 um, 2.41%
   Scan report: PASS

make ci
=======

``make ci`` runs six steps and counts each: the sign-off checks lock,
design, bench and mutants; the flow through global route and the
floorplan check; the early sign-off on the placed DEF; equivalence;
the scan report and shift simulation; and the four netlist tests on the
placed netlist. From a clean build folder, with the default four
threads, it took 332 s:

.. code-block:: none

   FAIL  mutants      1 of 2 items passed, 208 s
           fail all: 80 % (at least 85), 24 of 30 caught
   ci: 332 s
   5 passed, 1 failed

The failing step is the mutant score of the testbench, not the flow.
An aggregate run with a missing step was seen to count it and exit
non-zero (``1 passed, 1 failed``).

Not checked
===========

Hold is still judged with ideal clocks at this stage. Later flow
settings moved the placement a little, and the placed global route of
the committed flow reads an overflow of 1.
