====================================================
Run 20: the outline study of the two-lane derivative
====================================================

The two-lane derivative is release 1.2's function at two lanes on an outline of at most 10,000 um2 (Two-lane
derivative in the specification). This run took candidate outlines through synthesis, the floorplan, placement,
the tree, hold repair and global route, and those that routed through a trial detailed route. The runs were made
on the working checkout with the candidate settings of ``flow/lanes2/study`` and ``make -C flow -f lanes2.mk
CANDIDATE=NAME study route_detail``, at commit ``f714ad1``, all with the final spare grid of
``flow/lanes2/outline.tcl``. The outline taken builds in ``build/lanes2/flow`` from ``flow/lanes2/settings.tcl``.
Every candidate kept release 1.1's global-route reserves::

  M2 0.40  M3 0.30  M4 0.20  M5 0.15  M6 0.10  M7 0.10

The first synthesis at two lanes counted 22,536 cells, 3,590 registers and 2,723.9 um2 of cells (3,035.5 um2 with
scan flops), against the plan's estimates of 3,600 registers and 3,100 um2.

Candidates
==========

Placed figures are at SS with ideal clocks, scan flops, clock gates, 5% OCV and 30 ps of uncertainty in. Overflow
is the router's count of tracks over the reserve-adjusted capacity, after the first route and after the repair at
global route. "Flipped" is the scratchpad pair in R180 and MX, with its address and enable pins at the channel's
south end; "unflipped" is MY and R0, with those pins at the north edge.

.. list-table::
   :header-rows: 1

   * - Candidate
     - Outline (um), area (um2), starting utilization
     - Placed utilization, setup
     - Overflow, first and after repair
     - Trial detailed route
   * - ``h79_92``, unflipped
     - 119.88 x 79.92, 9,580.8, 65.5%
     - 69.0%, +53.5 ps
     - 1, 0
     - 0 violations, setup +35.8 ps, hold +4.5 ps
   * - ``h77_76_unflipped``
     - 116.64 x 77.76, 9,069.9, 69.8%
     - 73.5%, +51.0 ps
     - 0, 0
     - 0 violations, setup +16.5 ps, hold +6.0 ps
   * - ``h77_76``, flipped
     - as above
     - 73.5%, +50.7 ps
     - 0, 1
     - not run: overflow
   * - taken: ``h77_76`` flipped, the placer's swelling aimed at 80%
     - as above
     - 73.6%, +61.4 ps
     - 0, 0
     - 0 violations, setup +54.3 ps, hold +6.4 ps
   * - ``h75_60``, flipped
     - 113.40 x 75.60, 8,573.0, 74.5%
     - 78.4%, +59.7 ps
     - 1, 1
     - not run: overflow
   * - ``h75_60_rc80``, flipped
     - as above, the placer's swelling aimed at 80%
     - 78.5%, +39.3 ps
     - 0, 1
     - not run: overflow

The 116.64 x 77.76 um outline is the smallest that met the three criteria: no overflow after repair, placed setup
within about 5% of the period, and a trial detailed route with no violations. It is taken with the scratchpad
flipped and the placer aimed at 80%.

Causes
======

At 75.60 um the keep-out's south edge lies at 45.60 um, 1.6 um above the program pair's halo (44.00 um). The cells
east of the program pair then reach the rest of the block only through that strip and over the macros, and the
overflow that stayed after repair was one track of vertical demand in the gcell at (72.96, 45.03) um, the strip's
west end, under both placements. At 77.76 um the strip is 3.76 um tall and routed.

The flipped 77.76 um candidate at the placer's default aim left one track over after repair in the gcell at (51.30,
0.00) um on the south edge, west of the program pair's halo, between the ``clk`` pins and the macro. Swelling cells
where the routes need more than 80% of a gcell's tracks cleared it, as on the compact outline.

A first trial route of the flipped pair flush with the north edge stopped before routing (DRT-0073): in R180 and MX
the macro's M4 pins fall half a track (0.024 um) off the M4 tracks, which start 0.012 um above the die's edge and
repeat every 0.048 um. The pair now sits 0.024 um below the north edge, where every pin is on a track.

A first spare grid with its last column on the east edge failed the spare check: the keep-out took the east corners
of the dense squares at x = 69.12 um, and cells just west of the keep-out lay 16.3 um (Manhattan) from a spare
against the 12 um bound. The grid taken puts a column 0.12 um west of the keep-out (origin 0.486, 8.64 um).

Scratchpad orientation
======================

The setup slack at placement into and out of the scratchpad macros, from ``make -C flow -f lanes2.mk
CANDIDATE=NAME scratchpad_paths`` (``scripts/scratchpad_paths.tcl``):

.. list-table::
   :header-rows: 1

   * - Path at SS, placed
     - Unflipped (``h77_76_unflipped``)
     - Flipped (``h77_76``)
     - Taken
   * - into ``ce_in``
     - +163.3 ps
     - +248.3 ps
     - +219.4 ps
   * - into ``we_in``
     - +196.0 ps
     - +323.5 ps
     - +352.5 ps
   * - into ``addr_in``
     - +335.8 ps
     - +272.2 ps
     - +357.7 ps
   * - into ``wd_in``
     - +711.3 ps
     - +580.2 ps
     - +632.1 ps
   * - out of ``rd_out``
     - +360.6 ps
     - +294.0 ps
     - +270.2 ps

Flipping moves the enable and write-enable pins next to the load and store logic and gains 85 to 127 ps on them, and
moves the read data 20 to 40 um from the channel's mouth, which loses 67 ps there. No scratchpad path is near the
block's worst.

Worst paths
===========

The worst placed paths run through the operand network into the complex multiplier or back into the operand
registers, as at four lanes::

  h79_92            u_operand_net.g_vector[0].operand[16] -> u_operand_net.g_vector[0].operand[21]
  h77_76_unflipped  u_operand_net.g_vector[5].operand[16] -> u_complex_mul.g_lane[0].real_imag_low[23]
  h77_76            u_operand_net.g_vector[4].operand[63] -> u_complex_mul.g_lane[1].imag_imag_low[23]
  h75_60            u_decode.v1_amount[0]                 -> u_operand_net.g_vector[4].operand[34]
  h75_60_rc80       u_operand_net.g_vector[2].operand[16] -> u_operand_net.g_vector[6].operand[31]

Pictures
========

Placed designs, with the spare clusters in yellow: ``20_placed_h79_92.png``, ``20_placed_h77_76_unflipped.png``,
``20_placed_h77_76.png``, ``20_placed_taken.png``, ``20_placed_h75_60.png``, ``20_placed_h75_60_rc80.png``.
Congestion maps after the tree and hold repair, routed again by the open tools with the operand network's cells
drawn over them: ``20_congestion_*.png`` with the same names. The pictures were drawn again at 700 pixels from each
build for this record.

On every map the hottest area is the corner where the halos of scratchpad bank 1 and of the program pair meet
(x about 48 to 52 um, y about 34 to 44 um), which every net between the south-west rows and the rest of the block
passes, and the strip between the program pair and the keep-out. The operand network sits south of the scratchpad
and around the program pair. The west pin band under the scratchpad stays below the rest. The open tools' route of
the taken placement used 57.6% of M2 and 55.2% of M3 with no overflow.

Not run
=======

No outline under 75.60 um was studied, and no candidate moved the program pair, since at 75.60 um the strip under
the keep-out closes whatever the pair's x place. The 79.92 um candidate was not tried flipped.
