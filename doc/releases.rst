=======================
Releases and open items
=======================

Misima-SYNC is released as one flat ASAP7 macro, ``misima_sync``, in several configurations built from one
source: release 1.1, engineering change 1 on it (release 1.2), the 1.0 GHz grade, the compact outline, the two-lane
derivative and the power recovery. Each release is signed off by a configuration of its own and has a hand-off
set of its own.

Releases
========

Release 1.6
-----------

Release 1.6 adds the power recovery: release 1.2's function with each SRAM macro's clock gated by its own access,
laid out anew at 900 MHz on release 1.1's outline, pins and abstract, so that it drops into release 1.2's site, and
signed off on the workload and in listen mode (specification, Power recovery). Its power on the workload falls
from release 1.2's 33.4 mW to 24.7 mW, within its goal of 25.5 mW, and in listen mode (the ``rate80`` run) from
28.4 mW to 15.4 mW, within 20.5 mW. Its RTL change stands as its own patch (``eco/lowpower/rtl.patch``), applied
after release 1.2's in the copy in ``build/lowpower/src``, so ``rtl/`` is unchanged; the locked testbench runs
unchanged. The program memory loses its hold register, which a proof from reset shows to be redundant. You build
it with ``make lowpower-layout lowpower-views lowpower-drc-windows lowpower-fourstate lowpower-reach``, and it is
signed off by ``signoff/misima_sync_lp.toml`` and ``signoff/misima_sync_lp_listen.toml``. Releases 1.1 to 1.5
still build byte for byte as before (run 22).

Release 1.5
-----------

Release 1.5 adds the two-lane derivative: release 1.2's function at two lanes, with the 4 KB scratchpad in two 256 x
64 macros and a nine-bit vector address, at 900 MHz on 116.64 x 77.76 um (9,069.9 um2), within its goal of 10,000
um2 (specification, Two-lane derivative). Two lanes at the kernel's 12.1 cycles a vector give 149.0 MS/s, and at the
limit of 20 cycles a vector 90 MS/s, against the 80 MHz channel's 80 MS/s. It keeps release 1.1's pins in the same
order on the same sides and layers, at other places, with an abstract and site of its own. It is built from a copy
of the source with release 1.2's patch and its own (``eco/lanes2``) at two lanes, after an outline study of three
outlines (run 20), from the same stage scripts in ``build/lanes2`` with settings of its own, and signed off by its
own configuration. Releases 1.1 to 1.4 still build byte for byte as before.

Release 1.4
-----------

Release 1.4 adds the compact outline: release 1.2's function laid out anew at 900 MHz on 136.08 x 90.72 um, 20.1%
less area than release 1.1's 15,459.5 um2 and within the goal of 13,000 um2 (specification, Compact outline). It
keeps release 1.1's pins in the same order on the same sides and layers, at other places, and has an abstract and
site of its own. An outline study took it over three candidate outlines (run 18). It is built from the same source
and stage scripts in ``build/compact``, with settings of its own, and signed off by its own configuration. Releases
1.1, 1.2 and 1.3 still build byte for byte as before.

Release 1.3
-----------

Release 1.3 adds a second speed grade: release 1.2's function laid out anew and signed off at 1.0 GHz at SS
(specification, Speed grade 1.0 GHz), on release 1.1's outline, pins and abstract, so that either grade fits the
same site. It is built from the same source in ``build/grade_1ghz`` with settings of its own, and signed off by
its own configuration. Releases 1.1 and 1.2 still build byte for byte as before.

Release 1.2
-----------

Release 1.2 holds ``rpt_trigger`` high for two cycles after each ``trig`` instead of one. It is engineering
change 1 (specification, Engineering change 1): a change to the metal and via layers of release 1.1 alone, made
by a stage of its own on release 1.1's routed database with four of its spare cells, and signed off by a sign-off
configuration of its own. Release 1.1's source, scripts and database are unchanged, and ``make`` still builds
them.

Commits and sign-off runs
=========================

The table gives the commit and the sign-off runs of each release from 1.6 down to 1.0.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Sign-off
     - What it adds
   * - 1.6
     - ``6e591d7``
     - run 22
     - the power recovery: release 1.2's function with each SRAM macro's clock gated by its access and the program
       memory's hold register removed, laid out anew at 900 MHz on release 1.1's outline, pins and abstract, signed
       off on the workload and in listen mode, with its own hand-off set; releases 1.1 to 1.5 unchanged
   * - 1.5
     - ``cf165b6``
     - run 21, and again in run 22
     - the two-lane derivative: release 1.2's function at two lanes with a 4 KB scratchpad of two 256 x 64 macros,
       laid out at 900 MHz on 116.64 x 77.76 um (9,069.9 um2) with release 1.1's pins in the same order, sides
       and layers, its own abstract, site, hand-off set and two-lane kernels; releases 1.1 to 1.4 unchanged
   * - 1.4
     - ``906b15e``
     - run 19, and again in runs 21 and 22
     - the compact outline: release 1.2's function at 900 MHz laid out anew on 136.08 x 90.72 um (12,345.2 um2)
       with release 1.1's pins in the same order, sides and layers, its own abstract, site and hand-off set;
       releases 1.1, 1.2 and 1.3 unchanged
   * - 1.3
     - ``913dd03``
     - run 17, and again in runs 19, 21 and 22
     - the 1.0 GHz grade of release 1.2: the same function, outline and pins, laid out anew and signed off at 1.0
       GHz at SS with hold at FF, with a hand-off set of its own; releases 1.1 and 1.2 unchanged
   * - 1.2
     - ``012a4e2``
     - run 15, and again in runs 17, 19, 21 and 22
     - engineering change 1 on release 1.1's base layers: ``rpt_trigger`` high for two cycles after each ``trig``,
       with four spares and ten rewired nets; the masks of M2 to M6 and V1 to V5 change
   * - 1.1
     - ``90da8ff``
     - run 14, and again in runs 15, 17, 19, 21 and 22
     - 840 spare cells for metal-only changes, constraints handed off with their port budgets resolved at SS, TT
       and FF, Liberty views with the outline's area and the block's leakage, and ``SYMMETRY X Y`` in the abstract
   * - 1.0
     - ``4a04734``
     - run 13
     - the first signed-off design and hand-off set

