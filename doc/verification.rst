========================
Misima-SYNC verification
========================

The design is verified at three levels. The reference model (``model/misima.py``) runs every case at
instruction level and writes the expected reports into ``tests/vectors``. The self-checking testbench
(``tb/misima_sync_tb.sv``) drives the ports of ``misima_sync`` and compares every report word and trigger with
those files. The sign-off command then runs the same testbench on the RTL, the synthesized netlist and the final
netlist, and measures coverage and mutants. This page lists the runs and the project's own checks.

Testbench runs
==============

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
   * - ``workload``
     - the detector kernel at full input rate; prints ``cycles_per_vector``, ``lanes`` and the bank-conflict
       freeze count read back by a second program; gives the activity for power
   * - ``rate80``
     - the detector fed in 64-word bursts at about 80 MS/s, every report checked, no sample dropped
   * - ``random``
     - three programs of random bundles over all five slots, every register dumped and checked
   * - ``directed``
     - every operation with edge values, collisions, broadcast conflicts, bank conflicts (``conflicts``),
       forwarding of every source to every reader (``forward_1`` to ``forward_3``), ``vlsl`` on every lane, and
       the metric plateau of an ideal short preamble
   * - ``stall``
     - ``pinld`` waiting behind loads and multiplies for 0 to about 51 cycles, then waits of exactly 1, 2 and 50
       cycles behind a load and of exactly 1, 2, 5 and 50 cycles behind multiplies alone, timed from the core
       monitor
   * - ``restart``
     - program switches with the stop swept over 20 cycles of two loops, so that the stop falls after every one of
       the 20 bundles of the old loop, and flushes of a bundle frozen in EX; after every restart the first 30
       executed bundles and their register writes are checked against the model's trace
   * - ``report``
     - ``rpt_ready`` high, toggling, random and pulsed; ``rpt_ready`` low for 10,000 cycles with a program packet
       behind the samples
   * - ``reset``
     - resets of 1 and 5 cycles in mid-traffic with a report waiting, and a reset inside a sample packet
   * - ``stream``
     - back-pressure on both streams, parameter writes against ``par``, unknown and cut packets

Every run also checks the port rules of the interface on every cycle. ``make sim`` runs them in the two-state
simulator and ``make sim-fourstate`` in the four-state one.

Core monitor
============

Two things that the review asks for cannot be seen at the ports: how long a ``pinld`` waits for samples, and
which bundles run after a restart. The core monitor (``tb/core_monitor.sv``) is bound into ``misima_sync`` and
reads them from the pipeline. ``make sim`` and ``make sim-fourstate`` build the testbench with the monitor and
with ``CORE_MONITOR`` defined, and a run then fails if the monitor is missing. The sign-off command builds the
testbench from ``design.json`` without the monitor, because its runs, those on the netlists included, may see
the ports alone. Those runs print that the waits and traces were not checked and run every other check.

.. list-table::
   :header-rows: 1

   * - Record
     - Taken when
     - Contents
   * - executed bundle
     - a bundle leaves EX (valid and not frozen)
     - its address, followed by the register writes of the same edge
   * - scalar write
     - a scalar write port is enabled
     - register and value; where both slots write one register only the S2 write is kept
   * - vector write
     - a vector register file's write port is enabled
     - register (``4n + m``) and the 128-bit value
   * - stop
     - a program header flushes the core
     - the address of the last bundle that left EX, and the bundles run since the restart before
   * - ``pinld`` wait
     - a ``pinld`` leaves EX
     - cycles it spent in EX with fewer than ``LANES`` samples queued, samples queued when the wait began, and
       whether a load and a multiply were in flight throughout the wait

The trace restarts at every restart and keeps 64 bundles. The ``restart`` run compares it with
``NAME.trace.hex``, which the model writes for ``restart_new`` and ``flush_dump``. The first 30 bundles and
their writes must match record for record, and the record after them must be the 31st bundle. In the sweep over
the loop of ``restart_old``, each of the 20 stops must come after a different bundle, in one run of consecutive
addresses as long as the loop that the model gives. The core must not restart after a program packet without the
restart bit.

