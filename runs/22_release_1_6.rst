=====================================================================
Run 22: release 1.6, the power recovery, from a clean build
=====================================================================

The design was cloned at commit ``6e591d7`` into a new folder with an empty build folder, and one ``make -j 6
signoff SIGNOFF_FLAGS=--record`` rebuilt release 1.1, engineering change 1 on it (release 1.2), the 1.0 GHz grade,
the compact outline, the two-lane derivative and the power recovery, each to GDS with its checks, views, DRC window
check and four-state runs, the six builds side by side, together with the recovery's gated-clock probe, its proof
and their faults. The recovery's two configurations ran as soon as its build was done, and the other five in turn
after them, each with ``--record``. The command took 2 h 1 min 39 s of wall time and exited with 0, every configuration
giving ``SIGNOFF PASS`` with its record check not applicable. ``runs/signoff.csv`` is committed as that run wrote
it. Then ``signoff run signoff/NAME.toml --release`` ran on each configuration, one after another, on the same build.

A first clean run at commit ``cc44ae4`` was stopped after the recovery's workload configuration gave ``SIGNOFF
FAIL`` on one planted fault: the late SRAM clock that the other layouts plant, a buffer in front of the macro's clock
pin, moved the gated pin only 33.4 ps from the registers' mean at SS, within the clock check's 40 ps limit, because
the clock gate then drives the buffer alone and gets faster. The check passed it, as it should. Commit ``0d2b4cc``
plants the kit's smallest delay cell there for the recovery (+201.7 ps, the check fails), and this run started
afresh from it and the commit after it. The stopped run's final DEFs and GDS files had the same MD5 sums as this
run's.

.. image:: 22_layout.png
   :width: 480
   :alt: routed layout of the power recovery

The picture is the recovery's routed design, written by ``scripts/routed_picture.tcl`` in this run and scaled to
1,000 pixels wide, with the spare clusters in yellow.

Rebuilt byte for byte
=====================

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``final.def``
     - ``misima_sync.gds``
     - Against run 21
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
     - equal
   * - Power recovery
     - ``fd7059a2e09f738bf7354a544bd70d2b``
     - ``641a13dc5d799f49e94b6aff557f173e``
     - new; equal to the stopped run at ``cc44ae4``

The clock-tree stage now sets each SRAM's own clock gate beside its pin where there is one and leaves an ungated
SRAM as before, and the stage scripts are shared by all six layouts; the MD5 sums show that none of the changes
reached the five earlier layouts.

Sign-off
========

The ``--record`` run gave ``SIGNOFF PASS`` on all seven configurations: the recovery on the workload and in listen
mode 29 passed each, release 1.1 29, release 1.2 30, the grade 29, the compact outline 29 and the derivative 29,
with 4 or 5 not applicable and the record check not applicable. The ``--release`` runs followed on the same build,
one after another, and all seven gave ``SIGNOFF PASS`` with the record check 20 of 20.

The recovery on the workload, ``signoff run signoff/misima_sync_lp.toml --release`` (14:26 to 14:43)::

  PASS  equiv        6 of 6 items passed, 80 s
  PASS  slack        36 of 36 items passed, 107 s
  PASS  drc          3 of 3 items passed, 540 s
  PASS  rtl          7 of 7 items passed, 404 s
  PASS  power        3 of 3 items passed, 584 s
  PASS  ir           2 of 2 items passed, 640 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       14 of 14 items passed, 360 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS misima_sync_lp: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its goals::

  bench_cycles_per_vector | 12.1 (at most 20)
  throughput_msps | 297.55 (at least 180)
  die_area_um2 | 15459 (at most 15460)
  bench_lanes/min | 4 (at least 4)
  bench_lanes/max | 4 (at most 4)
  power_mw | 24.71 (at most 25.5)

The recovery in listen mode, ``signoff run signoff/misima_sync_lp_listen.toml --release`` (14:43 to 15:00), whose
power and IR are taken on the ``rate80`` run::

  PASS  equiv        6 of 6 items passed, 112 s
  PASS  slack        36 of 36 items passed, 121 s
  PASS  drc          3 of 3 items passed, 502 s
  PASS  power        3 of 3 items passed, 544 s
  PASS  ir           2 of 2 items passed, 598 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       14 of 14 items passed, 398 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS misima_sync_lp_listen: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its power goal: ``power_mw | 15.407 (at most 20.5)``.