Rebuilding a release
====================

To rebuild a release, check out its commit into a new folder and run ``make signoff`` with an empty build folder
(``make -j 6 signoff`` runs the independent builds side by side; the sign-off runs follow one after another, and
``SIGNOFF_FLAGS=--release`` holds them to the release bars). At release 1.6's commit that builds release 1.1 in
``build/flow`` with its hand-off set in ``build/views``, engineering change 1 in ``build/eco1/flow`` with release
1.2's hand-off set in ``build/eco1/views``, the 1.0 GHz grade in ``build/grade_1ghz/flow`` with its hand-off set in
``build/grade_1ghz/views``, the compact outline in ``build/compact/flow`` with its hand-off set in
``build/compact/views``, the two-lane derivative in ``build/lanes2/flow`` with its hand-off set in
``build/lanes2/views``, and the power recovery in ``build/lowpower/flow`` with its hand-off set in
``build/lowpower/views``, and signs off all seven configurations. Releases 1.1 to 1.5 built there are the same as at
their own commits: in run 22 their final DEFs and GDS files were equal byte for byte to run 21's, in run 21 those of
releases 1.1 to 1.4 to run 19's, and in run 19 those of releases 1.1 to 1.3 to run 17's. To rebuild release 1.5 alone
with releases 1.1 to 1.4, check out ``cf165b6``; to rebuild release 1.4 alone with releases 1.1 to 1.3, check out ``906b15e``; to rebuild release 1.3
alone with releases 1.1 and 1.2, check out ``913dd03``; ``012a4e2`` builds and signs off releases 1.1 and 1.2,
``90da8ff`` release 1.1 alone, and ``4a04734`` release 1.0. Each set has ``MANIFEST.txt`` listing each file's size,
digest and commit. Nothing of a set is committed.

The sets of releases 1.6, 1.5, 1.4, 1.3, 1.2 and 1.1 hold the files below; release 1.2's abstract is release 1.1's, and its
spare list marks the four taken spares; release 1.3's abstract has release 1.1's size, pins, pin order and pin
shapes, and its own obstructions; release 1.4's abstract has its own outline and pin places, with release 1.1's pin
names, order, sides and layers, and so has release 1.5's, whose kernels are the two-lane forms where a program has
one (``tests/cases/lanes2``). Release 1.6's abstract is held to release 1.1's as release 1.3's is. Release 1.0 handed off ``func.sdc`` and ``shift.sdc`` as the project's constraints,
which source the sign-off command's own procedure for the port budgets, had no spare list, and its Liberty views
gave the cells' area without leakage.

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - Layout and abstract
     - ``misima_sync.gds``, ``misima_sync.lef``
   * - Timing models at SS, TT and FF
     - ``misima_sync_ss.lib``, ``misima_sync_tt.lib``, ``misima_sync_ff.lib``
   * - Netlist and parasitics
     - ``misima_sync.v``, ``misima_sync_ss.spef``, ``misima_sync_tt.spef``, ``misima_sync_ff.spef``
   * - Constraints for each mode and corner
     - ``func_ss.sdc``, ``func_tt.sdc``, ``func_ff.sdc``, ``shift_ss.sdc``, ``shift_tt.sdc``, ``shift_ff.sdc``
   * - Vt report and spare clusters
     - ``misima_sync_vt.txt``, ``misima_sync_spares.txt``
   * - Kernel programs
     - ``kernels/NAME.s``, ``kernels/NAME.hex`` and ``kernels/NAME.packet.hex`` for each program of ``tests/cases``

The integration notes are the guide for the chip team: placing the two copies, pins, power, the monitor
keep-out, clock, reset, port budgets and the handed-off constraints, scan, loading a program, engineering
changes with the spare cells, release 1.2's among them, what differs between the two speed grades, the compact
site, the two-lane site and the low-power site.

