.. ----------------------------------------------------------------------
.. r03_west_lane.rst    West lane beside the coefficient column
.. ----------------------------------------------------------------------

====================================
Runs 14 to 19: west lane, overflow 0
====================================

Cause
=====

Run 13 left 845 of overflow, 676 of it in the gcells at the west pad
edge. The guides show who ran there: of the 165 nets with an upright
guide west of the core, about ten are sample pad nets, and the rest
are core nets that pass a back-to-back pair of strips at its west end
(group sums of the FFE, read data of the FBE banks and repair buffers
between them). Counted from the placed DEF, 759 nets join cells on both
sides of a pair. The ring gap was closed to upright routing on its
inner 32 um, so these nets had the outer 8 um beside the pads, about 24
tracks for some 55 nets at each pair. The rest of the overflow lay at
the pairs' east ends, for the nets that went round the other way
(``r03_congestion_before.png``, magenta for overflow).

.. code-block:: none

   Layer    Resource   Demand   Usage   Max H / Max V / Total
   Metal2     509908    73390   14.39%      0 /  6 /  516
   Metal4     809211   107919   13.34%      0 /  3 /  269
   Total     2955801   482476   16.32%      3 /  9 /  845
   Tightest area (302.4, 1745.3) (331.2, 1774.1) um: 133%

Fix
===

Holding the logic on each macro's pins beside its pin edge did not cut
the crossings (759 before, 803 after), because the crossing nets are
mostly FFE and FBE lanes that span two channels. The crossings were
therefore given room instead. The column moved 24 um east, the lane
between the core edge and the column is a hard placement blockage, the
ring gap is open to routing again, and lane and gap keep no upright
capacity back, since they hold no pins. The cells keep 40% of Metal2
and 15% of Metal4 as before, by a region adjustment over the core east
of the lane.

.. list-table:: Runs and their overflow (func, slow corner, placed)
   :header-rows: 1

   * - Run
     - Change
     - WNS (ns)
     - Overflow
     - Kept
   * - 13
     - column at the west edge, inner 32 um of the ring gap closed
     - +0.588
     - 845
     - -
   * - 14
     - run 13, with the logic on each macro's small pin nets held to a
       strip beside its pin edge
     - +0.445
     - 1,602
     - no
   * - 15
     - ring gap open, lane of 40 um
     - +0.725
     - 235
     - no
   * - 16
     - run 15 with the strips of run 14
     - +0.319
     - 508
     - no
   * - 17
     - ring gap open, lane of 24 um
     - +0.704
     - 25
     - yes
   * - 18
     - FFE gradient pair 72 um lower, lanes of 24, 32, 48 and 60 um
     - +0.459 to +0.647
     - 186 to 698
     - no
   * - 19
     - run 17, no capacity kept back on Metal2 and Metal4 in the lane
       and the gap
     - +0.478
     - 0
     - yes

A lane wider than 24 um narrows the way east of the column, between
the strips' east ends and u_gff_ping, where the overflow rose again; a
lower gradient pair moved that neck down without widening it. With 5%
kept back in the lane, run 19 left 1. Run 19 at a second placement seed
also routed without overflow. The kept layout (picture in
``r03_placement.png``, upright demand over the tracks in
``r03_congestion.png``):

.. code-block:: none

   Layer    Resource   Demand   Usage   Max H / Max V / Total
   Metal2     657282    77360   11.77%      0 /  0 /  0
   Metal3     650902   129922   19.96%      0 /  0 /  0
   Metal4     757317    95284   12.58%      0 /  0 /  0
   Metal5     985197   132436   13.44%      0 /  0 /  0
   Total     3050698   435002   14.26%      0 /  0 /  0
   Tightest area (345.6, 1385.3) (374.4, 1414.1) um: 110%; 0.2% of the die above 100%

The table gives the placed timing of run 19 at the slow corner.

.. list-table:: Placed timing of run 19
   :header-rows: 1

   * - Mode
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
   * - func
     - +0.478
     - 0
     - -0.703
   * - scan_shift
     - +0.678
     - 0
     - -0.703
   * - scan_capture
     - +0.678
     - 0
     - -0.703
   * - bist
     - +0.478
     - 0
     - -0.703

The worst setup path runs from an FFE sample register to a group sum
(``u_core.u_ffe.g_bank[1].g_lane[3].sample[1]`` to
``u_core.u_ffe.group_sum[1][21]``). The worst hold is still into the
write mask of u_fbbank1 from coef_ctrl, for the clock tree stage.
Standard cells take 645,694 um2, and cells and macros fill 52.5% of the
core.

Open
====

The tightest area, at 110% of what the router expects detailed routing
to fill, lies in the ring gap beside the pair u_fbbank1 and u_fbbank2,
where the core ring's supply vias take tracks. It holds until detailed
routing shows otherwise. The map's demand is counted from the guides
over the nominal tracks, not the router's own capacity, so its red at
the column's east end is near full and not over it.
