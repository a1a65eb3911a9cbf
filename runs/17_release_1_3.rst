==========================================================
Run 17: release 1.3, the 1.0 GHz grade, from a clean build
==========================================================

The design was cloned at commit ``913dd03`` into a new folder with an empty build folder, and one ``make -j 3
signoff SIGNOFF_FLAGS=--record`` rebuilt release 1.1 to GDS with its checks, views and DRC window check,
engineering change 1 on it (release 1.2) with its checks, views, window check and four-state runs, and the 1.0 GHz
grade from the patched source to GDS with its checks, views, window check and four-state runs, the three builds
side by side, and then ran the three sign-off configurations in turn, which wrote ``runs/signoff.csv``. The whole
command took 60 min 1 s of wall time and exited with 0. ``signoff run --release`` then ran on each configuration,
one after another, on the same build.

.. image:: 17_layout.png
   :width: 480
   :alt: routed layout of the 1.0 GHz grade

The picture is the grade's routed design, written by ``scripts/routed_picture.tcl`` in this run, with the spare
clusters in yellow.

Rebuilt byte for byte
=====================

The final DEFs and GDS files of this build have the MD5 sums below. Releases 1.1 and 1.2 equal run 15's final
DEFs and run 16's GDS files, and the grade equals run 16's build on the working checkout in both.

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``final.def``
     - ``misima_sync.gds``
   * - Release 1.1
     - ``7fb4ab1755a371af64c5b73129c39d3c``
     - ``cc4d6fc6f8ea00954569e0c101031faa``
   * - Release 1.2
     - ``c28a6c3ad93f8e51cd203c85a37ada99``
     - ``58333eaeb8ef2780dfed8fd625e57258``
   * - 1.0 GHz grade
     - ``123c0cfc4da87b1eff68b168d9e91c46``
     - ``3344fdf292219df0caa5634422856054``

Verdicts
========

Release 1.1, ``signoff/misima_sync.toml --record``::

  PASS  slack        36 of 36 items passed, 113 s
  PASS  drc          3 of 3 items passed, 409 s
        note: the deck ran on 36 of the die's 176 windows; --seed draws others
  PASS  ir           2 of 2 items passed, 690 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       13 of 13 items passed, 347 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS misima_sync: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Release 1.2, ``signoff/misima_sync_eco1.toml --record``::

  PASS  slack        36 of 36 items passed, 108 s
  PASS  frozen       7 of 7 items passed, 115 s
  PASS  drc          3 of 3 items passed, 480 s
  PASS  ir           2 of 2 items passed, 611 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  faults       5 of 5 items passed, 27 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS misima_sync_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

The 1.0 GHz grade, ``signoff/misima_sync_1ghz.toml --record``::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  slack        36 of 36 items passed, 120 s
  PASS  bench        12 of 12 items passed, 415 s
  PASS  drc          3 of 3 items passed, 471 s
        note: the deck ran on 36 of the die's 176 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 556 s
  PASS  rtl          7 of 7 items passed, 627 s
        note: not a full proof: 2589 of 17407 compare points rest on 20000 random cycles
  PASS  ir           2 of 2 items passed, 839 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       13 of 13 items passed, 402 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS misima_sync_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The release runs on the same build passed too, one after another, and each ``record`` check passed all 20 of its
items against ``runs/signoff.csv``. Release 1.1's took 15 min 0 s, release 1.2's 12 min 40 s and the grade's 19
min 11 s::

  PASS  faults       13 of 13 items passed, 371 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS misima_sync: 30 passed; not applicable: frozen, antenna, rebuilt, levels

  PASS  faults       5 of 5 items passed, 28 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS misima_sync_eco1: 31 passed; not applicable: antenna, rebuilt, levels

  PASS  faults       13 of 13 items passed, 461 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS misima_sync_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Nothing failed. ``signoff/pending`` keeps its one 'tool:' row on the drc check's windows, which no check of this
run failed on.

The grade's figures are new rows of ``runs/signoff.csv``; the rows of releases 1.1 and 1.2 came out unchanged.
The grade's bench applied 1.0 ns and its goals held it to 12.1 cycles a vector (at most 20) and 330.58 MS/s (at
least 200). Each drc check ran the deck on 36 windows with its default seed. The windows were read back from the
check's window files: none of them is among the 36 that no seed drew in run 11, so the 'tool:' row of
``signoff/pending`` stays, and the project's window check passed on those 36 windows of all three GDS files in
the builds of this run.

The grade's timing
==================

Setup at SS in ``func``, +4.7 ps, from the operand network into the multiplier's lane 3, sign-off's path::

  u_operand_net.g_vector[4].operand[127]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)      0.2328
  .../QN (SDFHx1_ASAP7_75t_L)                                                0.3063
  rebuffer1472/Y (INVx4_ASAP7_75t_R), fanout 32                             0.3585
  rebuffer1471/Y (INVx3_ASAP7_75t_R), fanout 21                             0.4325
  _75903_/Y (NOR2xp33_ASAP7_75t_R)                                          0.5228
  four FAx1 stages of the partial-product tree                              0.8470
  NAND2, AND2, A2O1A1I, two AOI21, AO21                                     1.0226
  FAx1, MAJx2, AOI21, XNOR2 of the final adder                              1.1367
  u_complex_mul.g_lane[3].imag_imag_low[23]$_DFF_P_/D, required             1.1414
  slack                                                                     0.0047