Make targets
============

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make test``
     - the test command of continuous integration: model self-test, vectors up to date, sign-off's lock, design,
       bench, coverage and mutant checks, the flow through placement with equivalence and the floorplan check, the
       early sign-off run on the placed design, sign-off's lock, design and bench checks of release 1.2's patched
       source, and, beside those, the lock checks and early runs of the 1.0 GHz grade, the compact outline, the
       two-lane derivative and the power recovery on their placed designs
   * - ``make sim``, ``make sim-fourstate``
     - every testbench run in the two-state and the four-state simulator
   * - ``make vectors``
     - writes ``tests/vectors`` again from the reference model
   * - ``make -C flow ci``
     - synthesis through detailed placement with the spare stage, the placed timing report, equivalence, and the
       floorplan and spare checks
   * - ``make signoff``
     - rebuilds release 1.1 from a clean checkout to GDS, ECO and leakage recovery stages included, engineering
       change 1 on it, the 1.0 GHz grade, the compact outline, the two-lane derivative and the power recovery, runs
       the project's own checks of all six layouts and then the whole sign-off run of each of the seven
       configurations in turn (``SIGNOFF_FLAGS=--record`` records their figures, ``SIGNOFF_FLAGS=--release`` holds
       them to the release bars)
   * - ``make views``
     - the hand-off views in ``build/views`` with their manifest, and the checks of the abstract, the timing views and
       the handed-off constraints
   * - ``make drc-windows``
     - the platform's DRC deck on the die windows that sign-off's drc check never draws
   * - ``make bench-faults``
     - plants the testbench's own faults in copies of the bench and vectors, about 30 minutes
   * - ``make eco1-source``, ``make eco1-sim``, ``make eco1-fourstate``
     - the patched copy of release 1.2's source, testbench and model in ``build/eco1/src``, and the nine testbench
       runs on it in the two simulators
   * - ``make eco1-layout``, ``make eco1-views``, ``make eco1-drc-windows``
     - engineering change 1 on release 1.1's routed database with its synthesis, checks, pictures and masks in
       ``build/eco1/flow``, its hand-off set in ``build/eco1/views``, and its DRC window check
   * - ``make grade-source``, ``make grade-sim``, ``make grade-fourstate``
     - the patched copy of release 1.2's source for the 1.0 GHz grade in ``build/grade_1ghz/src``, and the nine
       testbench runs on it at 1.0 ns in the two simulators
   * - ``make grade-layout``, ``make grade-views``, ``make grade-drc-windows``
     - the 1.0 GHz grade from synthesis to GDS with its checks and pictures in ``build/grade_1ghz/flow``, its
       hand-off set in ``build/grade_1ghz/views``, and its DRC window check
   * - ``make grade-lock``, ``make grade-early``
     - sign-off's lock check of the grade and its early run on the grade's placed design, both run by continuous
       integration beside the release's jobs
   * - ``make compact-source``, ``make compact-sim``, ``make compact-fourstate``
     - the patched copy of release 1.2's source for the compact outline in ``build/compact/src``, and the nine
       testbench runs on it in the two simulators
   * - ``make compact-layout``, ``make compact-views``, ``make compact-drc-windows``
     - the compact outline from synthesis to GDS with its checks in ``build/compact/flow``, its hand-off set in
       ``build/compact/views``, and its DRC window check
   * - ``make compact-lock``, ``make compact-early``
     - sign-off's lock check of the compact outline and its early run on its placed design, both run by continuous
       integration beside the other jobs
   * - ``make -C flow -f compact.mk CANDIDATE=NAME study``
     - one candidate of the outline study (``flow/compact/study/NAME.tcl``) through global route, with its placed
       report, picture, floorplan check and congestion map, in ``build/compact/study/NAME``
   * - ``make lanes2-source``, ``make lanes2-sim``, ``make lanes2-fourstate``, ``make lanes2-bench-faults``
     - the two-lane derivative's patched copy in ``build/lanes2/src`` with its two-lane vectors, the nine testbench
       runs on it in the two simulators, and the bench faults planted in its bench
   * - ``make lanes2-layout``, ``make lanes2-views``, ``make lanes2-drc-windows``
     - the derivative from synthesis to GDS with its checks in ``build/lanes2/flow``, its hand-off set in
       ``build/lanes2/views``, and its DRC window check
   * - ``make lanes2-lock``, ``make lanes2-early``
     - sign-off's lock check of the derivative and its early run on its placed design, both run by continuous
       integration beside the other jobs
   * - ``make -C flow -f lanes2.mk CANDIDATE=NAME study route_detail``
     - one candidate of the derivative's outline study (``flow/lanes2/study/NAME.tcl``) through global route and a
       trial detailed route, in ``build/lanes2/study/NAME``; ``scratchpad_paths`` gives the setup slack into and
       out of the scratchpad macros at placement
   * - ``make lowpower-source``, ``make lowpower-sim``, ``make lowpower-fourstate``, ``make lowpower-bench-faults``
     - the power recovery's patched copy in ``build/lowpower/src``, the nine testbench runs on it in the two
       simulators, and the bench faults planted in its bench
   * - ``make lowpower-layout``, ``make lowpower-views``, ``make lowpower-drc-windows``
     - the power recovery laid out anew on release 1.1's outline and pins with its checks, its hand-off set with the
       abstract held to release 1.1's, and its DRC window check
   * - ``make lowpower-reach``
     - the gated accesses that the specification names, counted by a probe beside the locked bench in the
       four-state simulator: a bank clocked in the frozen cycle of a bank conflict (``directed``) and a program
       write into a stopped core (``restart``), each of which must be reached at least once
   * - ``make lowpower-lock``, ``make lowpower-early``
     - sign-off's lock checks of the power recovery's two configurations and its early run on its placed design,
       both run by continuous integration beside the other jobs

Figures by configuration
========================

The figures below come from run 21, in which the design was rebuilt from a clean checkout at commit ``cf165b6`` into
an empty build folder by one ``make -j 5 signoff SIGNOFF_FLAGS=--record``. That built release 1.1, engineering change
1 on it (release 1.2), the 1.0 GHz grade, the compact outline and the two-lane derivative, and ran the five sign-off
configurations; ``--release`` then passed on each, one after another, on the same build. The final DEFs and GDS files
of releases 1.1 to 1.4 were equal byte for byte to those of run 19, so the columns of releases 1.2 and 1.3 name run
17, whose record gives their figures, and the compact outline's names run 19; the derivative's column is run 21's.
Release 1.1's own figures are in the run records. A row that names another source gives it.

