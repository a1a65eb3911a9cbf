=============================================================
Run 19: release 1.4, the compact outline, from a clean build
=============================================================

The design was cloned at commit ``906b15e`` into a new folder with an empty build folder, and one ``make -j 4
signoff SIGNOFF_FLAGS=--release`` rebuilt release 1.1, engineering change 1 on it (release 1.2), the 1.0 GHz grade
and the compact outline, each to GDS with its checks, views, DRC window check and four-state runs, the four builds
side by side (17 min), and then ran the four sign-off configurations in turn with ``--release``. The command took
84 min 57 s of wall time and exited with 0.

The record check of ``--release`` holds each configuration's figures to ``runs/signoff.csv``, and ``--release``
cannot write that file in the same run. The rows of releases 1.1 and 1.2 and of the grade are run 17's. The compact
outline's rows were written by a whole run with ``--record`` on the working build at commit ``d86658b``, whose final
DEF and GDS have the same MD5 sums as this run's below; that run passed 28 checks and caught 12 of 13 faults, the
window fault's copy then lacking the stage folder's rule lists, which its ``needs`` name since. So this run is the
sign-off of all four configurations and their release run at once, and no separate ``--record`` run was made from
the clean build.

.. image:: 19_layout.png
   :width: 480
   :alt: routed layout of the compact outline

The picture is the compact outline's routed design, written by ``scripts/routed_picture.tcl`` in this run, with the
spare clusters in yellow.

Rebuilt byte for byte
=====================

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``final.def``
     - ``misima_sync.gds``
     - Against run 17
   * - Release 1.1
     - ``7fb4ab1755a371af64c5b73129c39d3c``
     - ``cc4d6fc6f8ea00954569e0c101031faa``
     - equal
   * - Release 1.2
     - ``c28a6c3ad93f8e51cd203c85a37ada99``
     - ``58333eaeb8ef2780dfed8fd625e57258``
     - equal
   * - 1.0 GHz grade
     - ``123c0cfc4da87b1eff68b168d9e91c46``
     - ``3344fdf292219df0caa5634422856054``
     - equal
   * - Compact outline
     - ``5443c2fa96c1ea1a7a66ce8bf1a507a4``
     - ``507dcbaef5f4190da936fbe58ec1afe2``
     - new; equal to the working build that wrote its record

The shared stage scripts read what differs from each configuration's settings since this release, and the patched
copies' source lists name their files from the project's root; neither reached the three earlier layouts.

Sign-off
========

Each configuration gave ``SIGNOFF PASS`` under ``--release``; the excerpts below are the lines of each run's
timing, equivalence, DRC, IR, goals, faults and record checks and its verdict.

Release 1.1, ``signoff run signoff/misima_sync.toml --release``::

  N/A   frozen       the configuration freezes nothing
  PASS  equiv        6 of 6 items passed, 119 s
  PASS  slack        36 of 36 items passed, 121 s
  PASS  drc          3 of 3 items passed, 484 s
  PASS  ir           2 of 2 items passed, 585 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       13 of 13 items passed, 503 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS misima_sync: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Release 1.2 (engineering change 1), ``signoff run signoff/misima_sync_eco1.toml --release``::

  PASS  slack        36 of 36 items passed, 130 s
  PASS  frozen       7 of 7 items passed, 150 s
  PASS  equiv        6 of 6 items passed, 213 s
  PASS  drc          3 of 3 items passed, 560 s
  PASS  ir           2 of 2 items passed, 728 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  faults       5 of 5 items passed, 30 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS misima_sync_eco1: 31 passed; not applicable: antenna, rebuilt, levels

The 1.0 GHz grade, ``signoff run signoff/misima_sync_1ghz.toml --release``::

  N/A   frozen       the configuration freezes nothing
  PASS  equiv        6 of 6 items passed, 132 s
  PASS  slack        36 of 36 items passed, 134 s
  PASS  drc          3 of 3 items passed, 581 s
  PASS  ir           2 of 2 items passed, 749 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       13 of 13 items passed, 414 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS misima_sync_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The compact outline, ``signoff run signoff/misima_sync_compact.toml --release``::

  N/A   frozen       the configuration freezes nothing
  PASS  slack        36 of 36 items passed, 112 s
  PASS  equiv        6 of 6 items passed, 143 s
  PASS  drc          3 of 3 items passed, 550 s
  PASS  ir           2 of 2 items passed, 670 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       13 of 13 items passed, 385 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS misima_sync_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The compact outline
===================

Its worst paths at sign-off::

  setup/func/SS   +5.2 ps   u_operand_net.g_vector[5].operand[34] -> u_complex_mul.g_lane[1].imag_real_low[22]/D
  hold/func/FF    +13.6 ps  in_data[61] -> u_stream_in.g_entry[0].word[61]/D
  setup/shift/SS  +5.4 ns   rpt_ready -> u_report_out.report_word[4]/D
  output setup    +81.8 ps  u_report_out.report_word[0] -> rpt_data[0]

The setup slack is what the leakage recovery leaves: it raises cells to RVT until 5 ps of setup slack remain at SS
(the flow's own timing gave +49.6 ps after the ECO stage and +5.1 ps after the recovery). The congestion map of its
placement after hold repair is run 18's last map, drawn from the same placement:

.. image:: 18_congestion_90_72_taken.png
   :width: 480
   :alt: congestion map of the compact outline

The flow's global route left no overflow after the first route and after repair, and detailed routing ended with no
router marker. Its Vt report::

  Cells' leakage     15.730 uW before the recovery, 11.769 uW after (-3.962 uW, -25.2%), at TT from the Liberty states' average
  Timer's figure     11.381 uW before, 8.945 uW after
  RVT    43083  90.1%    LVT     4723   9.9%    SLVT       0   0.0%    total  47806

Against release 1.2
===================

Release 1.2's figures are this run's, equal to run 17's, whose layout it rebuilt byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Compact outline
   * - Die area
     - 15,459.5 um2 (152.28 x 101.52 um)
     - 12,345.2 um2 (136.08 x 90.72 um), -20.1%
   * - Starting utilization, floorplan check
     - 54.2%
     - 69.3%
   * - Final utilization, sign-off
     - 54.8%
     - 68.5%
   * - Wire length
     - 321,417 um
     - 311,278 um, -3.2%
   * - Global-route overflow, first route and after repair
     - 0 and 0
     - 0 and 0
   * - Setup slack at SS, hold slack at FF
     - +5.1 ps, +11.3 ps
     - +5.2 ps, +13.6 ps
   * - Power at TT on the workload
     - 33.37 mW
     - 33.15 mW
   * - Static IR drop at TT, VDD and VSS
     - 1.62% and 1.24%
     - 1.47% and 1.12%
   * - Cell leakage at TT, before and after the recovery (timer after)
     - 15.86 and 12.10 uW (9.50 uW)
     - 15.73 and 11.77 uW (8.95 uW)
   * - Vt mix after the recovery (RVT, LVT, SLVT)
     - 91.5%, 8.5%, 0% of 47,259
     - 90.1%, 9.9%, 0% of 47,806
   * - Placed cells, spares apart
     - 46,419, and 840 spares in 60 clusters
     - 47,092, and 714 spares in 51 clusters
   * - Clock tree at SS: mean insertion, skew
     - 229.4 ps, 29.7 ps
     - 218.6 ps, 22.5 ps

The compact outline keeps release 1.2's timing and power with 3,114 um2 less area. Its wires are 3.2% shorter and its
clock tree 11 ps faster. It has 673 more placed cells besides the spares, 126 fewer spares, and 1.4 points more LVT
after the recovery.
