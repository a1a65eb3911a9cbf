=================================
Run 06: slew on the scan enable
=================================

The first sign-off run on the design of run 05 failed ``electrical`` at SS in both modes::

  fail slew/func/SS: 11 pins over; worst u_decode.pinld_op$_DFF_P_/SE 0.3621 ns (at most 0.32)

The net was driven by ``rebuffer254``, an ``INVxp33`` that the setup repair had sized down while it drove ten
enable pins and three buffers. The flow's own reports showed no miss, because ``scan_en`` is held at 0 by case
analysis in the functional constraints and the timer then carries no slew on its tree, so neither repair nor the
reports saw that net. With the case analysis lifted, the flow's timer read 366 ps on it.

The global route stage and the ECO now run ``repair_design`` with the case analysis on ``scan_en`` lifted, and
set it again afterwards. The ECO ends with a count of slew and load misses with the enable free, and stops if any
is left.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Pins over the slew limit (sign-off, SS)
     - 11, worst 362 ps
     - 0
   * - Setup WNS at SS (sign-off)
     - +57.7 ps
     - +57.5 ps
   * - Hold WNS at FF (sign-off)
     - +13.6 ps
     - +13.5 ps

Not checked
===========

Other nets held constant by case analysis were not searched. ``scan_en`` is the only port under case analysis.
