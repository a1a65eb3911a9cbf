========================================
Run 18: the outline study of the compact
========================================

The compact outline is release 1.2's function on an outline of at most 13,000 um2 (Compact outline in the
specification). This run took candidate outlines through synthesis, the floorplan, placement, the tree, hold repair
and global route, and the outline taken through a trial detailed route. The runs were made on the working checkout
while the shared stage scripts became data-driven (commits ``60446e8`` to ``10bc16f``), with the candidate settings
of ``flow/compact/study`` and ``make -C flow -f compact.mk CANDIDATE=NAME study`` at four threads. Every candidate
kept release 1.1's global-route reserves, which ``flow/settings.tcl`` now holds as ``route_adjustments``::

  M2 0.40  M3 0.30  M4 0.20  M5 0.15  M6 0.10  M7 0.10

Two settings of ``flow/compact/outline.tcl`` changed while the study ran, and each row names what it ran with: the
spare grid's origin (centred first, then with its last row on the north edge) and the program memory's channel
(release 1.1's 18.4 um first, 15.12 um for the outline taken). The pictures are in the study's builds and were drawn
again at 700 pixels for this record.

Candidates
==========

Placed figures are at SS with ideal clocks, scan flops, clock gates, 5% OCV and 30 ps of uncertainty in. Overflow
is the router's count of tracks over the reserve-adjusted capacity, after the first route and after the repair at
global route.

.. list-table::
   :header-rows: 1

   * - Candidate
     - Outline (um), area (um2), starting utilization
     - Placed utilization, setup
     - Overflow, first and after repair
     - Trial detailed route
   * - ``h92_88``, centred spares
     - 139.32 x 92.88, 12,940.0, 65.8%
     - 69.4%, +43.7 ps
     - 5, 0
     - not run
   * - ``h90_72``, centred spares
     - 136.08 x 90.72, 12,345.2, 69.3%
     - 72.9%, +55.6 ps
     - 5, 0
     - 0 violations, setup +25.2 ps, hold +10.3 ps
   * - ``h88_56``, centred spares
     - 132.84 x 88.56, 11,764.3, 73.2%
     - 76.8%, +54.7 ps
     - 3, 4
     - not run: overflow
   * - ``h88_56_padded``, centred spares
     - as ``h88_56``, one site beside six AOI and OAI masters of the read multiplexers
     - 76.9%, +52.3 ps
     - 2, 0
     - 0 violations, setup +29.4 ps, hold +12.4 ps
   * - ``h88_56_padded``, spares on the north edge
     - as above
     - not reported
     - 0, 2
     - not run: overflow
   * - ``h88_56_rc90``, spares on the north edge
     - as above, the placer's swelling aimed at 90% of each gcell's tracks
     - 77.0%, +43.3 ps
     - 3, 3
     - not run: overflow
   * - the outline taken at 90.72 um, spares on the north edge
     - 136.08 x 90.72, release 1.1's program channel, placer's default aim
     - not reported
     - 3, 5
     - not run: overflow
   * - ``h90_72_rc90``, spares on the north edge
     - as above, aimed at 90%
     - 73.1%, +49.5 ps
     - 2, 0
     - not run
   * - 90.72 um, 15.12 um program channel, aimed at 90%
     - as above
     - not reported
     - 2, 1
     - not run: overflow
   * - ``h90_72_rc80`` (taken)
     - 136.08 x 90.72, 15.12 um program channel, aimed at 80%
     - 73.2%, +45.3 ps
     - 0, 0
     - 0 violations, setup +49.6 ps, hold +12.4 ps
   * - ``h90_72_rc90_padded``
     - as above, aimed at 90% with the grade's four padded masters
     - not reported
     - 0, 0
     - not run

The overflow that decided between the outlines was one track in one to five gcells. After the repair at global
route it lay on M2 and M4 among the register files' read multiplexers (``AOI322xp5``, ``OAI322xp33``,
``OAI221xp5``, ``AOI22xp33``) and the operand network's flops, never on the same gcells twice. The router's own
message said each time that all those gcells still had free tracks under the reserves. At 88.56 um the overflow
came back with every change of the spare grid or the placer's aim, so that outline is not taken. At 90.72 um the
placer's aim of 80% gave no overflow after the first route and after repair, and so it is taken.