.. list-table::
   :header-rows: 1
   :widths: 10 14 17 15 15 17 8

   * - Target
     - Specification
     - Release 1.2, 900 MHz
     - 1.0 GHz grade
     - Compact outline, 900 MHz
     - Two-lane derivative, 900 MHz
     - Source
   * - Sign-off
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS`` for release 1.2 (30 checks passed, 4 not applicable) and for release 1.1 (29 passed, 5 not
       applicable) in one ``make signoff``; the ``--release``
       runs: ``SIGNOFF PASS``, 31 and 30 passed, the record check 20 of 20 in each (run 17); again ``SIGNOFF
       PASS`` with ``--release`` in runs 19, 21 and 22, 31 and 30 passed
     - ``SIGNOFF PASS`` (29 passed, 5 not applicable) in the same ``make signoff``; the ``--release`` run:
       ``SIGNOFF PASS``, 30 passed, the record check 20 of 20 (run 17); again in runs 19, 21 and 22
     - ``SIGNOFF PASS`` with ``--release`` in run 19 (30 passed, 4 not applicable), faults 13 of 13, the
       record check 20 of 20; again in runs 21 and 22
     - ``SIGNOFF PASS`` in the ``--record`` run and with ``--release`` in run 21 (30 passed, 4 not
       applicable), faults 14 of 14, the record check 20 of 20; again in run 22
     - runs 17, 19, 21, 22
   * - Metal-only change
     - no cell added, removed, moved or resized; the rerouted nets that the plan derives (ten)
     - 0 cells added, removed, moved or resized; ports, pins, outline, placement, base layers and clock tree equal
       to release 1.1's; 10 nets rerouted; masks of M2 to M6 and V1 to V5, every base layer unchanged
     - not applicable: laid out anew, with the held register of engineering change 1 in its netlist
     - not applicable: laid out anew, as the grade
     - not applicable: laid out anew at two lanes
     - sign-off's ``frozen`` check and ``scripts/compare_gds_layers.py``, runs 15 and 17
   * - Clock at SS (0.63 V, 100 C)
     - 900 MHz (1.111 ns), or 1.0 GHz (1.000 ns) for the grade; 30 ps setup uncertainty, 5% OCV
     - setup slack +5.1 ps in ``func``, from the operand network into the multiplier, and +5.5 ns in ``shift``;
       +173.1 ps into the trigger register through the new gates (run 15)
     - setup slack +4.7 ps in ``func``, from ``u_operand_net.g_vector[4].operand[127]`` into
       ``u_complex_mul.g_lane[3].imag_imag_low[23]``, and +5.5 ns in ``shift``; ports +110.9 ps (``rpt_data[17]``)
     - setup slack +5.2 ps in ``func``, from ``u_operand_net.g_vector[5].operand[34]`` into
       ``u_complex_mul.g_lane[1].imag_real_low[22]``, and +5.4 ns in ``shift``; ports +81.8 ps (``rpt_data[0]``)
     - setup slack +5.0 ps in ``func``, from ``u_complex_mul.g_lane[0].imag_imag_low[14]`` into
       ``u_complex_mul.g_lane[0].real_result[17]``, and +5.5 ns in ``shift``; output ports +233.9 ps
       (``in_ready``)
     - runs 17, 19, 21
   * - Hold at FF
     - no violation, 8 ps uncertainty
     - hold slack +11.3 ps, from ``scan_in[5]`` to the first flop of its chain; +22.5 ps on the new scan link
       behind the held register, no hold delay added (run 15)
     - hold slack +14.6 ps, on the scan link from ``g_vector[5].operand[17]`` to ``g_vector[4].operand[28]``
     - hold slack +13.6 ps, from ``in_data[61]`` into the input queue
     - hold slack +14.1 ps, on the scan link from ``u_decode.v2_write`` to ``u_decode.v2_destination[2]``
     - runs 17, 19, 21
   * - Throughput
     - at most 20 cycles a vector; at least 180 MS/s, or 200 MS/s for the grade and 90 MS/s at two lanes
     - 12.1 cycles a vector, 297.6 MS/s, 0 bank-conflict freezes
     - 12.1 cycles a vector, 330.6 MS/s, 0 bank-conflict freezes
     - 12.1 cycles a vector, 297.6 MS/s, 0 bank-conflict freezes
     - 12.1 cycles a vector at two lanes, 149.0 MS/s, 0 bank-conflict freezes; goals at most 20 cycles and at least 90
       MS/s
     - testbench ``workload``, runs 17, 19, 21
   * - Size
     - about 50,000 placed cells plus six SRAM macros; about 25,000 and four at two lanes
     - 46,419 placed cells and 840 spare cells apart (taps and fill excluded), four spares in use; 5,642 registers
       on the chains, the held register among them, and 59 free spare flops
     - 47,571 placed cells and 826 spare cells apart; 5,642 registers on the chains and 59 spare flops
     - 47,092 placed cells and 714 spare cells apart; 5,642 registers on the chains and 51 spare flops
     - 26,685 placed cells and 490 spare cells apart; 3,590 registers on the chains and 35 spare flops; 22,532 cells at
       synthesis
     - runs 17, 19, 21
   * - Outline and utilization
     - 152.28 x 101.52 um (15,459.5 um2, the die-area goal of at most 15,460 um2); 54% at the start, and the
       grade's own 54.7% within 1.5 points; goals of 13,000 um2 for the compact outline and 10,000 um2 at two lanes
     - 152.28 x 101.52 um, die area 15,459.5 um2, within the goal
     - 152.28 x 101.52 um, die area 15,459.5 um2, within the goal; 54.7% at the start; abstract's size, pins, pin
       order and pin shapes equal to release 1.1's
     - 136.08 x 90.72 um, die area 12,345.2 um2, within its goal of at most 13,000 um2; 69.3% at the start; the
       abstract's pin names, order, sides and layers equal to release 1.1's
     - 116.64 x 77.76 um, die area 9,069.9 um2, within its goal of at most 10,000 um2; 69.8% at the start; the
       abstract's pin names, order, sides and layers equal to release 1.1's
     - runs 17, 19, 21
   * - Static IR drop at TT
     - at most 3% per rail, fed at the M9 pin ends
     - 1.62% (11.3 mV) on VDD, 1.24% on VSS, an estimate on typical SRAM views
     - 1.79% (12.5 mV) on VDD, 1.38% on VSS, with the SRAM power scaled to 1.0 GHz, an estimate
     - 1.47% (10.3 mV) on VDD, 1.12% on VSS, an estimate on typical SRAM views
     - 1.30% (9.1 mV) on VDD, 0.93% on VSS, an estimate on typical SRAM views
     - runs 17, 19, 21
   * - Power at TT on the workload
     - estimate 25 to 35 mW of logic plus the SRAMs
     - 33.4 mW, of which 25.4 mW in the SRAM macros
     - 36.8 mW
     - 33.2 mW, of which 25.3 mW in the SRAM macros
     - 24.2 mW, of which 19.2 mW in the SRAM macros
     - runs 17, 19, 21
   * - Vt mix
     - RVT at least 30%, SLVT at most 35% of cells
     - RVT 91.5%, LVT 8.5%, SLVT 0% after the recovery (82.8%, 17.2%, 0% before), the 840 RVT spares included
     - RVT 85.8%, LVT 14.2%, SLVT 0% of 48,397 cells after the recovery, which swapped 5,292 LVT cells to RVT
     - RVT 90.1%, LVT 9.9%, SLVT 0% of 47,806 cells after the recovery, which swapped 4,253 cells to RVT
     - RVT 94.2%, LVT 5.8%, SLVT 0% of 27,175 cells after the recovery, which swapped 2,014 cells to RVT
     - ``scripts/vt_mix.py`` and the Vt report, runs 17, 19, 21
   * - Leakage at TT
     - reported before and after the Vt recovery
     - cells 15.86 uW before and 12.10 uW after the recovery (-23.7%), by the average of each cell's Liberty
       states as in the Liberty views; SRAM models 773.4 uW. The timer gives 11.704 and 9.499 uW, below the least
       that the cells' states allow (12.334 and 9.504 uW)
     - cells 17.04 uW before and 12.87 uW after (-24.4%), 0.77 uW above release 1.2; SRAM models 773.4 uW. The
       timer gives 12.781 and 9.999 uW
     - cells 15.73 uW before and 11.77 uW after (-25.2%); SRAM models 773.4 uW. The timer gives 11.381 and
       8.945 uW
     - cells 8.33 uW before and 6.41 uW after (-23.1%); SRAM models 515.6 uW. The timer gives 6.291 and 5.113 uW
     - Vt reports (``build/eco1/views``, ``build/grade_1ghz/views``, ``build/compact/views``,
       ``build/lanes2/views``), runs 17, 19, 21
   * - Clock tree
     - root at the ``clk`` pin, SRAMs balanced with the registers
     - skew 29.7 ps, mean insertion 229.4 ps at SS; SRAM pins within 10 ps of the register mean
     - skew 28.3 ps, mean insertion 234.9 ps at SS; SRAM pins within 5 ps of the register mean
     - skew 22.5 ps, mean insertion 218.6 ps at SS; SRAM pins within 8 ps of the register mean
     - skew 19.4 ps, mean insertion 209.1 ps at SS; SRAM pins within 13 ps of the register mean
     - ``scripts/clock_skew.tcl``, runs 17, 19, 21
   * - Scan
     - eight chains, lengths within one
     - chains of 706, 706 and six of 705 flops, the held register on chain 1, each shifts a pattern through; the
       59 free spare flops on none
     - chains of 706, 706 and six of 705 flops, each shifts a pattern through; the 59 spare flops on none
     - chains of 706, 706 and six of 705 flops, each shifts a pattern through; the 51 spare flops on none
     - chains of six of 449 and two of 448 flops, each shifts a pattern through; the 35 spare flops on none
     - ``scripts/scan_chains.py``, runs 17, 19, 21
   * - Spare cells
     - 1 to 2% of the placed cells in clusters on a grid, each type within 21 um of every cell and 12 um in the
       dense squares (specification, Spare cells)
     - 60 clusters, 720 gates and flops (1.55%) and 120 ties; four taken by engineering change 1 and 716 free;
       each type within 19.3 um, and 10.6 um in the 22 dense squares, taken ones counted; all fixed, unchanged from
       their stage into the final netlist and GDS
     - 59 clusters, 708 gates and flops (1.49%) and 118 ties; each type within 19.0 um, and 11.0 um in the 21
       dense squares; all fixed, unchanged into the final netlist and GDS
     - 51 clusters on a grid set for the outline, 612 gates and flops (1.30%) and 102 ties; each type within
       19.6 um, and 11.5 um in the 18 dense squares; all fixed, unchanged into the final netlist and GDS
     - 35 clusters on a grid set for the outline, a column west of the keep-out, 420 gates and flops (1.57%) and 70
       ties; each type within 20.0 um, and 11.2 um in the 12 dense squares; all fixed, unchanged into the final
       netlist and GDS
     - ``scripts/check_spares.py``, runs 17, 19, 21
   * - Routing layers
     - signals on M1 to M7, M8 and M9 for power
     - signals on M2 to M7
     - signals on M2 to M7
     - signals on M2 to M7
     - signals on M2 to M7
     - runs 17, 19, 21
   * - DRC and LVS
     - no class of error beyond a stock block's
     - 0 router and 0 DRC violations on the 36 windows drawn, LVS clean (SRAMs as black boxes); the 36 windows that
       no seed draws pass the project's window check; 140 of 176 windows were drawn over 14 seeds in run 11
     - the same, on the grade's GDS
     - the same, on its GDS; the 13 windows of its 14 x 10 grid that seeds 0 to 144 never drew pass the
       project's window check
     - the same, on its GDS; the 60 windows of its 12 x 8 grid that the drc check does not draw at its default seed pass
       the project's window check
     - runs 17, 19, 21, 11
   * - Verification
     - testbench passes; 90% coverage; mutants caught
     - nine runs pass in both simulators on the patched source, with the two-cycle trigger checked in each; 100%
       lines, 98.6% branches; 30 of 30 and 20 of 20 mutants caught
     - the same nine runs pass at 1.0 ns in sign-off's bench, on the same patched source and locked bench, and in
       the four-state simulator (at the bench's default 1.111 ns in run 17, at 1.0 ns since ``8546f08``); 100%
       lines, 98.6% branches; 30 of 30 and 20 of 20 mutants caught; the grade's 13 planted faults caught
     - the same nine runs pass in sign-off's bench and in both simulators on the same patched source and locked
       bench; 100% lines, 98.6% branches; 30 of 30 and 20 of 20 mutants caught; its 13 planted faults caught
     - the nine runs pass at two lanes in sign-off's bench and in both simulators on its patched source and the locked
       bench with its two-lane patch; 100% lines, 98.6% branches; 30 of 30 and 20 of 20 mutants caught; its 14
       planted faults caught, the dropped ninth address bit among them; 9 of 9 bench faults caught
     - runs 17, 19, 21

Power recovery
--------------

The power recovery's figures come from run 22 at commit ``6e591d7``; release 1.2's listen-mode power comes from
``signoff/misima_sync_eco1_listen.toml`` run with ``--only power`` on the same build. Both of the recovery's
configurations read the same build.

.. list-table::
   :header-rows: 1
   :widths: 18 30 30 22

   * - Target
     - Specification
     - Power recovery, 900 MHz
     - Source
   * - Sign-off
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS`` on the workload (29 passed, 5 not applicable) and in listen mode in the ``--record`` run,
       and with ``--release`` in both; faults 14 of 14 in each
     - run 22
   * - Power at TT
     - at most 25.5 mW on ``workload``, at most 20.5 mW on ``rate80``
     - 24.71 mW on ``workload`` (macros 16.86, clock 1.59, sequential 2.77, combinational 3.49, leakage 0.78);
       15.41 mW on ``rate80``; release 1.2: 33.37 and 28.39 mW
     - run 22
   * - Clock at SS and hold at FF
     - 900 MHz, 30 ps setup and 8 ps hold uncertainty, 5% OCV
     - setup +5.1 ps in ``func``, from ``u_operand_net.g_vector[5].operand[25]`` into the multiplier, +5.5 ns in
       ``shift``; hold +14.7 ps on a scan link in the input queue; the six clock-gate enables +157.2 to +295.5 ps
     - run 22
   * - Outline, pins, abstract
     - release 1.1's
     - 152.28 x 101.52 um; abstract equal to release 1.1's in size, origin, symmetry, 155 pins, their order and 1,094
       port shapes; supply points equal
     - run 22
   * - Throughput
     - at most 20 cycles a vector, at least 180 MS/s
     - 12.1 cycles a vector, 297.6 MS/s, no conflict freeze on the workload
     - run 22
   * - Size and utilization
     - about 50,000 placed cells, at most 15,460 um2; start within 1.5 points of 54%
     - 40,543 cells after synthesis, 48,052 placed (868 spares); 54.3% at the start, 54.7% at sign-off
     - run 22
   * - Clock tree
     - SRAMs balanced with the registers
     - skew 29.4 ps at SS, 20.3 at TT, 17.5 at FF; the six gated SRAM pins -8.9 to +4.0 ps from the registers'
       mean at SS
     - run 22
   * - IR drop at TT
     - at most 3% per rail
     - 1.19% ``VDD``, 1.19% ``VSS`` on the workload
     - run 22
   * - Vt and leakage
     - RVT at least 30%, SLVT at most 35%
     - RVT 91.5%, LVT 8.5%, SLVT 0% of 48,052; cells 14.33 uW before the recovery and 11.19 uW after, at TT
     - run 22
   * - Scan and spares
     - eight chains within one; 1 to 2% spares, each type within 21 um
     - 8 chains of 693 flops, each inverting; 744 spare gates and flops (1.58%) and 124 ties in 62 clusters, reach
       19.47 um
     - run 22
   * - Verification
     - testbench passes; 90% coverage; mutants caught
     - the nine runs pass in sign-off's bench and in both simulators on the patched copy with the locked bench;
       100% lines, 98.5% branches; 30 of 30 and 20 of 20 mutants caught; the gated-clock probe: no idle or missed
       macro edge and no program word taken wrongly in any run; the program-write proof passes
     - run 22

Closed items
============

The RTL is frozen at the commit that declares it ("Declare RTL freeze"). After it, every RTL change needs a reason
from a report, a review or a failing test, and the outline stays at 152.28 x 101.52 um (15,459.5 um2), derived in
the specification's Floorplan and clocking section; the compact outline's 136.08 x 90.72 um (12,345.2 um2) is
derived in its Compact outline section, and the two-lane derivative's 116.64 x 77.76 um (9,069.9 um2) in its
Two-lane derivative section. The derivative's RTL change stands as its own patch (``eco/lanes2/rtl.patch``), so
``rtl/`` is unchanged.

Design and testbench
--------------------

The specification, interface, review table, reference model and kernel programs are closed, as are the RTL of every
unit at four lanes with all six macros and the self-checking testbench with nine runs, which cover every review
finding.
A core monitor bound into the testbench checks the exact ``pinld`` waits of 1, 2 and 50 cycles and the first 30
executed addresses after each restart (review P5 and R3).

Flow, hand-off and checks
-------------------------

- Constraints by mode, the flow from synthesis to GDS with an ECO stage and a leakage recovery stage timed on
  sign-off's extraction (run 12), the hand-off views with their checks, and a whole sign-off run from a clean
  checkout that passes every check with the die-area goal.
- The Vt report gives the cells' leakage before and after the recovery by the average of each cell's Liberty
  states, the method of the Liberty views, with the timer's figure beside it. The four hand-off scripts read
  Liberty through one module (``scripts/liberty.py``).
- A hand-off set that reads nothing outside itself: constraints for each mode and corner with the port budgets as
  plain numbers, equal to the project's within 0.01 ps on every port, Liberty views with the outline's area and the
  block's leakage at their corner, and an abstract that states its symmetry.
- The project's own checks: floorplan and scan targets, clock skew and insertion delay at every corner, the Vt
  mix, leakage, a shift simulation through every chain, a four-state check that no control output is unknown
  after reset, the abstract, timing views and handed-off constraints, the spare cells, the DRC of the windows
  that sign-off never draws, and for a change the masks and the abstract against release 1.1's. Each was seen to
  fail once on a bad input. Thirteen stand as faults that sign-off plants on every whole run of release 1.1, and
  five more on every whole run of the change.
- The 633 markers of OpenROAD's router check on the final DEF were sorted by rule and place (run 10).
- The patched copies' source lists (``build/eco1/src/files.f``, ``build/grade_1ghz/src/files.f`` and
  ``build/compact/src/files.f``) name their files from the project's root, so a copy of the project reads its own
  sources, and the grade's unreset ``rpt_valid`` fault no longer rewrites its copy's list.

