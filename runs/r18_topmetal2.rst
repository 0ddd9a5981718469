.. ----------------------------------------------------------------------
.. r18_topmetal2.rst    Release 1.8: TopMetal2 space beside wide lines
.. ----------------------------------------------------------------------

==============================================
Release 1.8: TopMetal2 space beside wide lines
==============================================

TopMetal2 beside a line wider than 5.0 um needs 5.0 um of space where
the two run side by side for more than 50.0 um (the kit's recommended
rule TM2.bR). Layout run 57 (commit f020c16) broke it in three places,
all on the core grid. The sign-off command's drc check passed that GDS
with the main, extra and density rules, and the kit's deck, run by hand
on the TopMetal2 table with its recommended rules in deep and in flat
mode, reported no marker either. All three places are pairs of two
wide lines, which the deck misses (README, known issues); it reports a
wide line beside a narrower one.

1 Cause
=======

The grid's TopMetal1 and TopMetal2 ring had 12 um halves 3 um apart,
and the TopMetal2 stripes started 40 um into the core at a pitch of 75 um
between VDD and VSS. On a core of 1693.44 um the northmost stripe ended
1693 um in, 4.44 um below the ring's inner edge (4 um outside the core).
The horizontal ring sides are TopMetal2, so the rule fails on the south
and north ring gaps and between that stripe and the north ring.
make check-wide-space, the project's check of the rule on the final
GDS, reads run 57 as follows:

.. code-block:: none

   Wide space: layer 134/0, 196 polygons, 189 wide parts, 3 pairs under 5.00 um with a projection over 50.00 um
   Wide space: 3.00 um over 1725.44 um, box (340.00, 343.88) to (2073.44, 346.88) um
   Wide space: 4.44 um over 1656.00 um, box (394.70, 2055.88) to (2055.30, 2060.32) um
   Wide space: 3.00 um over 1725.44 um, box (340.00, 2072.32) to (2073.44, 2075.32) um
   Wide space: FAIL 3 pairs closer than 5.00 um beside a line wider than 5.00 um

The upright sides and stripes are TopMetal1, which has no such rule.
The pad ring's own TopMetal2 buses stand exactly 5.0 um apart and pass.

2 Fix
=====

flow/pdn.tcl sets the ring's halves 5 um apart, so the ring takes 33 um
of the 40 um between core and pad row and leaves 4.12 um to the pad row
on the north side, where the pad cells' TopMetal2 ends 23.5 um further
out. The TopMetal2 stripes start 37 um into the core, 3 um lower than
the TopMetal1 stripes, and the northmost one keeps 7.44 um from the
ring. The ring's inner edge stays 4 um outside the core, so the core
supply pads, the keep-out corner and the integration outline are
unchanged. Layout run 58 is built from synthesis with the new grid:

.. code-block:: none

   Wide space: layer 134/0, 196 polygons, 189 wide parts, 0 pairs under 5.00 um with a projection over 50.00 um
   Wide space: PASS, no line wider than 5.00 um has a neighbour within 5.00 um over more than 50.00 um

Only the special wiring of the floorplan database differs from run 57
(DEF of the floorplan stage compared), yet global placement placed
38,969 instances elsewhere, so run 58 is a new layout with figures of
its own. Which of global placement's estimates reads TopMetal1 and
TopMetal2 was not traced.

3 Check
=======

flow/check_wide_space.py takes the layer and the rule's figures from the
Makefile. It finds the wide parts by shrinking the merged TopMetal2 by
half the width and growing them back, takes every facing pair closer
than the space whose projection is more than the run, and counts a pair
where the part of one edge on a wide outline runs beside the other edge
for more than the run. Besides run 57, it fails on a test layout with a
wide and a narrow line 3 um apart over 60.5 um and a wide and a narrow
line 2 um apart, and passes a narrow pair 3 um apart, a wide pair over
40 um and a wide pair exactly 5 um apart. It takes about 4 s on the
final GDS and runs in make signoff.

4 Sign-off
==========

make signoff SIGNOFF_FLAGS=--record on a clean checkout of 396561a with
an empty build folder built run 58 from synthesis (final DEF SHA-256
a89c8e564d20, equal to the working build's) and gave SIGNOFF PASS: 30
checks passed and 4 had nothing to judge (frozen, rebuilt, levels,
record), goals 8 of 8, planted faults 24 of 24, and the drc check with
the main, extra and density rules passed 2,185 s into the run. All 19
steps beside it passed in 2,880 s, make check-wide-space among them.

.. code-block:: none

   PASS  drc          3 of 3 items passed, 2185 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       24 of 24 items passed, 673 s
   SIGNOFF PASS mirabelle_dfe: 30 passed; not applicable: frozen, rebuilt, levels, record

The table below compares the recorded runs of the two layouts.

.. list-table:: Recorded runs of layout runs 57 and 58
   :header-rows: 1

   * - Figure
     - Run 57
     - Run 58
   * - TopMetal2 pairs under 5 um beside a wide line
     - 3
     - 0
   * - Setup, func slow (ns)
     - +0.340
     - +0.415
   * - Hold, fast (ns)
     - +0.058
     - +0.055
   * - Power (mW)
     - 67.04
     - 66.83
   * - Cell area (um2)
     - 726,707
     - 729,817
   * - Hold buffers (on macro inputs)
     - 161 (35)
     - 166 (39)
   * - Drop, VDD and VSS (%)
     - 0.935, 0.665
     - 0.889, 0.682
   * - core_clk insertion, slow (ns)
     - 2.370 to 2.952
     - 2.204 to 2.771
   * - Placed global route overflow
     - 1 (Metal4)
     - 1 (Metal4, the same GCell)

The release run, make signoff SIGNOFF_FLAGS=--release on a clean
checkout of ec8421a with an empty build folder, rebuilt run 58 from
synthesis to the same final DEF (a89c8e564d20) and gave SIGNOFF PASS, 31
passed with the record check 19 of 19, and all 19 steps passed in
2,985 s with doc/generated equal to the committed tables. make ci on
ec8421a passed 11 of 11 in 1,943 s beside it.

Not checked: pairs of two wide lines, and notches, on Metal1 to Metal3
(M1.e, M1.f, Mn.e and Mn.f), which the kit's deck misses as it does for
TM2.bR. By hand, flow/check_wide_space.py with the figures of Mn.e and
Mn.f passed Metal4 and Metal5 of run 58; on Metal1 to Metal3 it was
stopped after 24 minutes.