The router also counts areas of the die above what detailed routing can fill. At every candidate the tightest were
over the macros, where only M5 to M7 cross: 118 to 119% over the program memory or the scratchpad at 92.88 and
90.72 um, 120 to 122% at 88.56 um, against 119% over release 1.1's scratchpad. The share of the die above 100% was
0.9 to 2.7% at 92.88 and 90.72 um and up to 5.7% at 88.56 um. The trial detailed routes filled them with no
violations.

Worst placed paths
==================

Each candidate's worst placed path at SS runs from the operand network into the complex multiplier's first stage or
a vector register file, as in release 1.1::

  h92_88          u_operand_net.g_vector[5].operand[34] -> u_complex_mul.g_lane[1].imag_real_low[23]  +43.7 ps
  h90_72          u_operand_net.g_vector[5].operand[34] -> u_complex_mul.g_lane[1].imag_real_low[23]  +55.6 ps
  h88_56          u_operand_net.g_vector[0].operand[50] -> u_vector_regfile_3.g_entry[2].value[63]    +54.7 ps
  h88_56_padded   u_operand_net.g_vector[5].operand[90] -> u_complex_mul.g_lane[2].imag_imag_high[23] +52.3 ps
  taken           u_operand_net.g_vector[5].operand[20] -> u_complex_mul.g_lane[0].real_imag_low[23]  +45.3 ps

Pictures
========

The placed designs, with the spare clusters highlighted, and the congestion maps. Each map is the open tools' global
route of the design after hold repair with the same layers and reserves, drawn as the router's heat map, with the
operand network's cells highlighted; the open router found no overflow on any of them, where the flow's router found
up to five tracks over, so the maps show where the demand lies and not the gate. The maps of the four first rows
were drawn with the spare grid of their own run.

.. image:: 18_placed_92_88.png
   :width: 320
   :alt: placed design at 92.88 um

.. image:: 18_congestion_92_88.png
   :width: 320
   :alt: congestion map at 92.88 um

.. image:: 18_placed_90_72.png
   :width: 320
   :alt: placed design at 90.72 um, release 1.1's program channel

.. image:: 18_congestion_90_72.png
   :width: 320
   :alt: congestion map at 90.72 um, release 1.1's program channel

.. image:: 18_placed_88_56.png
   :width: 320
   :alt: placed design at 88.56 um

.. image:: 18_congestion_88_56.png
   :width: 320
   :alt: congestion map at 88.56 um

.. image:: 18_placed_88_56_padded.png
   :width: 320
   :alt: placed design at 88.56 um with padding

.. image:: 18_congestion_88_56_padded.png
   :width: 320
   :alt: congestion map at 88.56 um with padding

.. image:: 18_placed_90_72_taken.png
   :width: 320
   :alt: placed design of the outline taken

.. image:: 18_congestion_90_72_taken.png
   :width: 320
   :alt: congestion map of the outline taken

On the maps the operand network's cells form a ring round the middle of the block, where its broadcast buses meet
the vector slots. The demand is highest inside that ring and over the macros; the west pin band between the program
memory and the scratchpad and the east edge under the keep-out stay below it.

The spare grid
==============

The outline taken first failed the spare check twice, on the placed and routed design, before the grid's origin and
the program channel were set as the specification now gives them:

.. list-table::
   :header-rows: 1

   * - Spare grid origin, program channel
     - Clusters
     - Largest reach, in dense squares
   * - (9.396, 1.08) um centred, 18.4 um, at 88.56 um with padding
     - 40
     - 21.55 um, 12.26 um: FAIL
   * - (1.512, 4.32) um, 18.4 um
     - 45
     - 20.30 um, 12.72 um: FAIL
   * - (3.024, 4.32) um, 18.4 um
     - 45
     - 20.20 um, 14.50 um: FAIL
   * - (3.024, 4.32) um, 15.12 um (taken)
     - 51
     - 19.63 um, 11.53 um: PASS

The first failures were cells under the scratchpad, whose grid row lies on the macros; the last were cells east of
the 256 x 32 program macro, which covered the grid's third column at 41.04 um and took its clusters away.
