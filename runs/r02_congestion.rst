.. ----------------------------------------------------------------------
.. r02_congestion.rst    Global route overflow of the placed layout
.. ----------------------------------------------------------------------

=====================================
Runs 3 to 13: global route overflow
=====================================

Cause
=====

After setup repair the global route overflowed by about 13,000. The
congestion report placed two thirds of it in the 40 um ring gap west of
the coefficient column and the rest at the east ends of channels F1 and
F2 (run 3, map in ``r01_congestion.png``):

.. code-block:: none

   Layer    Resource   Demand   Usage   Max H / Max V / Total
   Metal2     273804    60639   22.15%      0 / 10 / 4913
   Metal3     469368   128882   27.46%     10 /  0 / 5455
   Metal4     777842   120029   15.43%      0 /  3 / 1383
   Metal5     978857   161811   16.53%      4 /  0 / 1885
   Tightest area (1152.0, 1687.7) (1180.8, 1716.5) um: 134%

Placement does not know that no wire crosses the column from north to
south, and it put connected cells at the west ends of different
channels (an FFE group sum in channel FF with its readers in F2). The
router then ran some 500 such nets round the column's west end, in the
ring gap.

Fix
===

Each step below was judged at global route from the congestion map.

.. list-table:: Steps and their overflow
   :header-rows: 1

   * - Run
     - Step
     - Overflow
     - Kept
   * - 3
     - density 0.60 to 0.45
     - 13,029
     - yes
   * - 4
     - whole ring gap at 10% upright capacity: the nets stayed
     - 20,948
     - no
   * - 5
     - FFE and FBE held to their channels by regions: the channels
       packed and all their wiring met at the mouths, -2.8 ns
     - 61,557
     - no
   * - 6
     - inner 32 um of the gap closed to Metal2 and Metal4
     - 16,205
     - yes
   * - 7
     - F1 and F2 widened from 120 um to 180 um, F3 down to 233 um
     - 15,598
     - yes
   * - 8
     - capacity kept back on Metal2 from 65% to 40% and on Metal3 from
       50% to 30%
     - 6,683
     - yes
   * - 9
     - later RTL
     - 1,767
     - -
   * - 10
     - rail vias to TopMetal1 two cuts wide on the tracks, which no
       longer close the tracks under every stripe
     - 1,268
     - yes
   * - 11
     - west sample pads in front of the channels, I/O supplies in front
       of the back-to-back strips
     - 1,115
     - yes
   * - 12
     - RTL at FB_TAPS = 128: channel F2 overflows along its east half
       (2,700), F3 stands nearly empty
     - 4,060
     - -
   * - 13
     - 50 um moved from F3 to F2
     - 845
     - yes

The kept layout (run 13, picture in ``r02_placement.png``, map in
``r02_congestion.png``):

.. code-block:: none

   Layer    Resource   Demand   Usage   Max H / Max V / Total
   Metal2     509908    73390   14.39%      0 /  6 /  516
   Metal3     650929   145051   22.28%      2 /  0 /   43
   Metal4     809211   107919   13.34%      0 /  3 /  269
   Metal5     985753   156116   15.84%      1 /  0 /   17
   Total     2955801   482476   16.32%      3 /  9 /  845
   Tightest area (302.4, 1745.3) (331.2, 1774.1) um: 133%; 0.1% of the die above 100%

Open
====

The overflow is not zero. 676 of the 845 lie in the two columns of
gcells at the west pad edge (x 316.8 to 331.2 um), where the sample
pads' nets and the buffers near them run north and south to the input
FIFO; about 110 lie at the east end of the column. All 14
west signals converge on the FIFO's capture registers, so their runs
along the column are real. Routing them on a guide of their own, or
placing the capture registers next to their pads, is the next step.
Detailed routing has not been run, so there is no DRC count.