Spare cells and engineering change 1
------------------------------------

- Spare cells for metal-only changes: the plan in the specification, a stage that places 60 clusters fixed before
  detailed placement, and a check of the placed and final design against the plan (run 14). The integration notes
  say how a metal-only change reaches them.
- Engineering change 1 (release 1.2): its plan in the specification with the findings of its review, the source,
  testbench and model patches in ``eco/``, the stage that rewires four spares and routes ten nets on release 1.1's
  database (``flow/eco1_trigger.tcl``), its own sign-off configuration with a ``[frozen]`` table and goals of no
  cell added, removed, moved or resized and at most ten rerouted nets, its hand-off set with the abstract held to
  release 1.1's, and the checks that follow it: the spares with the taken ones named, the chains with the held
  flop on chain 1, the floorplan and the masks that the change needs (run 15).

Releases 1.3 to 1.5
-------------------

- Release 1.3, the 1.0 GHz speed grade of release 1.2 (specification, Speed grade 1.0 GHz): its plan and budget
  with the findings of its two reviews, its build from the same source in ``build/grade_1ghz`` with settings of its
  own, a Liberty guard where its timing models read a port better than the routed design, its hand-off set under
  the same view checks with its abstract held to release 1.1's, its own sign-off configuration with 13 planted
  faults, and the Speed grades section of the integration notes. One clean ``make signoff`` rebuilt all three
  configurations and signed off each, and ``--release`` passed on each (run 17).
