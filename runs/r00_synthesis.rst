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

FB_TAPS = 128 came nearest 31,000 standard cells and was taken first. The FBE keeps five banks at every K (dfe_core keeps the fifth
bank whether or not it holds taps), so the count falls slowly with K.
The first synthesis, on the RTL as it first landed, counted 35,407 cells
at 192, 34,024 at 160 and 33,764 at 128; the choice was the same.

Feedback length with five working banks
=======================================

At FB_TAPS = 128 the fifth bank, u_fbbank4, holds no tap and serves no
function, so the length must lie between 164 and 192, where every bank
holds taps (banks 0 to 3 hold 40 taps each, bank 4 the last K - 160).
Each length was synthesized from the RTL of commit 2dec44d with only the
default of FB_TAPS changed, by the same synthesis script as the layout
netlist (trial copies, 10 s each on 4 threads). The counts below are
standard cells with pads and macros left out, from flow/count_cells.py.

.. list-table:: Standard cells of the layout netlist, FB_TAPS 164 to 192
   :header-rows: 1

   * - FB_TAPS
     - Cells
     - Flops
     - From 31,000
   * - 164
     - 32,397
     - 5,595
     - +1,397
   * - 168
     - 32,571
     - 5,607
     - +1,571
   * - 172
     - 32,613
     - 5,619
     - +1,613
   * - 176
     - 32,423
     - 5,631
     - +1,423
   * - 180
     - 32,537
     - 5,643
     - +1,537
   * - 184
     - 32,649
     - 5,655
     - +1,649
   * - 188
     - 32,676
     - 5,667
     - +1,676
   * - 192
     - 32,734
     - 5,679
     - +1,734

FB_TAPS = 164 comes nearest 31,000 and is the RTL's default from commit
2dec44d. The count is 4.5% above the specification's estimate of 31,000
and well inside the locked limit of 62,000 cells. It does not fall with K
because the five banks, their 20 lanes and the fixed 12-cycle slot stay at
every length; only the decision line and the lane sequencing change.
Synthesis does not remove buffers monotonically, so 176 comes out below
168. The layout netlist of run 26 and later, with the three-state TDO of
the same commit, holds 32,406 cells.