The ``--release`` runs of the other five configurations followed on the same build, one after another (15:00 to
16:24), and each gave ``SIGNOFF PASS`` with its record check 20 of 20::

  SIGNOFF PASS misima_sync: 30 passed; not applicable: frozen, antenna, rebuilt, levels          (faults 13 of 13)
  SIGNOFF PASS misima_sync_eco1: 31 passed; not applicable: antenna, rebuilt, levels            (faults 5 of 5)
  SIGNOFF PASS misima_sync_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, levels     (faults 13 of 13)
  SIGNOFF PASS misima_sync_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels  (faults 13 of 13)
  SIGNOFF PASS misima_sync_lanes2: 30 passed; not applicable: frozen, antenna, rebuilt, levels   (faults 14 of 14)

Continuous integration (``.ci/run`` with an empty home on a clean clone at ``926da17``) passed in 8 min 44 s,
with the recovery's lock checks, early run on its placed design, gated-clock probe and proof beside the other
jobs.

Power before and after
======================

Sign-off's power check at TT on the final netlist with its extracted parasitics. The figures of release 1.2 on
``workload`` come from its configuration's ``--record`` run in this build; those on ``rate80`` from ``signoff run
signoff/misima_sync_eco1_listen.toml --only power`` with its own ``--out`` on the same build. Sign-off adds the
requirements' SRAM power (10.0 mW) to the macro figure.

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - Release 1.2, ``workload``
     - Recovery, ``workload``
     - Release 1.2, ``rate80``
     - Recovery, ``rate80``
   * - Total
     - 33.374
     - 24.710
     - 28.388
     - 15.407
   * - Macros
     - 25.369
     - 16.859
     - 25.320
     - 12.469
   * - Clock network
     - 1.650
     - 1.594
     - 1.036
     - 0.930
   * - Sequential
     - 2.900
     - 2.771
     - 1.032
     - 0.995
   * - Combinational
     - 3.456
     - 3.486
     - 1.000
     - 1.013
   * - Leakage
     - 0.783
     - 0.783
     - 0.784
     - 0.783

The recovery's goals are at most 25.5 mW on ``workload`` and at most 20.5 mW on ``rate80``: 0.79 mW and 5.09 mW
to spare. The listen figure is within 0.1 mW of the 15.5 mW that the specification derives from release 1.2's own.
Static IR drop in listen mode is 0.76% on ``VDD`` and 0.68% on ``VSS``.

Power by unit, from ``scripts/power_by_unit.py`` on each run's instance table and final netlist (mW; the SRAM macros
without sign-off's added power):

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.2, ``workload``
     - Recovery, ``workload``
     - Release 1.2, ``rate80``
     - Recovery, ``rate80``
   * - SRAM macros
     - 15.369
     - 6.859
     - 15.320
     - 2.469
   * - Clock tree
     - 1.491
     - 1.430
     - 0.958
     - 0.851
   * - Complex multiplier
     - 2.254
     - 2.284
     - 0.635
     - 0.643
   * - Operand network
     - 2.235
     - 2.061
     - 0.634
     - 0.585
   * - Decode
     - 0.515
     - 0.445
     - 0.154
     - 0.134
   * - Stream parser
     - 0.270
     - 0.281
     - 0.214
     - 0.222
   * - Vector register file 1
     - 0.361
     - 0.377
     - 0.103
     - 0.107
   * - All cells
     - 8.005
     - 7.851
     - 3.068
     - 2.938

The SRAM figure falls by 8.5 mW on the workload and by 12.9 mW on ``rate80``; the cells change by less than 0.2 mW.
The clock tree, the complex multiplier and the operand network are the largest consumers among the cells after
the gates; the specification's Power by cause gives the reason for no change to each.

The recovery
============

Its worst paths at sign-off::

  setup/func/SS   +5.1 ps   u_operand_net.g_vector[5].operand[25] -> u_complex_mul.g_lane[0].imag_imag_high[19]/D
  hold/func/FF    +14.7 ps  u_stream_in.g_entry[1].word[14] -> u_stream_in.g_entry[0].word[14]/SI (scan link)
  setup/shift/SS  +5.5 ns   rpt_ready -> u_report_out.queue_count[0]/D
  output setup    +338.5 ps u_vector_regfile_1.g_entry[2].value[20] -> scan_out[7]
  min period      +954 ps   u_fetch.u_program_high.u_macro/clk