In the ``stall`` run the testbench releases each vector a fixed delay after the previous ``pinld`` left EX, and
every ``pinld`` from the second must then wait exactly the cycles asked for. The delay is computed, not measured.
A vector released d cycles after that edge lets the next ``pinld`` leave EX d + 4 edges after it at four lanes,
because the testbench sees the monitor's count one edge late, the two words are taken d and d + 1 edges after
that, the second enters the sample queue at the next edge, and the freeze, computed from registered state, ends
at the edge after. The model gives the cycles from one ``pinld`` to the next when none waits (13 for ``stall``,
whose loop of 12 bundles has one bank-conflict freeze, and 40 for ``stall_multiply``), so the delay is the wait
plus those cycles, less 4. Because the sample queue takes one word an edge, a wait of 1 cycle begins with one word
(two samples) queued and a longer wait begins with the queue empty. The monitor counts every wait of exactly 1, 2
and 50 cycles behind a load, and every such wait behind multiplies alone, prints the first eight of each, and
marks each with a cover point. The ``stall`` run fails if any of these six counts is 0. The reports of every case
are checked against the model as in the other runs.

The monitor's checks have these limits:

- The sign-off runs, those on the netlists included, check neither the waits nor the traces.
- The monitor rebuilds the address of the bundle in EX from the fetch address with its own copy of the pipeline's
  enables, so a fault in those enables that it copies is not seen.
- The delay of 4 edges rests on a word entering the sample queue one edge after it is taken. The specification
  implies that latency but does not state it.
- The 20 stops in the detector loop are printed and not checked, and the restart-bit check shows that the core did
  not restart, not that it stopped.
- The cover points are not collected, because the testbench is not built for coverage. The six counts are the
  check, and the 2-cycle counts are also reached once each by the full-rate runs.

Engineering change 1
====================

Release 1.2's source, testbench and model are release 1.1's with the patches in ``eco/`` applied to a copy under
``build/eco1/src`` (``make eco1-source``). ``make eco1-sim`` and ``make eco1-fourstate`` run the nine runs on that
copy in the two simulators, and its sign-off configuration runs them on the patched RTL and on the changed
netlist. The vectors are release 1.1's, because the generator now refuses ``trig`` bundles fewer than three
bundles apart, whose pulses would join, and no case has them.

Every run checks the two-cycle trigger rule (specification, Report stream). At the ports, every pulse of a case
must last exactly two cycles, and the pulses must be as many as the model's triggers. With the core monitor, which
also reports each edge where a ``trig`` bundle leaves EX, every cycle of ``rpt_trigger`` is checked against the
rule, resets included. Each case of the specification's table has a check of its own that asserts the exact cycles
over a window:

.. list-table::
   :header-rows: 1

   * - Run
     - Cases
   * - ``directed``
     - ``trig`` bundles one and two cycles apart (three and four cycles high); a ``trig`` in the bundle of a
       ``pinld`` frozen for about 48 cycles (nothing while frozen, then two cycles)
   * - ``report``
     - ``trig`` while ``rpt_ready`` is low, with the report path empty and full, and behind a report that waited
       on the full path
   * - ``reset``
     - a reset that starts in the first or the second cycle of a pulse, and of a joined pulse; a ``trig`` in the
       first bundle after each reset
   * - ``restart``
     - program packets that stop the core in the first or the second cycle of a pulse, and one that flushes a
       ``trig`` from EX, over ten offsets of a five-bundle loop

The patched testbench fails eight of the nine runs on release 1.1's RTL, whose pulse lasts one cycle, and each
failure names its case (``stall`` has no ``trig``). It also failed on a copy of the patched RTL whose held register
was left out of the reset. These checks have limits:

- Without the monitor, as in the sign-off runs, the checks anchor on the first pulse of a window and the program's
  known timing, so they see lengths and spacing but not the edge at which a bundle leaves EX.
- A reset in the first cycle of a pulse, single or joined, and in the second cycle of a joined one gives the same
  output in release 1.1, so those three checks cannot fail there.
- A ``trig`` while the report path is full and ``rpt_ready`` is high is not run.

Planted bench faults
--------------------

