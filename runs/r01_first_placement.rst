.. ----------------------------------------------------------------------
.. r01_first_placement.rst    First placement: setup repair at placement
.. ----------------------------------------------------------------------

======================================
Run 1 and 2: setup repair at placement
======================================

Cause
=====

The first placement of the real netlist missed the core clock by
7.44 ns, although synthesis had met it with 0.09 ns to spare. The stock
flow repairs only slew and load before the clock tree, and the worst
paths ran from the slot counter in coef_ctrl to the FFE group sums
across half the die. Their nets of 0.13 to 0.16 pF were driven by
single-strength gates with slews up to 1.7 ns. The worst path of run 1,
in part:

.. code-block:: none

   Startpoint: u_core.u_coef_ctrl.slot_cyc[0]$_DFF_PN0_
   Endpoint:   u_core.u_ffe.group_sum[0][16]$_DFF_P_
   Fanout   Cap    Slew   Delay    Time
        5  0.142  0.889   0.683   1.188 ^ _34244_/Y (sg13g2_inv_1)
        3  0.129  0.824   0.812   2.626 ^ _30066_/Y (sg13g2_inv_1)
        2  0.133  1.716   1.305   9.560 ^ _43536_/Y (sg13g2_xnor2_1)
        2  0.127  1.643   1.352  11.416 ^ _43539_/Y (sg13g2_a21oi_1)
                                 14.151   data arrival time
                                 -7.438   slack (VIOLATED)

Fix
===

Setup is repaired after global placement and again after detailed
placement (``flow/repair.tcl``), and global placement is timing
driven. A repair before detailed placement alone reached +0.19 ns, and
detailed placement then lost 1.4 ns: legalizing moved some repair
buffers by up to 107 um. The second repair recovers it.

.. list-table:: Placed timing, func, slow corner
   :header-rows: 1

   * - Run
     - WNS
     - TNS
     - Endpoints failing
   * - 1, no repair
     - -7.438 ns
     - -1576.9 ns
     - many
   * - 2, repair after global placement only
     - -1.209 ns
     - -6.927 ns
     - few
   * - 2, repair after both placements
     - +0.181 ns
     - 0
     - none

The placed worst paths of the kept flow (run 13) are the FFE and FBE
adder trees, met with 0.59 ns or more:

.. code-block:: none

   Startpoint: u_core.u_ffe.group_sum[1][0]$_DFF_P_
   Endpoint:   u_core.u_ffe.ffe_sum[31]$_DFF_P_
                                  6.337   data arrival time
                                  0.588   slack (MET)
   Startpoint: u_core.u_fbe.group_sum[3][3]$_DFF_P_
   Endpoint:   u_core.u_fbe.fbe_sum[27]$_DFF_P_
                                  6.334   data arrival time
                                  0.613   slack (MET)

Not checked
===========

Hold is judged with ideal clocks only: the worst, -0.68 ns, is into the
macros' write mask and data from coef_ctrl, which the clock tree stage
is to meet with the macros' early clock.