The setup slack is what the leakage recovery leaves (46.9 ps before it, 5.0 ps after in the flow's own timing).
The six enable paths of the SRAM clock gates at SS and FF (``make -f lowpower.mk gate_paths_final``, run on this
build at commit ``213bef0``, which adds that report and changes no build step; setup at SS, hold at FF, in ps)::

  SRAM                      at placement   at global route   final, extracted   final hold
  program memory, high           +462.3            +391.4             +295.5          +203.5
  program memory, low            +458.9            +390.8             +294.0          +204.3
  scratchpad bank 0, high        +399.9            +286.7             +158.4          +189.3
  scratchpad bank 0, low         +396.8            +285.8             +157.2          +190.4
  scratchpad bank 1, high        +396.1            +274.2             +161.1          +213.3
  scratchpad bank 1, low         +398.9            +280.6             +163.8          +210.5

The scratchpad enables, which missed by 110 ps in run 01's first synthesis, keep 157 ps or more on the final
design. Each gate stands beside its macro's clock pin, and the tree balances the gated pins with the registers::

  ss: 5606 registers, insertion 204.3 to 233.7 ps, mean 219.8 ps, skew 29.4 ps (limit 40 ps)
    gated SRAM clock pins -8.9 to +4.0 ps from the mean
  tt: mean 159.9 ps, skew 20.3 ps; SRAM pins -10.9 to +0.5 ps
  ff: mean 127.0 ps, skew 17.5 ps; SRAM pins -11.9 to -1.2 ps

Its Vt report::

  Cells' leakage     14.326 uW before the recovery, 11.191 uW after (-3.135 uW, -21.9%), at TT from the Liberty states' average
  Timer's figure     10.745 uW before, 8.778 uW after
  RVT    43963  91.5%    LVT     4089   8.5%    SLVT       0   0.0%    total  48052

Static IR drop at TT on the workload: 1.19% on ``VDD`` (8.36 mV at the low program memory macro) and 1.19% on
``VSS`` (8.33 mV), against release 1.2's 1.62% and 1.24%.

Cells, registers and spares: 40,543 cells after synthesis, 48,052 placed standard cells (47,184 and 868 spares in
62 clusters, 744 spare gates and flops or 1.58%, reach 19.47 um at most), 5,544 scan flops in eight chains of 693,
each inverting, and 62 spare flops; 5,606 registers and the six gated SRAM pins on the tree. Release 1.2 has
47,259 placed cells with 840 spares in 60 clusters and 5,642 scan flops. The cell area is 5,905.9 um2, 54.7% of
the die with the macros at sign-off, from 54.3% at the start.

The comparison of the final netlist with the synthesized one proved every compare point. Against the RTL it proved
every output, clock, reset and macro input and 3,023 of 5,550 register next states; 2,527 of 17,119 compare
points, most in the complex multiplier, rest on 64 random runs of 20,000 cycles without a difference. Coverage
was 100% of lines (341 of 341) and 98.54% of branches (135 of 137, the two of release 1.2 in the stream parser),
and 30 of 30 and 20 of 20 mutants were caught.

Its own checks on this build, all passed: the floorplan check and its faults, the abstract against release 1.1's
(size, origin, symmetry, 155 pins in order, direction and use, 1,094 port shapes), the supply points equal to
release 1.1's, clock skew at SS, TT and FF with the six gated pins, the Vt mix, leakage, the shift simulation through
every chain, the four-state reset check, the spares, the DRC windows that sign-off does not draw (release 1.1's 36
windows on the recovery's GDS, no marker outside the stock rules), the view checks and the nine four-state runs.
The gated-clock probe counted, over the nine runs, 0 idle and 0 missed macro edges, 0 program writes while FE2 was
valid or beside a fetch read, 0 of 111,646 words taken by FE2 that differ from the shadow copy, 103 banks clocked
in the frozen cycle of a bank conflict (3 in ``directed``, 4 in ``random``, 96 in ``stall``), 9,337 program
writes into a stopped core (5,284 in ``restart``) and 0 headers decoded while a restart is pending. The proof of
the program writes passed, and its fault failed at step 10, as did the probe's two faults.
