.. ----------------------------------------------------------------------
.. r00_synthesis.rst    Cell counts by unit and the feedback length
.. ----------------------------------------------------------------------

==========================
Cell counts and FB_TAPS
==========================

Standard cells are counted with pads and macros left out and buffers
and tie cells included. The table gives the count of each unit at the
default FB_TAPS = 192, from a counting run that names every cell after
its module; that run optimizes across the module borders as the layout
netlist does, and comes out 1% above it.

.. list-table:: Standard cells by unit, FB_TAPS = 192
   :header-rows: 1

   * - Unit
     - Cells
   * - u_ffe
     - 7,146
   * - u_fbe
     - 6,684
   * - u_kalman
     - 3,825
   * - memory wrappers (13)
     - 3,183
   * - u_spi_regs
     - 2,017
   * - u_grad_ff
     - 1,639
   * - u_coef_ctrl
     - 1,498
   * - u_out_fifo
     - 1,297
   * - u_grad_fb
     - 1,220
   * - u_core (dfe_core itself)
     - 1,018
   * - u_in_fifo
     - 888
   * - u_slicer
     - 765
   * - u_jtag_tap
     - 713
   * - u_mbist
     - 650
   * - u_lock_mon
     - 551
   * - u_test_ctrl
     - 29
   * - Total
     - 33,123

The layout netlist itself, synthesized flat, holds the counts below for
three feedback lengths; only u_fbe and u_grad_fb change with K.

.. list-table:: Standard cells of the layout netlist by FB_TAPS
   :header-rows: 1

   * - FB_TAPS
     - Cells
     - Flops
     - From 31,000
   * - 192
     - 32,717
     - 5,679
     - +1,717
   * - 160
     - 31,369
     - 5,550
     - +369
   * - 128
     - 31,144
     - 5,454
     - +144

FB_TAPS = 128 comes nearest 31,000 standard cells and is the value to
take; the RTL has since taken it as its default. The FBE keeps five banks at every K (dfe_core keeps the fifth
bank whether or not it holds taps), so the count falls slowly with K.
The first synthesis, on the RTL as it first landed, counted 35,407 cells
at 192, 34,024 at 160 and 33,764 at 128; the choice was the same.
