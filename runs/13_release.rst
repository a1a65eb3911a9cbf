===================================================
Run 13: sign-off from a clean checkout, release 1.0
===================================================

The design was cloned at commit ``4a04734`` into a new folder with an empty build folder, and ``make signoff
SIGNOFF_FLAGS=--record`` rebuilt it to GDS, ran the project's own checks, wrote the hand-off views with their
checks, ran the DRC window check and every testbench run in the four-state simulator, and then the whole sign-off
run, which wrote ``runs/signoff.csv``. ``signoff run signoff/misima_sync.toml --release`` followed on the same build.
``make signoff`` took 48 min 30 s, of which the sign-off run took about 30 min.

The commit holds the P4 change of the RTL, the flow timed on sign-off's extraction with the recovery margins of
run 12, the core monitor of the testbench, the die-area goal of the locked limits and nine ``[[fault]]`` entries.

Verdict
=======

::

  PASS  equiv        6 of 6 items passed, 310 s
  PASS  slack        36 of 36 items passed, 486 s
  PASS  drc          3 of 3 items passed, 1245 s
  PASS  ir           2 of 2 items passed, 1357 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       9 of 9 items passed, 439 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS misima_sync: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The release run on the same build passed too, and its ``record`` check passed all 20 of its items against
``runs/signoff.csv``. It took 33 min 35 s::

  PASS  faults       9 of 9 items passed, 429 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS misima_sync: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Nothing failed, so no sign-off item is pending. ``signoff/pending`` holds one row of the project's own, the 36
windows that the drc check does not draw (run 11).

Worst paths
===========

The worst setup path at SS runs from an operand register of vector 5 through the first stage of lane 3's complex
multiplier, 24 cells, and meets the clock by 5.0 ps. The leakage recovery stops at a setup margin of 5 ps on
sign-off's extraction, so the worst slack is set by that margin, as run 12 derives::

  Startpoint: u_operand_net.g_vector[5].operand[105]$_DFF_P_
  Endpoint: u_complex_mul.g_lane[3].real_real_high[19]$_DFF_P_
                                          1.2425   data required time
                                         -1.2374   data arrival time
                                          0.0050   slack (MET)

The worst hold path at FF is a scan connection between neighbouring operand registers, with 14.6 ps to spare::

  Startpoint: u_operand_net.g_vector[5].operand[26]$_DFF_P_
  Endpoint: u_operand_net.g_vector[5].operand[27]$_DFF_P_
     4    5.2413    0.0151    0.0300    0.1371 v u_operand_net.g_vector[5].operand[26]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
                    0.0152    0.0003    0.1374 v u_operand_net.g_vector[5].operand[27]$_DFF_P_/SI (SDFHx2_ASAP7_75t_L)
                                          0.0146   slack (MET)

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09
     - Run 13
   * - Setup slack at SS, ``func``
     - +31.5 ps
     - +5.0 ps
   * - Hold slack at FF
     - +13.5 ps
     - +14.6 ps
   * - Placed cells, registers
     - 46,508, 5,653
     - 46,933, 5,641
   * - Cells after synthesis
     - 40,169
     - 39,937
   * - RVT, LVT, SLVT share of cells
     - 88.1%, 11.9%, 0%
     - 88.7%, 11.3%, 0%
   * - Leakage at TT, cells (``scripts/leakage.tcl``)
     - 9.99 uW
     - 9.43 uW
   * - Power at TT on the workload
     - 33.10 mW
     - 33.09 mW
   * - IR drop, worse rail
     - 1.62%
     - 1.61%
   * - Clock latency and skew at SS
     - 202.2 ps, 25.3 ps
     - 204.6 ps, 27.9 ps
   * - Die area (goal at most 15,460 um2)
     - 15,459.5 um2
     - 15,459.5 um2
   * - Wire length
     - 322,529 um
     - 320,140 um

The recovery swapped 4,810 cells to RVT, against 4,526 in run 09, because it now times on sign-off's extraction
and keeps 5 ps of margin where it kept 25 ps. That took the cells' leakage at TT from 12.24 uW to 9.47 uW in the Vt
report and cost the setup slack that run 09 still had. The project's own checks passed in the rebuild: clock skew
at SS, TT and FF (31.4, 25.1 and 21.7 ps against 40 ps), the Vt mix, leakage, the scan shift through all eight
chains, the four-state reset check, the abstract and the three timing views, and the DRC window check on the 36
windows that sign-off does not draw.

.. image:: ../doc/misima_sync_layout.png
   :width: 480
   :alt: routed layout of misima_sync

Not checked here
================

The drc check ran on the 36 windows of the default draw, and the other windows rest on run 11, whose layout is the same. The
multiplier's register next states are compared with the RTL on random cycles only, and the SRAM figures are
estimates on typical views. ``make sim`` and ``make bench-faults`` were not part of the run.
