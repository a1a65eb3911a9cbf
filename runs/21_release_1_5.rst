==================================================================
Run 21: release 1.5, the two-lane derivative, from a clean build
==================================================================

The design was cloned at commit ``cf165b6`` into a new folder with an empty build folder, and one ``make -j 5
signoff SIGNOFF_FLAGS=--record`` rebuilt release 1.1, engineering change 1 on it (release 1.2), the 1.0 GHz grade,
the compact outline and the two-lane derivative, each to GDS with its checks, views, DRC window check and
four-state runs, the five builds side by side, and then ran the five sign-off configurations in turn with
``--record``. The command took 96 min 5 s of wall time and exited with 0, every configuration giving ``SIGNOFF PASS`` with its record check not applicable. ``runs/signoff.csv`` is committed as that run wrote it. Then ``signoff run
signoff/NAME.toml --release`` ran on each configuration, one after another, on the same build.

An earlier clean run at commit ``778371a`` was stopped during its sign-off runs, after releases 1.1 and 1.2 and the
grade had passed with ``--record``, because a better test was added for a surviving mutant of the derivative
(``cf165b6``) and its hand-off set still carried the four-lane kernels (``78e5afb``). Its final DEFs and GDS files
had the same MD5 sums as this run's.

.. image:: 21_layout.png
   :width: 480
   :alt: routed layout of the two-lane derivative

The picture is the derivative's routed design, written by ``scripts/routed_picture.tcl`` in this run, with the spare
clusters in yellow.

Rebuilt byte for byte
=====================

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``final.def``
     - ``misima_sync.gds``
     - Against run 19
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
     - equal
   * - Two-lane derivative
     - ``ec1859f5a3b4adeb8964ca3db250c110``
     - ``34b196a07a7483ef80a9b321322e86e5``
     - new; equal to the working build and to the stopped run at ``778371a``

The shared stage scripts now take the macro counts and orientations, the sliver blockage and the south pin places
as settings, and the floorplan and grid DEFs of release 1.1 and the compact outline were seen unchanged on the
working build before this run; the MD5 sums above show that none of the changes reached the four earlier layouts.

Sign-off
========

The derivative, ``signoff run signoff/misima_sync_lanes2.toml --release``::

  PASS  equiv        6 of 6 items passed, 73 s
  PASS  slack        36 of 36 items passed, 76 s
  PASS  drc          3 of 3 items passed, 544 s
  PASS  rtl          7 of 7 items passed, 642 s
  PASS  ir           2 of 2 items passed, 685 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       14 of 14 items passed, 516 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS misima_sync_lanes2: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its goals::

  bench_cycles_per_vector | 12.08 (at most 20)
  throughput_msps | 149.02 (at least 90)
  bench_lanes/min | 2 (at least 2)
  bench_lanes/max | 2 (at most 2)
  die_area_um2 | 9069.9 (at most 10000)

The ``--release`` runs of releases 1.1 to 1.4 followed on the same build, one after another (06:50 to 08:19 for
all five), and each gave ``SIGNOFF PASS`` with its record check 20 of 20.

Release 1.1, ``signoff run signoff/misima_sync.toml --release``::

  PASS  equiv        6 of 6 items passed, 132 s
  PASS  slack        36 of 36 items passed, 136 s
  PASS  drc          3 of 3 items passed, 569 s
  PASS  ir           2 of 2 items passed, 650 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       13 of 13 items passed, 423 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS misima_sync: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Release 1.2 (engineering change 1), ``signoff run signoff/misima_sync_eco1.toml --release``::

  PASS  slack        36 of 36 items passed, 154 s
  PASS  frozen       7 of 7 items passed, 176 s
  PASS  equiv        6 of 6 items passed, 227 s
  PASS  drc          3 of 3 items passed, 592 s
  PASS  ir           2 of 2 items passed, 700 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  faults       5 of 5 items passed, 32 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS misima_sync_eco1: 31 passed; not applicable: antenna, rebuilt, levels

The 1.0 GHz grade, ``signoff run signoff/misima_sync_1ghz.toml --release``::

  PASS  equiv        6 of 6 items passed, 109 s
  PASS  slack        36 of 36 items passed, 118 s
  PASS  drc          3 of 3 items passed, 517 s
  PASS  ir           2 of 2 items passed, 615 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       13 of 13 items passed, 351 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS misima_sync_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The compact outline, ``signoff run signoff/misima_sync_compact.toml --release``::

  PASS  slack        36 of 36 items passed, 95 s
  PASS  equiv        6 of 6 items passed, 196 s
  PASS  drc          3 of 3 items passed, 398 s
  PASS  ir           2 of 2 items passed, 697 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       13 of 13 items passed, 360 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS misima_sync_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The two-lane derivative
=======================

Its worst paths at sign-off::

  setup/func/SS   +5.0 ps   u_complex_mul.g_lane[0].imag_imag_low[14] -> u_complex_mul.g_lane[0].real_result[17]/D
  hold/func/FF    +14.1 ps  u_decode.v2_write -> u_decode.v2_destination[2]/SI (scan link)
  setup/shift/SS  +5.5 ns   rpt_ready -> u_report_out.queue_count[1]/D
  output setup    +233.9 ps u_stream_in.in_ready -> in_ready