``make eco1-bench-faults`` plants the nine faults of ``make bench-faults`` in the patched testbench and vectors
and runs them on the patched RTL. Because the fault script runs from the folder two levels above its own, the
target copies ``build/eco1/src`` together with the ``Makefile`` and ``tools/`` into ``build/eco1/bench_root`` and
runs that copy's script, which writes its copies and logs to ``build/eco1/bench_faults``. Every ``sed`` expression
of the script still matches the patched testbench, and the run takes about 30 minutes, as in release 1.1.

The figures come from the patched bench at the current commit. The sound bench passed ``stall`` and ``restart``,
and 9 of the 9 faults were caught, so none is missed:

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - Line that failed the run
   * - ``trace_value``
     - ``restart``
     - 1 trace records differ from restart_new.trace.hex
   * - ``trace_short``
     - ``restart``
     - r1 = 01fd after the last traced bundle, where the model writes nothing more
   * - ``info_extra``
     - ``restart``
     - 89 records read, 90 expected
   * - ``trace_missing``
     - ``restart``
     - 0 records read, 89 expected
   * - ``loop_21``
     - ``restart``
     - stops after 20 of the 21 loop bundles
   * - ``restart_bit``
     - ``restart``
     - the core restarted after a program write without restart
   * - ``late_release``
     - ``stall``
     - pinld 1 at 26 waited 2 cycles from 0 samples queued
   * - ``waits_345``
     - ``stall``
     - the cover of an exact 1-cycle pinld wait with a load in flight was never hit
   * - ``no_monitor``
     - ``stall``
     - the bench was built with CORE_MONITOR, but no core monitor is bound into misima_sync

The script plants no fault in the trigger checks. Those were seen to fail on release 1.1's RTL and on the copy
whose held register was left out of the reset, as described above.

The 1.0 GHz grade
=================

The grade (specification, Speed grade 1.0 GHz) has release 1.2's function, so its source, testbench, model and
vectors are release 1.2's: the patches of ``eco/`` applied to a copy under ``build/grade_1ghz/src`` (``make
grade-source``), with the period and target of its design file set to 1.0 ns. The testbench is locked for the
grade, so nothing in it changed. Its sign-off configuration runs the nine runs at 1.0 ns on the patched RTL and on
the grade's synthesized and final netlists, with the same coverage and mutant checks. In run 17 every run passed,
with 100% of lines and 98.6% of branches covered and 30 of 30 and 20 of 20 mutants caught, and the workload took
12.1 cycles a vector (330.6 MS/s at 1.0 GHz). ``make grade-sim`` and ``make grade-fourstate`` run the nine runs with
the core monitor in the two simulators at 1.0 ns; the four-state runs passed at that period, with the workload's
steady state starting at 933.0 ns as in sign-off's bench. In run 17's build they ran at the bench's default 1.111
ns, which the target passed on until commit ``8546f08``.

The project's own checks run on the grade's files as on release 1.1's (floorplan and scan, clock skew at every
corner, Vt mix, leakage, shift simulation through every chain, the four-state reset check, spares, DRC windows and
the view checks), and the grade adds the checks below. Each runs its bad input on every build of the grade and
fails the build unless the check fails with the expected line.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input that made it fail
   * - Starting utilization of the grade within its band (``scripts/check_floorplan.tcl``)
     - the grade's placed design read with release 1.1's settings (``make -C flow -f grade_1ghz.mk
       check-settings-fault``)
   * - Period of each handed-off constraints file against its grade's limits, read in a session with no
       environment (``scripts/check_sdc_period.py``)
     - the grade's ``func_ss.sdc`` held to the 900 MHz limits (1,000 against 1,111 ps)
   * - Abstract against a reference abstract: size, pins, their order and shapes (``scripts/check_abstract.py``)
     - a copy of the grade's LEF with ``in_data[0]`` moved; a copy with ``in_data[0]`` moved behind ``in_data[10]``