- Release 1.4, the compact outline (specification, Compact outline): its plan with the findings of its two
  reviews, an outline study of three outlines at release 1.1's global-route reserves with trial detailed routes
  (run 18), stage scripts shared by all four layouts with what differs held as data in each configuration's
  settings, its build in ``build/compact``, its own checks (macro sites, pins beside macros, the pin plan of its
  abstract against release 1.1's, the spare reach at its east and north edges, the DRC windows that sign-off never
  draws on its outline), its hand-off set, its own sign-off configuration with 13 planted faults, and the Compact
  site section of the integration notes.
- Release 1.5, the two-lane derivative (specification, Two-lane derivative): its plan with the findings of its two
  reviews (D1 to D7, L1 to L12), its RTL and bench patches, the model's depth from the lane count and the two-lane
  programs and vectors, the upper half of the scratchpad tested with a planted fault that drops address bit 8, an
  outline study of three outlines with trial detailed routes (run 20), the stage scripts taking macro counts,
  orientations and south pin places as settings, its build in ``build/lanes2``, its own checks, its hand-off set
  with the two-lane kernels, its own sign-off configuration with 14 planted faults, and the Two-lane site section
  of the integration notes. One clean ``make signoff`` rebuilt all five configurations and signed off each, and
  ``--release`` passed on each (run 21).

