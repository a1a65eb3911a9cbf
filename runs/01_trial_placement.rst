=====================================
Run 01: first synthesis and placement
=====================================

This run took the full design at four lanes, with all six macros, from synthesis through scan insertion,
stitching and detailed placement on the designed floorplan (commit ``cbd1dc6``). It decided the lane count and
showed that the RTL's long paths were already fixed before placement.

Size and lane count
===================

.. list-table::
   :header-rows: 1

   * - Figure
     - 4 lanes
     - 8 lanes
   * - Cells after synthesis (macros included)
     - 40,295
     - 80,214
   * - Registers
     - 5,648
     - 9,752
   * - Cell area after synthesis (um2)
     - 7,259.5
     - 13,210.3
   * - Cells after placement (taps excluded)
     - 44,251
     - not placed

The specification's plan was about 36,000 cells from synthesis and 45,000 placed. Four lanes came out 12% over
the synthesis estimate. The clock tree, hold buffers and repair will add a few thousand more, which brings the
placed count near 50,000. Eight lanes would place about 88,000 cells, far from that figure, so ``LANES`` stays 4.
The planned size in the documents is corrected to the measured counts.

Timing after placement
======================

Setup was timed at SS with ideal clocks, the scan flops, the clock gates, 5% OCV and 30 ps of uncertainty. Hold was
timed at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before repair in placement
     - After repair in placement
   * - Setup WNS at SS
     - -39.4 ps
     - +51.3 ps
   * - Setup TNS at SS
     - not recorded
     - 0
   * - Hold WNS at FF
     - not recorded
     - -0.6 ps (into the program macro)
   * - LVT share of cells
     - not recorded
     - 23.4%
   * - Utilization of the core less the keep-out
     - 54.1% at the floorplan
     - 56.7%

The worst paths are the one-cycle loop and the first multiplier stage::

  Startpoint: u_operand_net.g_vector[0].operand[111]$_DFF_P_
  Endpoint: u_operand_net.g_vector[3].operand[101]$_DFF_P_
                               989.8   data arrival time
                                51.3   slack (MET)
  Startpoint: u_operand_net.g_vector[5].operand[58]$_DFF_P_
  Endpoint: u_complex_mul.g_lane[1].real_imag_high[23]$_DFF_P_
                                54.3   slack (MET)

The first synthesis of the RTL missed by up to 118 ps in the multiplier's first stage, by about 110 ps from
the scalar operand registers to the scratchpad's ``ce_in`` and by about 95 ps from decode to the vector register
files. These were fixed in the RTL before this run. Each partial product is split at bit 8 of ``b`` so that the
three stages carry equal work. The broadcast-port choice is predecoded in FE2. Branches got their own
comparator, and the scratchpad address no longer waits for the freeze. The one-cycle loop keeps about 50 ps at
SS after placement, against the 250 ps that the architecture's budget gave at RVT. The placement repair bought
most of it with LVT cells.

Not checked in this run
=======================

Clock skew, routed wires and extracted parasitics were not part of it. The hold miss was left to the hold stage
after the clock tree.