The Liberty guard (``scripts/liberty_guard.py``) is no check: it pads a constraint of the grade's timing models
where the model reads a port better than the routed design, so that the timing view check, which failed on the
unpadded models at ``rpt_ready``, passes. Thirteen bad inputs also stand as ``[[fault]]`` entries in the grade's
sign-off configuration and are planted again on every whole run: eleven of release 1.1's on the grade's files,
``rpt_valid`` left unreset in the grade's copy of the source among them, and two of the grade's own, a handed-off
period kept at 1,111 ps and a moved pin against release 1.1's abstract. All 13 were caught in run 17.

The compact outline
===================

The compact outline (specification, Compact outline) has release 1.2's function, so its source, testbench, model
and vectors are release 1.2's, patched into a copy under ``build/compact/src`` (``make compact-source``) at the
900 MHz period. The testbench is locked for this job, so nothing in it changed. Its sign-off configuration runs the
nine runs on the patched RTL and on the compact outline's synthesized and final netlists, with the same coverage and
mutant checks; ``make compact-sim`` and ``make compact-fourstate`` run them in the two simulators.

The project's own checks run on its files as on release 1.1's (floorplan and scan, clock skew at every corner, Vt
mix, leakage, shift simulation through every chain, the four-state reset check, spares with their reach at the east
and north edges, DRC windows on the windows that the drc check never draws on this outline, and the view checks),
and it adds the checks below. Each runs its bad input on every build and fails the build unless the check fails with
the expected line.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input that made it fail
   * - Every macro on the site that its settings plan, and no west or east pin beside a macro on its edge
       (``scripts/check_floorplan.tcl``)
     - the compact outline's placed design read with release 1.1's settings (five macros off their sites), and a
       copy with ``in_valid`` moved to y = 20 um beside the program memory (``make -C flow -f compact.mk
       check-sites-fault``)
   * - Pin plan of the abstract against release 1.1's: names, sides, layers and the order along each edge, the
       places left free (``scripts/check_pin_plan.py``)
     - a copy of the compact outline's LEF with ``in_data[0]`` and ``in_data[1]`` swapped, and one with ``in_valid``
       moved to the east edge (``check_pin_plan_fault``)
   * - Period of each handed-off constraints file (``scripts/check_sdc_period.py``)
     - the compact outline's ``func_ss.sdc`` held to the 1.0 GHz grade's limits (1,111 against 1,000 ps)

Thirteen bad inputs stand as ``[[fault]]`` entries of its sign-off configuration and are planted again on every
whole run: twelve of release 1.1's and the grade's on the compact outline's files (the grade's kept period here a
handed-off period changed to 1,000 ps), and the swapped west pins against release 1.1's abstract. All 13 were caught
in run 19, and the nine runs passed there on the RTL and both netlists, with 100% of lines and 98.6% of branches
covered and 30 of 30 and 20 of 20 mutants caught. The keep-out fault takes a buffer that repair placed, since every buffer of the compact
outline's placed design is one.

The two-lane derivative
=======================

The derivative (specification, Two-lane derivative) has release 1.2's function at two lanes. Its source, testbench,
model and cases are release 1.2's with the derivative's own RTL and bench patches, copied into ``build/lanes2/src``
(``make lanes2-source``), where the model writes its two-lane vectors. The testbench is locked for this job: the
derivative's bench patch sets ``LANES`` to 2 and changes two constants that follow from the sample queue's size,
which give the locked values at four lanes (the paced stall measurement starts after the queue and the input
register are full, and the reset inside a sample packet comes after the same decoy words). With the reset constant
left at four lanes' 44 words, the ``reset`` run failed at two lanes: a detection caused by the decoy words left
before the reset. Its sign-off configuration runs the nine runs on the patched RTL and on its synthesized and final
netlists, with the coverage and mutant checks; ``make lanes2-sim`` and ``make lanes2-fourstate`` run them in the two
simulators, and ``make lanes2-bench-faults`` plants the bench faults in its bench (9 caught, 0 missed).

The two-lane conflicts case stores distinct vectors in both banks above address 255 and reads them back, so a
scratchpad that loses the ninth address bit changes five of its reports. The fault ``scratchpad_address_bit8`` of
the derivative's sign-off configuration plants that loss in the copy's RTL and runs the bench (``make
lanes2-recheck-bench``); the ``directed`` run fails at report 12 of the conflicts case. The model's self-test runs
the scratchpad's depth and wrap at two and four lanes; with the model's address masked back to eight bits it fails
at "vectors 0 and 256 at 2 lanes".