Release 1.6 and the power recovery
----------------------------------

- The power recovery (specification, Power recovery): its plan with the findings of its review (W1 to W3) and of
  one review of its specification section, interface page and patch (R1 to R8), release 1.2's power measured on
  the workload and in listen mode before the change, the RTL patch (``eco/lowpower/rtl.patch``) that gates each
  SRAM macro's clock by its access and removes the program memory's hold register, the proof that no program
  write comes while FE2 is valid, with a restart or while the core runs, the gated-clock probe beside the locked
  bench with its two faults, power by unit from sign-off's instance table, the clock-tree stage that places each
  gate beside its macro's pin, the enable slack at placement, global route and on the final design, its build in
  ``build/lowpower``, its hand-off set, its two sign-off configurations with 14 planted faults each, and the
  Low-power site section of the integration notes. One clean ``make signoff`` rebuilt all seven configurations and
  signed off each, and ``--release`` passed on each (run 22).

Open items
==========

DRC and routing
---------------

- Sign-off's drc check drew 140 of the die's 176 windows over seeds 1 to 120, and never the 36 over the SRAM
  macros, the keep-out and the south-east corner. The project's window check runs the same platform deck there and
  stands in, without judging the latch-up rule, which a cut window breaks at its edges. ``signoff/pending`` lists
  this with a 'tool:' reason (run 11). The command at version 1.6d was tried again in run 17 on all three
  configurations, and its default seed again ran the deck on 36 windows, none of them among those 36. On the
  compact outline's 14 x 10 grid it drew 127 of 140 windows over seeds 0 to 144 and 131 by seed 180; the 13
  windows not drawn by seed 144, over the SRAM macros and in the keep-out, are the compact outline's list for the
  project's window check. On the two-lane derivative's 12 x 8 grid it drew 36 of 96 windows at its default seed and
  54 with seed 1 as well; the project's window check covers the 60 not drawn at the default seed. On the power recovery,
  which has release 1.1's grid, the default seed ran the deck on 36 windows, none of them among release 1.1's 36,
  and the project's window check runs those 36 on its GDS (run 22).
- The router check's 84 markers between two nets at its window seams stand as drawn. The kit's deck finds no error
  outside its stock rules there, and they were not routed again (run 10).
- ASAP7 has no antenna rules, so the antenna check does not apply.

Lane counts
-----------

