===============================================
Run 05: the back end on the corrected floorplan
===============================================

The floorplan script now rounds the core height to eight rows (2.16 um, 45 pitches of the M4 tracks), so the
scratchpad macros, flush with the north edge, sit at y = 79.920 um with their pins on track. That change was not
yet committed. The whole flow was run from synthesis in a build folder of its own with the scripts as they stand
in the work tree (RTL after commit ``06d4c8a``, 5,653 registers), through GDS and the project's checks.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Setup WNS (SS)
     - Hold WNS (FF)
     - Result
   * - Synthesis to detailed placement
     - 23 s
     - not timed here
     - not timed here
     - core 152.28 x 101.52 um
   * - Clock tree and setup repair
     - 13 s
     - +43.7 ps
     - -7.3 ps
     - root 1.4 um from the clk pin, SRAM clocks 0.8 to 13.2 ps from the register mean
   * - Hold repair
     - 3 s
     - +43.7 ps
     - +15.0 ps
     - 1,728 cells added
   * - Global route and repair
     - 7 s
     - +7.3 ps
     - +5.6 ps
     - overflow 0, antennas 0
   * - Detailed route and fill
     - 23 s
     - +40.7 ps
     - -0.3 ps
     - 2 markers, 0 after one round of padding; 627 rows filled
   * - ECO
     - 12 s
     - +40.7 ps
     - +14.8 ps
     - 859 cells changed, 1,712 nets routed again, 0 markers
   * - GDS
     - 13 s
     -
     -
     - 264 kit cells merged, 405,859 cuts on V2 to V6

Timing above is from the flow's own extraction. The final design holds 46,508 cells (fill and taps excluded)
with 5,807 um2 of cell area.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock skew, SS / TT / FF
     - 27.1 / 22.4 / 20.0 ps, insertion mean 221.0 / 160.9 / 128.1 ps
   * - Vt mix
     - RVT 78.4%, LVT 21.6%, SLVT 0
   * - Leakage at TT
     - cells 12.41 uW, SRAM models 773.4 uW
   * - Scan shift
     - eight chains of 706 and 707 flops shift a random pattern through
   * - Four-state reset check
     - ``in_ready``, ``rpt_valid`` and ``rpt_trigger`` known from the first reset edge, source and netlist

The feed points in ``flow/power_sources.txt`` were derived from this run's placed DEF, whose die matches the
corrected floorplan.

Sign-off
========

The sign-off command ran on this run's final DEF and GDS through a scratch configuration outside the project (the
project's own one with this build folder's paths and ``flow/power_sources.txt`` as power sources). Its first run
failed ``electrical`` on the scan enable (run 06). After that fix every group that was run passed:

.. list-table::
   :header-rows: 1

   * - Group
     - Figures
   * - placement, grid, routing
     - 46,508 cells, 54.1% utilisation, 0 router violations
   * - slack
     - setup +57.5 ps, hold +13.5 ps over both modes and all corners
   * - clocks
     - latency 202 ps, skew 25.3 ps, port skew 10.3 ps, clock slew 27.0 ps
   * - electrical, sdc, constrained
     - pass
   * - drc, lvs
     - pass, SRAMs as black boxes
   * - power, ir
     - 33.1 mW, IR drop 1.63% (11.4 mV)

Not checked
===========

Sign-off's function, logic and project groups were not run. Afterwards ``make -f flow/backend.mk`` rebuilt
``build/flow`` from synthesis with the same scripts and gave the same DEF and netlist, so the figures above hold
for it.