The project's own checks run on its files as on the compact outline's, and it adds the checks below.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input that made it fail
   * - Floorplan check with two whole-bank macros: orientations, the channel, the program pair east of the
       scratchpad, ``clk`` at its planned place (``scripts/check_floorplan.tcl``)
     - the derivative's placed design with bank 0 turned from R180 to R0 (``check-fault``), the design read with
       release 1.1's settings (six macros planned, four found), and a copy with ``in_valid`` moved to y = 50 um
       beside the scratchpad (``make -C flow -f lanes2.mk check-sites-fault``)
   * - DRC windows on the 60 windows of its 12 x 8 grid that the drc check does not draw at its default seed
       (``scripts/drc_windows.py``)
     - its GDS with two M3 squares 8 nm apart in the keep-out (fault ``drc_window_spacing``)

Fourteen bad inputs stand as ``[[fault]]`` entries of its sign-off configuration: the compact outline's thirteen on
the derivative's files, and the dropped address bit. The DRC window check first failed on the derivative's windows
over cells, because the deck names one rule (``LIG.LISD.S.7``) with its name twice and its description; the check
now reads that name, and counts ``GATE.S.1`` as stock, as the drc check did on this GDS. All 14 were caught in run
21, and the nine runs passed there at two lanes on the RTL and both netlists, with 100% of lines and 98.6% of
branches covered and 30 of 30 and 20 of 20 mutants caught. One mutant, bit 11 of the program memory's held word
stuck at 1, first survived; the conflicts case's last section, three V1 results fetched during a bank-conflict
freeze, catches it.

The power recovery
==================

The recovery (specification, Power recovery) has release 1.2's function with each SRAM clock gated by its access
and without the program memory's hold register. Its source, testbench, model, vectors and cases are release 1.2's
with the recovery's RTL patch, copied into ``build/lowpower/src`` (``make lowpower-source``). The testbench is locked
for this job and runs unchanged. Both sign-off configurations of the recovery run the nine runs on the patched RTL
and on its synthesized and final netlists, and ``make lowpower-sim`` and ``make lowpower-fourstate`` run them in the
two simulators. In run 22 the nine runs passed in both simulators and in sign-off's bench, with 100% of lines
and 98.5% of branches covered (the two branches left are those of release 1.2) and 30 of 30 and 20 of 20 mutants
caught, none surviving.

The bench cannot see a gate that opens too often, because a macro clocked while idle gives the same words, so a
mutant that holds a gate's enable high would survive it. A probe, compiled beside the bench in the four-state
simulator without changing it, closes that gap (``make lowpower-reach``). In each of the nine runs it counts every
macro's clock edges against the cycles that access the macro, checks that no program write comes while FE2 is
valid or beside a fetch read, and compares every word that FE2 takes with a shadow copy of the program at the
address last read. It also shows that the bench reaches the two accesses that the gates must pass while the core
is frozen.

.. list-table::
   :header-rows: 1

   * - Count
     - Runs
     - Result
   * - Macro clock edges beyond the accesses, and accesses without an edge
     - all nine
     - 0 and 0 in each
   * - Program writes while FE2 is valid, and beside a fetch read
     - all nine
     - 0 and 0 in each
   * - Words taken by FE2 that differ from the shadow copy
     - all nine
     - 0 of 111,646 taken
   * - A bank clocked in the frozen cycle of a bank conflict
     - ``directed``, ``random``, ``stall``
     - 3, 4 and 96
   * - Program writes into a stopped core
     - every run
     - 5,284 in ``restart``
   * - Program headers decoded while a restart is pending
     - all nine
     - 0, so that case rests on the proof below

