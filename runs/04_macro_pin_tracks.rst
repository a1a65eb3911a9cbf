=============================================================
Run 04: scratchpad pins off the M4 tracks, and a trial to GDS
=============================================================

Detailed routing of the placed design from the flow (commit ``009f9e7``) stops before it starts::

  [ERROR DRT-0073] No access point for u_scratchpad.u_bank0_low.u_macro/rd_out[0] (fakeram7_128x64).
  552 pins have none ... 552 pins of blocks lie on no track of their layer

Cause
=====

The pins of ``fakeram7_128x64`` lie on M4 at ``19.548 - 0.048 k`` um above the macro's origin, and the M4 tracks at
``0.012 + 0.048 k`` um. A macro's pins are therefore on track only when its y is a multiple of 0.048 um. The
floorplan places the scratchpad at the top of the core, ``y = height - 21.6``, which was 80.190 um in this run and
80.460 um in an earlier one, both off the grid. The program macros sit at ``y = 0`` and route. The fix belongs in
the floorplan script: snap the scratchpad's y down to the M4 pitch,
``floor((height - 21.6) / 0.048) * 0.048``.

Trial
=====

To test the rest of the flow, the whole layout flow was run in a separate build folder from a copy of the flow
scripts with that one line changed (scratchpad at y = 80.160 um), without editing the project's floorplan script.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Setup WNS (SS)
     - Hold WNS (FF)
     - Result
   * - Clock tree and setup repair
     - 17 s
     - +37.4 ps
     - not timed
     - root on the clk pin
   * - Hold repair
     - 4 s
     - +37.4 ps
     - +15.0 ps
     - 1,771 cells added
   * - Global route and repair
     - 10 s
     - +17.3 ps
     - +12.8 ps
     - overflow 0, antennas 0
   * - Detailed route and fill
     - 23 s
     - +25.7 ps
     - +10.2 ps
     - 0 markers after one round, antennas 0
   * - ECO
     - 10 s
     - +25.7 ps
     - +14.4 ps
     - 853 cells changed, 0 markers
   * - GDS
     - 10 s
     -
     -
     - 398,216 cuts on V2 to V6

Timing in this table is from the flow's own extraction. The final design has 46,976 cells (fill and taps
excluded) with 5,827 um2 of cell area, setup WNS +25.7 ps at SS, hold WNS +14.4 ps at FF, and no setup or hold
miss in the shift mode either. Its checks: clock skew 20.6, 19.8 and 20.0 ps at SS, TT and FF; 84.5% RVT,
15.5% LVT, no SLVT; leakage at TT of 10.43 uW in the cells and 773.4 uW in the SRAM models; all eight chains of
706 flops shift their pattern through; ``in_ready``, ``rpt_valid`` and ``rpt_trigger`` are known from the first
reset edge on, in the source and in the routed netlist.

Sign-off on the trial
=====================

The sign-off command was run on the trial's final DEF and GDS through a scratch configuration outside the
project, the project's own one with the trial's paths and the feed points of ``flow/power_sources.txt`` as power
sources. These groups passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - placement, grid, routing
     - pass (antenna N/A, the kit has no antenna rules)
   * - slack
     - setup +35.0 ps at SS, hold +14.2 ps at FF, both modes
   * - clocks
     - latency 204 ps and skew 16.4 ps at SS, port skew 8.0 ps, clock slew 31.9 ps
   * - electrical, sdc, constrained
     - pass
   * - drc, lvs
     - pass, SRAMs as black boxes
   * - power, ir
     - 33.2 mW, IR drop 1.61% (11.3 mV)

Not checked
===========

The function, logic and project groups of sign-off were not run on the trial. The project's own floorplan
still places the scratchpad off the tracks, so ``make -f flow/backend.mk`` stops at detailed routing until it is
changed.
