======================================
Run 03: global route layer adjustments
======================================

The first global route of the hold-repaired design kept back 50% of M2, 35% of M3, 30% of M4, 25% of M5 and 20%
of M6 and M7 for the detailed router. It stopped after six rounds with overflow::

  [INFO GRT-9010] 53 gcell edges exceed the adjusted capacity by 54 tracks; all have free tracks.
  Total          1678926        556393           33.14%             4 /  1 / 54

The congestion report placed the overflow on horizontal edges at x 60 to 97 um, y 40 to 56 um, where the operand
network fans the broadcast buses out to the slots, and the tightest area lay over the scratchpad macros. Only M5 to
M7 cross the macros, and M6 alone runs east to west there.

Each global route of this design takes about 4 s, so four settings were compared:

.. list-table::
   :header-rows: 1

   * - M2, M3, M4, M5, M6, M7
     - Overflow
     - Wire length
   * - 0.50, 0.35, 0.30, 0.25, 0.20, 0.20
     - 54
     - 418,212 um
   * - 0.35, 0.25, 0.20, 0.20, 0.15, 0.15
     - 7
     - 418,113 um
   * - 0.25 on every layer
     - 4
     - not recorded
   * - 0.40, 0.30, 0.20, 0.15, 0.10, 0.10
     - 0
     - 417,799 um

The last setting is kept. It leaves most of the upper layers to the global router and keeps the larger reserve on
the pin-access layers. The detailed router closed every run with it after at most one round of padding at the
markers it left (three end-of-line markers on M2 in the last run).

Not checked
===========

The router's own estimate still names an area over the scratchpad pair at 119% of what detailed routing can fill.
It routed clean, but the margin there is small if the floorplan changes.