The argument that lets the program memory go without its hold register is proven for every input sequence from
reset by ``make lowpower-proof``, on the patched stream parser and fetch unit (specification, Program memory
without a hold register).

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input that made it fail
   * - Reach counts of the probe (``scripts/gated_access_probe.sv``, ``make lowpower-reach``)
     - the bank-conflict count asked of ``restart``, which makes none (``make lowpower-reach-fault``)
   * - Idle macro clock edges (the same probe)
     - a copy with the scratchpad gates' enable tied high, which the bench passes: 42,872 idle edges on the
       workload (``make lowpower-gate-fault``; also the sign-off fault ``scratchpad_gate_held_open``)
   * - FE2's word against the shadow copy (the same probe)
     - a copy whose program memory gate passes no write: 2 words differ in ``restart`` (``make lowpower-gate-fault``)
   * - Proof of the program writes (``scripts/formal``, ``make lowpower-proof``)
     - a fetch unit whose valid bit a flush does not clear: the assertion fails at step 10 (``make
       lowpower-proof-fault``)
   * - Enable slack report (``scripts/gate_paths.tcl``)
     - release 1.1's placed design, whose SRAM clocks have no gate (``gate_paths_fault`` of ``flow/lowpower.mk``)

The project's other checks run on the recovery's files as on the 1.0 GHz grade's, with its own thirteen planted
faults and the probe's fault in each of its sign-off configurations. The clock check lists the six gated SRAM clock
pins against the registers' mean at every corner. Its planted fault puts the kit's smallest delay cell between one
gate and its macro pin, which moves the pin 201.7 ps from the mean at SS. The buffer that the other layouts' fault
puts there moved it only 33.4 ps, within the 40 ps limit, because the gate then drives the buffer alone and gets
faster, so the check passed it, as it should, and sign-off's first run of the recovery failed the fault.

The project's own checks
========================