At eight lanes ``rtl/`` builds 256 vectors in eight 128 x 64 macros, against the 128 vectors of 4 KB that the
specification gives, and at two lanes ``rtl/`` alone keeps 256 vectors; only the derivative's patch gives two
lanes 512. Eight lanes are neither built nor simulated, and ``rtl/`` has no elaboration stop at other lane
counts, since any edit there could move the four-lane netlists (review D2 and L3).

Spare reach
-----------

- The derivative's spare reach is 20.03 um at most against 21 um, at the south edge west of the program pair, and
  11.15 um in the dense squares against 12 um; on paper the dense square west of the program pair holds its bound
  with 0.03 um to spare (review L10).
- On the compact outline the spare grid's last row lies on the north edge, as the plan's edge rule asks, so a cell
  under scratchpad bank 1 can lie 21.5 um from a spare on paper (review K1); the spare check measures 19.63 um at
  most on the final design. The router's estimate puts areas over its macros at 118 to 119% of what detailed routing
  can fill, as over release 1.1's scratchpad, and detailed routing left no marker there.
- The spare squares that get a middle cluster are chosen by the registers of the operand network and the
  multiplier. The vector ALUs have no registers of their own, and only 63% of the gates near the V1 and V2 operand
  registers lie in those squares, against 73% of all cells (run 14).
- The spare check still measures each type's reach over all spares, the four taken by engineering change 1
  included, so its figures are those of the plan. The square around ``spare_x11y01`` has no free ``NOR2x1`` or
  spare flop left; the nearest are 18.1 um away.

Equivalence and records
-----------------------

- Sign-off's comparison of the final netlist with the RTL leaves 2,438 of 17,404 compare points undecided in release
  1.1, most of them register next states in the multiplier, the operand network and the register files, 2,407 of
  17,407 in release 1.2 and 2,589 of 17,407 in the 1.0 GHz grade (run 17), 2,505 of 17,407 in the compact outline (run
  19), and 569 of 11,105 in the two-lane derivative (run 21), all in its complex multiplier. They rest on 64 random
  runs of 20,000 cycles without a difference. The final netlist is proved equal to the synthesized one in full in all
  five, and continuous integration proves the placed netlist equal to the RTL.
- The compact outline's rows in ``runs/signoff.csv`` were written by a whole ``--record`` run on the working build
  at commit ``d86658b``, because sign-off cannot record and hold a release in one run. Run 19's clean build has the
  same final DEF and GDS, and its ``--release`` run passed the record check against those rows; no ``--record`` run
  was made from the clean build.

Estimates and leakage
---------------------

- Several sign-off figures are estimates, as its notes say: the SRAMs have typical timing views only, their power
  is the specification's figure, and the activity has no glitches. The Vt report misses the leakage of 86 cells
  that the timer gives no power, all of them fed by SRAM read data (see below).
- The timer's leakage figure (9.50 uW of cells at TT after the recovery) lies below the least that any mix of
  the cells' Liberty states allows (9.504 uW), because it multiplies pin probabilities as if they were
  independent, and it gives 86 cells no power. The Vt report now leads with the states' average and keeps the
  timer's figure beside it with that caveat.

Timing and constraints
----------------------

- Neither mode times ``scan_en`` itself, since each holds it constant, so the chip must change it only while the
  clock is stopped or at the shift rate.
- The project's own constraints take the port budgets from ``at_mean_arrival``, a procedure that the sign-off
  command installs (``/opt/signoff/sdc.tcl``), and sign-off times with them. The handed-off constraints are
  written from them for each corner and do not need that file. That procedure counts the spare flops among the
  registers, and in run 14 it took the shift mode's budgets at TT from the clock pin of a spare flop. The handed-off
  numbers do not depend on it, but a metal-only change to that flop can move the reference of the project's
  constraints.
- The Liberty view check allows a timing model to read a port's slack up to 20 ps worse than the routed design,
  because the router's timer, which writes the models, takes an ``OAI322xp33`` arc on the ``rpt_ready`` path 15.7
  ps slower at SS than the sign-off timer does (run 14).

Engineering change 1
--------------------

- The masks of engineering change 1 include M5, M6, V4 and V5, because the wires taken off two shortened nets
  reached them and the router laid the branches of the two nets that kept their wires up to M6. The eight nets
  routed anew lie on M2 to M4. Trimming the stale branches in place, and a layer range for the branches alone,
  were not tried.
- The ECO stage prints the router's own timing after its own extraction, which gives a hold slack of -26.7 ps at
  an SRAM write-data pin at FF, on release 1.1's database as well. Sign-off's timing on its own extraction gives
  +11.3 ps there and everywhere else, and the stage's figure is not a check.
- A few cases of the two-cycle trigger are checked only where the core monitor is bound, outside sign-off, and
  three of the reset checks give the same output in release 1.1 (verification, Engineering change 1).

Power recovery
--------------

- The listen-mode goal of 20.5 mW would also pass a recovery whose program memory stayed ungated (about 19 mW by
  the budget), so the goal alone does not show both program macros gated; the gated-clock probe, which counts
  every macro edge against the accesses in each run, does (review R1).
- No run of the locked bench decodes a program header while a restart is pending, so the gated program memory's
  behaviour in that case is shown by the proof from reset and the reference model, not by a bench run.
- The clock tree still runs 60 ungated buffers above the clock gates, which take about 0.63 mW of the 0.85 mW of
  the tree in listen mode. Moving the register clock gates up the tree, so that whole branches stop, is left open
  (specification, Power by cause).
- The skew check's planted fault for the recovery uses a delay cell in place of the other layouts' buffer, which
  behind a clock gate moved the pin only 33.4 ps, within the 40 ps limit (run 22).

Verification
------------

The core monitor's checks run only in ``make sim`` and ``make sim-fourstate``, since sign-off's runs see the
ports alone. ``make sim`` takes about 15 minutes and is not part of continuous integration.
