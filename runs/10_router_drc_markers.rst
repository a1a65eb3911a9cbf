================================================
Run 10: OpenROAD's router check on the final DEF
================================================

OpenROAD's design-rule check of the detailed router (``drt::check_drc``) reported 866 markers on run 09's final
DEF, mostly on M2, where the router's own check at the end of detailed routing and sign-off's routing and drc
checks report none. This run sorts the markers of the build at commit ``d9d5685`` by rule, layer and place, finds
the stage that makes them, and compares each with the GDS of the same design.

One pass over the whole die needed over 40 GB and was stopped, so ``scripts/router_drc.tcl`` checks the DEF in
tiles of 20 x 20 um (48 tiles, 12.6 min on 4 threads, 4.4 GB). ``scripts/router_drc_summary.py`` merges the tile
reports, drops the markers that two tiles share, and with ``--gds`` says what the streamed GDS holds inside each
marker's box. It stops on a line that it cannot parse and on a folder without reports, and was seen to fail on both.
``make -C flow -f backend.mk router_drc`` runs both on the final design.

Stage
=====

The same markers stand after detailed routing, after the ECO and after the leakage recovery, so neither the ECO's
cells nor the Vt swap make any of them. One marker moved in the ECO.

.. list-table::
   :header-rows: 1

   * - Database
     - Markers
     - New against the stage before
   * - ``11_route_detail``
     - 633
     -
   * - ``12_eco``
     - 633
     - 1 (and 1 gone)
   * - ``13_vt`` (final)
     - 633
     - 0

On the final database the router's own check finds 0 violations in the tile that holds the most markers (70),
both on the saved database and on the final DEF, so the DEF carries the router's wiring faithfully. Its log counts
152 line ends there that a stricter reading of the line-end rules would take as staggered or near a shape
(``tools/README.rst`` keeps the lines).

Rule, layer and place
=====================

.. list-table::
   :header-rows: 1

   * - Rule
     - M1
     - M2
     - M3
     - M4
     - M5
     - M6
   * - ``Lef58EolKeepOut``
     -
     - 239
     - 147
     - 18
     - 22
     - 13
   * - ``Metal Spacing``
     - 3
     - 37
     - 32
     - 2
     - 3
     - 1
   * - ``Lef58SpacingEndOfLine``
     -
     - 29
     - 21
     - 5
     - 6
     - 3
   * - ``Corner Spacing``
     - 1
     - 16
     - 26
     - 2
     -
     - 1
   * - ``Min Width``
     -
     -
     -
     -
     - 6
     -

No marker lies within 0.1 um of a macro, a tap cell or a port buffer. 5 touch a cell that the ECO added and 116 a
cell that the recovery swapped, but since all of them stood before those stages, they only lie near such cells.
Nearly every marker sits on one of a few lines: on M2, M4 and M6 at y = 3.96, 31.93, 55.87, 67.84 and 75.78 um, and
on M3 and M5 at x = 27.90, 51.84, 75.78, 103.75 and 127.69 um, among others. These lines are 23.94 um (42 routing
cells of 0.57 um) apart, in two sets offset by 3.99 um, which is where the router's work windows meet.

What the GDS holds
==================

.. list-table::
   :header-rows: 1

   * - Markers
     - Nets
     - In the GDS
   * - 284
     - one
     - the marker's box lies inside one merged polygon of the net
   * - 264
     - one
     - the marker is a line of zero area on one polygon of the net
   * - 36
     - two
     - zero area where a line end of one net lies at 18 nm (M2, M3) or 24 nm (M5) from another net
   * - 48
     - two
     - the space between the line ends of two nets on neighbouring tracks, 18 nm apart (24 nm on M4, 32 nm on M6)
   * - 1
     - one
     - space between two pieces of one M1 net inside a cell

The 548 markers on one net report a gap or a line end where the GDS has continuous metal. The first picture shows
a typical one: the M2 wire (red) runs without a break from the V2 cut on the left to the V1 cut on the right, and
the checker's box (white) lies inside it. The check treats the pieces of a wire that two work windows left as
separate shapes, while the stream and the router's own check merge them. These markers are a misreading of the
design.

.. image:: 10_marker_one_net.png
   :width: 360
   :alt: marker inside a continuous M2 wire

The 84 markers between two nets sit where line ends on neighbouring tracks overlap by 1 nm or meet at the same
point, 18 nm apart on M2 and M3. The technology LEF's spacing on these layers is 0.018 um, and the kit's deck
takes such a pair as parallel edges at that spacing (its corner rule M2.S.6 leaves out shapes that face a long
edge in projection). OpenROAD's check reads the pair as two convex corners, or a keep-out touching the other line
end, under the 0.02 um corner rule. The second picture shows one on M2.

.. image:: 10_marker_two_nets.png
   :width: 360
   :alt: line ends of two nets on neighbouring M2 tracks

Outcome
=======

No stage was changed. The one-net markers are shown by the GDS to be a misreading. The two-net markers are
geometry that the router builds at its window seams and that meets the technology LEF's spacing, and the kit's
deck finds no error outside the stock rules in any of the die's windows (run 11). The pictures are written by
``scripts/marker_picture.py`` from the GDS.

Not done: the two-net markers were not routed again to see whether the router avoids them, and the kit's design
rule manual was not read for a rule on staggered line ends, because its text could not be extracted here.