Each check below was run once on a bad input and seen to fail, as the table says. Only the bad inputs of the
floorplan check and the spare check are part of continuous integration (``make -C flow check-fault
check-chain-fault check-spares-fault``). ``make bench-faults`` plants the faults of
the restart trace, stop positions, restart bit, exact waits, wait covers and core monitor again, each in its own
copy of the vectors or of the testbench under ``build/bench_faults``, and fails unless every run fails with its
expected line. It builds the testbench five times, four of them side by side, and takes about 30 minutes. The
others were run once by hand.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input that made it fail
   * - Floorplan and scan check (``scripts/check_floorplan.tcl``)
     - a copy of the placed DEF with a scratchpad macro turned from MY to R0
   * - Spare cells (``scripts/check_spares.py``)
     - a copy of the placed DEF, and one of the final DEF, without the ``XOR2x1`` of cluster ``spare_x06y04``
   * - Flow stops (``flow/load.tcl``)
     - a misspelled port in a copy of the SDC; open scan inputs before stitching (unconstrained endpoints)
   * - Model self-test (``model/test_model.py``)
     - a wrong expectation for the round-half-up tie; a model whose stop keeps results in flight
   * - Vector generator checks (``model/gen_vectors.py``)
     - a program reading inside a multiply's latency (undefined state); a broadcast conflict (status flags); a
       changed threshold scale (metric); a loop-length limit of 11 bundles; a restart sweep that lets the old
       program run on through the program header (stop position)
   * - Testbench
     - one bit flipped in the expected reports; a missing and a short vector file; stub designs whose
       ``in_ready`` was not reset, rose a cycle early or stayed unknown, and whose ``rpt_data`` changed while
       waiting
   * - Restart trace (``restart`` run)
     - one scalar value changed in a copy of ``restart_new.trace.hex``; a copy without its last bundle and the
       write before it, with the info file lowered to match; an info file that gives one record more than the
       trace file; no trace file
   * - Stop positions (``restart`` run)
     - a copy of ``restart_old.info.hex`` that gives a loop of 21 bundles
   * - No restart without the restart bit (``restart`` run)
     - a testbench copy that leaves the restart bit of that program packet set
   * - Exact ``pinld`` waits (``stall`` run)
     - a testbench copy that releases every paced vector one cycle late
   * - Cover of the 1, 2 and 50 cycle waits (``stall`` run)
     - a testbench copy whose paced cases aim at waits of 3, 4 and 5 cycles alone (the 1 and 50 cycle covers
       fail, and the 2-cycle ones are still hit once each by the full-rate runs)
   * - Core monitor present
     - a build with ``CORE_MONITOR`` defined and without ``tb/core_monitor.sv``
   * - Clock skew and insertion delay (``scripts/clock_skew.tcl``)
     - a skew limit of 10 ps
   * - Vt mix (``scripts/vt_mix.py``)
     - an all-LVT copy of the netlist
   * - Leakage (``scripts/leakage.tcl``)
     - typical libraries without LVT
   * - Scan shift (``scripts/scan_chains.py``, ``scripts/scan_shift_tb.sv``)
     - one chain's polarity flipped; a copy of the final netlist with the spare flop ``spare_x02y00_sdfh_0`` put into
       a chain
   * - Four-state reset (``scripts/reset_xcheck_tb.sv``)
     - the output buffer of ``in_ready`` cut off
   * - GDS stream (``scripts/stream_gds.py``)
     - the LVT cells' GDS left out
   * - Feed points (``scripts/power_sources.tcl``)
     - a DEF without the power grid
   * - Leakage recovery (``flow/vt_recovery.tcl``)
     - a copy that looked the held registers up by their escaped names (960 cells not found)
   * - Abstract (``scripts/check_lef.py``)
     - a copy of the LEF with the pin ``in_data[0]`` moved 0.48 um north; a copy without its ``SYMMETRY``; a copy
       that also allows R90
   * - Timing views (``scripts/check_liberty.py``)
     - a copy of the SS view with a setup value of ``rpt_ready`` changed; a copy of the SS view without
       ``cell_leakage_power``; a copy of the TT view with the cells' area of the timing model
   * - Handed-off constraints (``scripts/check_sdc_views.py``)
     - a copy of ``func_ss.sdc`` with the ``-max`` delay of ``rpt_ready`` raised by 30 ps
   * - DRC of the windows that sign-off never draws (``scripts/drc_windows.py``)
     - two M3 squares of 100 nm drawn 8 nm apart in the keep-out
   * - Spare cells taken by a change (``scripts/check_spares.py --taken``)
     - a copy of the changed DEF with an input of the untaken ``spare_x06y04_nand2_0`` moved onto the scan enable;
       a taken list that names a cell of the logic
   * - Taken spare flops on the chains (``scripts/scan_chains.py --taken``)
     - the changed netlist with the held flop's scan output left off the chain; release 1.1's netlist with the
       taken list
   * - Spare flops on chains in the floorplan check (``scripts/check_floorplan.tcl``)
     - a copy of the placed DEF, and one of the changed DEF, with the untaken ``spare_x06y04_sdfh_0`` stitched into
       a chain (``make -C flow check-chain-fault`` in continuous integration)
   * - Masks of a change (``scripts/compare_gds_layers.py``)
     - a copy of the changed GDS with a poly box added over a taken spare; one with a cell moved by one site
   * - Abstract of the change equal to release 1.1's (``flow/eco1.mk``)
     - a copy of the change's LEF with the pin ``in_data[0]`` moved
   * - Trigger spacing of the vector generator (``model/gen_vectors.py``, patched)
     - a case with two ``trig`` bundles in a row

``make -C flow -f views.mk check_views_fault`` plants the moved pin, the missing symmetry, the changed setup value,
the missing leakage and the changed budget again, each in a copy under ``build/flow/views/fault``, and fails unless
every check fails with its expected line.

Thirteen bad inputs also stand as ``[[fault]]`` entries in the sign-off configuration, and its ``faults`` check plants
each again in a copy of the project on every whole run. They are a placed cell in the keep-out (floorplan check),
a scan enable tied low in the netlist (scan shift), ``rpt_valid`` left unreset (four-state reset check), a late
SRAM clock (skew), an SLVT netlist (Vt mix), typical libraries without LVT (leakage), the moved LEF pin, the
changed setup value, the M3 spacing error, an abstract that allows R90, a timing view with the cells' area, the
changed port budget and a spare taken out of the final DEF (spare check). Engineering change 1's sign-off
configuration plants five of its own: an untaken spare rewired, the held flop off its chain, an untaken spare flop
on a chain, a base layer changed in the GDS and a changed abstract.