The capture clock passes the multiplier's own clock gate and reaches the endpoint at 1.1959 ns, 36.9 ps earlier in
its cycle than the launch clock reaches the start (0.2328 ns); removing the common path's pessimism gives 9.7 ps
back, and the 30 ps of uncertainty and 34.2 ps of setup time are taken off. The path is the multiplier's first
stage, where one operand bit drives 53 partial-product gates through two inverters.

Hold at FF, +14.6 ps, on a scan link inside the operand network, both flops on one leaf of the same clock gate::

  u_operand_net.g_vector[5].operand[17]$_DFF_P_/CLK   0.1160 (launch)
  .../QN                                            0.1469
  u_operand_net.g_vector[4].operand[28]$_DFF_P_/SI    0.1470 (arrival)
  capture clock 0.1361, + 8.0 ps uncertainty, - 19.5 ps pessimism removed, + 7.8 ps hold = 0.1324 required
  slack                                             0.0146

The other worst figures of the grade in sign-off's timing: output setup +110.9 ps at SS (``rpt_data[17]``), output
hold +68.0 ps at FF (``rpt_data[61]``), the ``rpt_ready`` input +186.6 ps of setup at TT and +263.8 ps at FF, and
+5.5 ns of setup in ``shift`` at SS.

Vt mix and leakage
==================

The grade's Vt report (``build/grade_1ghz/views/misima_sync_vt.txt``), at TT with each cell at the average of its
Liberty leakage states::

  Cells' leakage     17.037 uW before the recovery, 12.874 uW after (-4.163 uW, -24.4%)
  Timer's figure     12.781 uW before, 9.999 uW after
  Vt     cells  share  area um2  share  leakage uW  share
  RVT    41517  85.8%    5184.2  87.3%       4.404  34.2%
  LVT     6880  14.2%     754.2  12.7%       8.470  65.8%
  SLVT       0   0.0%       0.0   0.0%       0.000   0.0%
  total  48397           5938.3             12.874

The recovery (``build/grade_1ghz/flow/reports/vt_recovery.txt``) swapped 5,292 LVT cells to RVT and refused
1,198, held the 5,296 cells of the one-cycle loop and 386 of the clock tree, and took setup at SS from +41.7 ps to
+5.0 ps (its own timing, on sign-off's extraction) with hold at +14.6 ps. No cell was SLVT before it. The SRAM
macros leak 773.4 uW in both grades. At SS the cells leak 141.86 uW against release 1.2's 135.25 uW.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15, release 1.2 at 900 MHz
     - Run 17, release 1.2 at 900 MHz
     - Run 17, the grade at 1.0 GHz
   * - Sign-off
     - ``SIGNOFF PASS``, 30 passed
     - ``SIGNOFF PASS``, 30 passed
     - ``SIGNOFF PASS``, 29 passed
   * - Setup slack at SS, ``func``
     - +5.1 ps
     - +5.1 ps
     - +4.7 ps
   * - Hold slack at FF
     - +11.3 ps
     - +11.3 ps
     - +14.6 ps
   * - Synthesized cells
     - 39,833
     - 39,833
     - 41,099
   * - Placed cells, spares apart
     - 46,419 and 840 spares
     - 46,419 and 840 spares
     - 47,571 and 826 spares
   * - Cell area
     - 5,914.2 um2
     - 5,914.2 um2
     - 5,938.3 um2
   * - Wire length
     - 321,417 um
     - 321,417 um
     - 326,262 um
   * - Vt mix (RVT, LVT, SLVT)
     - 91.5%, 8.5%, 0%
     - 91.5%, 8.5%, 0%
     - 85.8%, 14.2%, 0%
   * - Cell leakage at TT, states' average, before and after the recovery
     - 15.86 and 12.10 uW
     - 15.86 and 12.10 uW
     - 17.04 and 12.87 uW
   * - Clock tree at SS, mean insertion and skew
     - 229.4 ps, 29.7 ps
     - 229.4 ps, 29.7 ps
     - 234.9 ps, 28.3 ps
   * - IR drop at TT, ``VDD`` and ``VSS``
     - 1.62%, 1.24%
     - 1.62%, 1.24%
     - 1.79%, 1.38%
   * - Power at TT on the workload
     - 33.4 mW
     - 33.4 mW
     - 36.8 mW
   * - Throughput
     - 12.1 cycles a vector, 297.6 MS/s
     - 12.1 cycles a vector, 297.6 MS/s
     - 12.1 cycles a vector, 330.6 MS/s
   * - Compare points resting on random runs
     - 2,407 of 17,407
     - 2,407 of 17,407
     - 2,589 of 17,407

The grade has 1,266 more synthesized cells than release 1.2, from its synthesis at 1.0 ns, and 0.4% more cell
area. The spare plan places one cluster at each grid point with room and one in the middle
of each dense square, and the grade's own placement gives 21 dense squares where release 1.1's gives 22, so the
grade has 59 clusters and 826 spares where release 1.1 has 60 and 840.

Continuous integration
======================

``.ci/run`` in a clean clone at commit ``8546f08``, with an empty ``HOME``, passed in 556 s, with the grade's lock
check and early run beside the release's jobs. Its steps and sources are those of ``913dd03`` but for the
simulator's period of the grade's own testbench runs, which continuous integration does not run.