The setup slack is what the leakage recovery leaves: it raises cells to RVT until 5 ps of setup slack remain at SS
(the flow's own timing gave +55.6 ps after the ECO stage and +5.0 ps after the recovery). The flow's global route
left no overflow after the first route and after repair, and detailed routing ended with no router marker. The
comparison of the final netlist with the RTL proved every output, clock, reset and macro input, and 3,021 of 3,590
register next states; 569 of 11,105 compare points, in the complex multiplier, rest on 64 random runs of 20,000
cycles without a difference. The final netlist is proved equal to the synthesized one in full. The congestion map of
its placement after hold repair is run 20's map of the outline taken, drawn from the same placement:

.. image:: 20_congestion_taken.png
   :width: 480
   :alt: congestion map of the two-lane derivative

Its Vt report::

  Cells' leakage     8.332 uW before the recovery, 6.405 uW after (-1.926 uW, -23.1%), at TT from the Liberty states' average
  Timer's figure     6.291 uW before, 5.113 uW after
  RVT    25599  94.2%    LVT     1576   5.8%    SLVT       0   0.0%    total  27175

Its own checks on this build: the floorplan check (four macros on their sites, bank 0 R180 and bank 1 MX, the
channels, pins on their sides and in bus order, eight chains of 449 and 448 flops) and its three faults, clock skew
at SS, TT and FF (19.4, 12.7 and 14.2 ps), the Vt mix, the leakage, the shift simulation through every chain, the
four-state reset check, the spares (35 clusters, 1.57%, reach 20.03 um and 11.15 um in dense squares), the DRC
windows (60 windows, no marker outside the stock rules), the view checks, the pin plan of its abstract against
release 1.1's, and the nine four-state runs, all passed.

Against release 1.2 and the compact outline
===========================================

Release 1.2's and the compact outline's figures are run 19's, whose layouts this run rebuilt byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Compact outline
     - Two-lane derivative
   * - Die area
     - 15,459.5 um2 (152.28 x 101.52 um)
     - 12,345.2 um2 (136.08 x 90.72 um)
     - 9,069.9 um2 (116.64 x 77.76 um), -41.3% and -26.5%
   * - Starting utilization, floorplan check
     - 54.2%
     - 69.3%
     - 69.8%
   * - Final utilization, sign-off
     - 54.8%
     - 68.5%
     - 65.8%
   * - Wire length
     - 321,417 um
     - 311,278 um
     - 169,897 um
   * - Global-route overflow, first route and after repair
     - 0 and 0
     - 0 and 0
     - 0 and 0
   * - Setup slack at SS, hold slack at FF
     - +5.1 ps, +11.3 ps
     - +5.2 ps, +13.6 ps
     - +5.0 ps, +14.1 ps
   * - Power at TT on the workload
     - 33.37 mW
     - 33.15 mW
     - 24.19 mW, 19.23 mW of it in the SRAMs
   * - Static IR drop at TT, VDD and VSS
     - 1.62% and 1.24%
     - 1.47% and 1.12%
     - 1.30% and 0.93%
   * - Cell leakage at TT, before and after the recovery (timer after)
     - 15.86 and 12.10 uW (9.50 uW)
     - 15.73 and 11.77 uW (8.95 uW)
     - 8.33 and 6.41 uW (5.11 uW)
   * - Vt mix after the recovery (RVT, LVT, SLVT)
     - 91.5%, 8.5%, 0% of 47,259
     - 90.1%, 9.9%, 0% of 47,806
     - 94.2%, 5.8%, 0% of 27,175
   * - Placed cells, spares apart
     - 46,419, and 840 spares in 60 clusters
     - 47,092, and 714 spares in 51 clusters
     - 26,685, and 490 spares in 35 clusters
   * - Registers on the chains
     - 5,642
     - 5,642
     - 3,590
   * - Cycles a vector, throughput
     - 12.1, 297.6 MS/s
     - 12.1, 297.6 MS/s
     - 12.1, 149.0 MS/s
   * - Clock tree at SS: mean insertion, skew
     - 229.4 ps, 29.7 ps
     - 218.6 ps, 22.5 ps
     - 209.1 ps, 19.4 ps

The derivative holds release 1.2's timing at half the lanes on 41.3% less area. Its power falls by 9.2 mW, most of it
in the logic: the SRAMs still take 19.2 mW, since three of its four macros are 256 x 64. Its cell leakage after the
recovery is 47% below release 1.2's, and the SRAM models' 515.6 uW at TT are two thirds of release 1.2's 773.4 uW.

Not checked
===========

No separate ``--record`` run was needed: the record run above wrote the derivative's rows, and the other four
configurations' rows came out unchanged. The drc check drew 36 of the derivative's 96 windows at its default seed;
the project's window check covered the other 60 (see ``signoff/pending``).
