=========================
Misima-SYNC design review
=========================

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and a second
review of the plan followed. Each finding below gives the failing case, its severity, the change made (or the
reason for none) and the testbench run or flow step that covers it. Runs are named as the testbench selects them
(``+test=NAME``). A finding whose cover has not passed yet is listed under open items in Releases and open
items and in ``signoff/pending``.

Findings of the first review
============================

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - A frozen stage's SRAM output is replaced (next bundle, or X on an idle cycle) before the stage reads it, for
       example a load two bundles ahead of a ``pinld`` that waits for samples.
     - serious
     - A frozen stage gives its macro no new access, and each wrapper holds the word read in a hold register
       that the stage reads until it moves on (specification, The freeze).
     - ``rate80`` (80 MS/s against the model), ``stall`` (``pinld`` waiting 1, 2 and 50 cycles behind a load),
       macro models that drive X on idle and write cycles, run four-state in the simulator
   * - R2
     - Slot S1's vector reads and the store data bypass forwarding, so ``pinld`` then ``vstore`` stores the
       previous vector and the correlation lag becomes 20 samples.
     - serious
     - Every vector operand, S1's and the store data included, is loaded through the forwarding multiplexers.
     - ``directed`` (``pinld`` then ``vstore``, ``vsub`` then ``rmax`` in consecutive bundles), ``workload``
       and the metric plateau of the ideal short preamble against the model
   * - R3
     - A restart after a program write runs the old program's branch and multiply in flight.
     - serious
     - A stop clears every valid bit and the pending branch, drops results in flight, and a restart fetches from
       address 0.
     - ``restart`` (stop swept over 20 consecutive cycles of a 20-bundle loop, so that it falls after every one of
       the loop's bundles, and over 20 cycles of the detector loop; flushes of a bundle frozen in EX with
       multiplies and loads in flight). After each of the 49 restarts the core monitor checks the first 30
       executed addresses and their register writes against the model's trace, and the new program's 12 reports
       are checked (verification, Core monitor). The sign-off runs see the ports alone and check the reports only.
   * - R4
     - A registered ``rpt_ready`` sends every word twice or loses one.
     - serious
     - ``rpt_ready`` drives the report register's load enable and the queue pop directly.
     - ``report`` (``rpt_ready`` high, toggling and random, every word once)
   * - R5
     - Two report bundles in a row overfill a queue with one free entry, and a full sample queue blocks a
       program packet forever while the core waits on the report path.
     - serious
     - The report freeze counts every word held; samples are dropped and counted after the queue has been full
       for 64 cycles without a ``pinld``.
     - ``report`` (``rpt_ready`` low for 10,000 cycles with samples at 80 MS/s and a program packet behind them,
       back-to-back reports with one free entry)
   * - R6
     - The ports stay live for a cycle after reset is sampled, so words are lost and a report word is half sent.
     - serious
     - The registers of ``in_ready``, ``rpt_valid`` and ``rpt_trigger`` take ``rst_n`` directly.
     - ``reset`` (reset of 1 and 5 cycles in mid-traffic with a report pending, words taken against words
       processed, a transfer in the first cycle ``in_ready`` rises)
   * - R7
     - The bank-conflict compare after the forwarded modulo add and the freeze fan-out exceed the period.
     - serious
     - Load and store addresses are registered at the end of DE, and every freeze cause is registered state.
     - ``directed`` (same-bank load and store with the address from the previous bundle), timing of the
       clock-gate enables after placement (run record of the first placement)
   * - R8
     - Six macros do not fit the north row, and narrow channels leave rows without taps.
     - serious
     - Only the scratchpad sits on the north edge, as two facing pairs with 18 um channels; the program memory
       pair sits in the south-west corner; short rows are blocked.
     - ``signoff run --early`` on the placed design (taps) and the project's floorplan check
   * - R9
     - The locked cell limit of 100,000 is twice the requirement's size.
     - serious
     - No change. The limit is a ceiling, and the requirement of about 50,000 placed cells is held by the
       project's own count in Releases and open items, Figures by configuration.
     - the synthesis record with the cell counts at 4 and 8 lanes
   * - R10
     - The lane rule can choose 2 lanes (90 MS/s) or 8 (no memory plan).
     - minor
     - ``LANES`` stays 4 unless 8 comes nearer 50,000 placed cells; a count above the estimate corrects the
       planned size.
     - the synthesis record at 4 and 8 lanes, and the throughput goal
   * - R11
     - The delay-line taps are an even number of vectors apart, so a store and a load in one bundle always
       conflict and cost a cycle a vector.
     - minor
     - The kernels put them in different bundles.
     - ``workload`` (bank-conflict freezes counted by ``stat #4``, must be 0, with at most 20 cycles a vector)
   * - R12
     - The one-cycle loop budget omitted the result select and was about 400 ps optimistic.
     - minor
     - The budget was rebuilt, and the loop keeps LVT cells through the Vt recovery.
     - timing of the loop after synthesis and after placement (run records)

Findings of the second review
=============================

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - A reset of this block alone in the middle of a sample packet leaves the parser reading I/Q data as
       headers, and nothing marks the next true header.
     - serious
     - The input port ``in_first`` marks every header word. The parser takes a word with ``in_first`` high as a
       header and discards payload that no packet expects, so it resumes at the next header.
     - ``reset`` (reset in the middle of a 64-word sample packet whose source goes on)
   * - S2
     - A full sample queue never lowers ``in_ready``, so an ordinary 64-word burst at 80 MS/s on average loses
       most of its samples.
     - serious
     - ``in_ready`` falls while the core runs and the queue is full; samples are dropped only while the core is
       stopped or after 64 cycles without a ``pinld``.
     - ``rate80`` (64-word bursts, every report against the model)
   * - S3
     - In a bank conflict the store's access replaces the load's word on the macro output before EX2 reads it.
     - serious
     - The conflict load accesses the macro in the frozen cycle, and its word is captured into the bank's hold
       register at the end of the store cycle, from which EX2 reads it.
     - ``directed``, case ``conflicts`` (a load, then a same-bank load and store in one bundle: both loads read
       the old words and a later load sees the store), macro models with X after a write
   * - S4
     - Returning load data and the next bundle's ``pinld`` or ``spread`` meet at one write port with no defined
       order.
     - serious
     - Returning load data is a requester of its own, after V3 and before the current bundle's slots, and the
       collision sets status bit 0.
     - ``directed``, case ``conflicts`` (a load, then ``pinld`` into the same file one bundle later: the load
       wins, status bit 0 is set, and the next ``pinld`` gets the following samples), ``random``
   * - S5
     - The sample queue's contents after a stop and restart are undefined, which shifts every later vector.
     - serious
     - A stop empties the sample queue, and the report path keeps its completed words.
     - ``restart`` (sample index in the reports of the new program)

Findings of the project's own
=============================

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - P1
     - The scratchpad, flush with the north edge at y = 80.19 um, had its M4 pins off the 0.048 um track grid,
       and detailed routing found no access point for 552 of them.
     - serious
     - The outline height moves in steps of eight rows (2.16 um, 45 track pitches), which puts the scratchpad at
       y = 79.92 um.
     - run 04 and run 05; ``routing`` in every sign-off run
   * - P2
     - With ``scan_en`` held at 0 by case analysis, repair never saw its net, and its slew reached 362 ps against
       the 320 ps limit.
     - serious
     - The global-route and ECO stages repair slew and load with that case analysis lifted, and the ECO stops on
       any miss left.
     - run 06; ``electrical`` in every sign-off run
   * - P3
     - SRAM clock pins hung on the nearest leaf of the register tree were clocked 21 to 91 ps after the
       registers, which eats hold margin at their inputs and setup after their read.
     - minor
     - Each SRAM gets its own clock buffer beside its pin, fed from the ungated clock net nearest the registers'
       mean latency.
     - run 02; ``scripts/clock_skew.tcl`` holds SRAM pins to the register mean at every corner
   * - P4
     - The sample index always grows by four at four lanes, so ``report_out`` keeps two report bits (8 flops)
       that are always 0, and the four scratchpad wrappers each keep an equal hold-select flop.
     - minor
     - ``report_out`` stores only the 62 bits that can change and ties ``rpt_data`` bits 33:32 to 0. The scratchpad
       and the fetch unit each register one hold select for all their macros, because the select is a register
       output that reaches the read multiplexers long before the macros' data. The block has 12 flops fewer (5,641
       on the scan chains), and the outline is unchanged.
     - the nine bench runs; the final netlist proved equal to synthesis (run 13) and the placed netlist to the RTL
   * - P5
     - The exact ``pinld`` waits of 1, 2 and 50 cycles that R1 names cannot be seen at the ports.
     - minor
     - A core monitor bound into the design records every ``pinld`` wait. The ``stall`` run releases each vector
       at a delay computed from the model's cycles a vector, so that every ``pinld`` from the second waits exactly
       1, 2 or 50 cycles behind a load and 1, 2, 5 or 50 cycles behind multiplies alone (verification, Core
       monitor). The sweep of the sample period around the measured loop stays.
     - ``stall`` in ``make sim`` and ``make sim-fourstate``, which fails on any other wait and on any of the six
       cover counts of 1, 2 and 50 cycles left at 0. The sign-off runs see the ports alone and skip these checks.

Findings of the review of engineering change 1
==============================================

The plan of engineering change 1 (specification, Engineering change 1) was reviewed once by a reviewer who had
no part in it and read only the specification and the interface page. The reviewer derived the next states from
the plan's gate table and found them equal to the Report stream rule in every case of its table. The findings
and what became of them follow.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - E1
     - If R were not one net but the NOR3's inputs were the inverted ``rst_n`` and the internal reset apart, a
       ``NOR2x1`` fed from the internal reset alone would let the second cycle through when ``rst_n`` is first
       sampled low in it.
     - serious
     - Checked on release 1.1's netlist: the NOR3's inputs are the trig op's inverted register output, one net
       that is the NAND2 of the internal reset's inverted output and the ``rst_n`` input buffer (R itself, behind
       one buffer), and the EX qualifier. The stage finds R as the NOR3 input whose driver reads the ``rst_n``
       buffer and stops if it finds none or several. The plan now names the three inputs.
     - the stage's query; ``equiv`` and ``rtl`` against the patched source; the reset cases of the testbench
   * - E2
     - A hold or repair buffer on N or on the scan link behind the trigger register would be cut out of its path.
     - moderate
     - Checked on release 1.1's netlist: N runs from the NOR3 straight to the trigger register's D, and the
       register's output straight to the next flop's SI and the port inverter.
     - the stage stops unless the trigger register's output has exactly one scan input on it
   * - E3
     - The count of ten rerouted nets is right only if the spares' outputs had no nets in release 1.1.
     - no finding
     - They had none. Sign-off's frozen check counts the rerouted nets, and the stage prints their names.
     - ``frozen`` and the ``nets_rerouted`` goal
   * - E4
     - The spare check fails on the change, whose taken spares leave the ties, and the dense square around
       ``spare_x11y01`` has no free ``NOR2x1`` or flop left.
     - moderate
     - The spare check takes the list of taken spares, checks them as taken and every other spare as before,
       and the hand-off spare list marks them. The reach check still counts the taken spares, so its figure is
       that of release 1.1's plan (listed in Releases and open items, Spare reach).
     - ``scripts/check_spares.py --taken``, with faults
   * - E5
     - The held register keeps the spare's name, not the RTL's ``trigger_held``, so the register match may need
       a map.
     - moderate
     - None needed: sign-off's equivalence check matched 5,642 registers, the held one included, by their next
       states.
     - ``equiv`` of the change's sign-off
   * - E6
     - Chain 1 becomes 706 flops and upright, and the specification still says that spare flops are outside the
       chains.
     - moderate
     - The scan shift test takes each chain's length and polarity from the netlist, and the specification says
       which spare flop is on a chain in release 1.2.
     - ``scripts/scan_chains.py --taken`` and the shift simulation; the floorplan check with the taken list
   * - E7
     - Hold on the two new shift links, and the slew of the scan enable net with one load more.
     - minor
     - None in the plan; both are timed.
     - ``slack`` in mode ``shift`` at FF, and ``electrical``, of the change's sign-off
   * - E8
     - The path from ``rst_n`` gains three gates (``nor2_0``, ``nor2_1`` and the inverter), not two.
     - minor
     - The plan counts them; the path is timed.
     - ``slack`` at SS
   * - E9
     - The trigger register's output net is routed again, so the output timing is only close to release 1.1's.
     - minor
     - The plan says so.
     - ``slack`` and the port budget of ``rpt_trigger``
   * - E10
     - Distances and counts in the plan's wording (the cluster is 8.0 and 8.6 um away along the routing
       directions; two of the cluster's other ten cells are the ties themselves).
     - minor
     - The wording is corrected.
     - none needed
   * - E11
     - Power-up before the first reset, or junk left by scan shifting, can give one stray trigger cycle.
     - no finding
     - As in release 1.1, the block must be reset after test, and the first reset edge clears both registers.
     - the testbench's reset checks

Findings of the review of the 1.0 GHz grade
===========================================

The grade's limits, plan and work order were reviewed first, by one reviewer, and its findings G1 to G4 were
taken into the work before the layout began.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - G1
     - The locked pending row ``*`` could be read as a key without a colon, so that a row of the grade such as
       ``misima_sync_1ghz:slack:setup/func/SS`` would fail the lock check.
     - refuted
     - None needed. With the locked row ``*``, any project row passes the lock check, so the row stays ``*``.
     - sign-off's ``lock`` check of each configuration (``LOCK PASS``, 0 rows not on the locked list)
   * - G2
     - An SLVT set named by unit (the loop and the multiplier) misses the worst path of the design before its
       recovery at 900 MHz, from the decode register into the forwarding select, which misses at 1.0 ns, and the
       recovery's loop trace would not hold it either.
     - serious
     - SLVT is chosen by slack: every endpoint that misses at 1.0 ns on the routed design before its recovery is a
       candidate with its cone, counted against 35% of the cells (specification, Speed grade 1.0 GHz, Vt plan).
     - ``make -C flow -f grade_1ghz.mk vt_plan``: 390 endpoints miss, 3,420 cells on a missing path (7.2%); the
       Vt mix check on the grade's final netlist
   * - G3
     - With the period a variable of the shared constraints, the hand-off writer copies it as written, so the
       grade's handed-off ``func_ss.sdc`` either fails on an unset variable or keeps 1,111 ps, and the view check,
       timed in make's environment, does not see it.
     - serious
     - The hand-off writer resolves the period into ``create_clock``, and the view check reads each handed-off file
       in a session with no environment and holds its period to the limits of its grade.
     - ``check_sdc`` of the grade's views; the planted fault ``sdc_period_kept`` of the grade's sign-off, which puts
       1,111 ps back into the grade's ``func_ss.sdc``, and ``check_sdc_period_fault``
   * - G4
     - The floorplan check holds the starting utilization within 1.5 points of 54%, which leaves about 2.9% of
       cell area, so a synthesis at 1.0 ns that grows the netlist more fails the grade's check in CI.
     - minor
     - The grade's starting utilization is derived from its own netlist on the fixed outline (54.7%), and its
       floorplan check holds that figure within 1.5 points.
     - the floorplan check of the grade (54.7%) and ``check-settings-fault``, which reads the grade's design with
       release 1.1's settings and fails

The grade's plan (specification, Speed grade 1.0 GHz) was then reviewed against its budgets, from the specification,
the interface page and the grade's limits alone. Its findings are F1 to F12. Delays below come from the budget script on run 15's database at
1.0 ns (``make -C flow -f grade_1ghz.mk budget``), and sign-off figures from the grade's sign-off timing run on its
routed design, which passed every item of ``slack`` (36), ``clocks`` (10), ``electrical`` (13) and ``sdc`` (20)
with +4.7 ps of setup slack at SS and +14.6 ps of hold slack at FF.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - F1
     - The write leg is the worst path (-44.5 ps, 201 of the 390 missing endpoints) and has no budget. Read as the
       loop's worst path with the write multiplexer (71.3 ps) and the entry's setup (48.1 ps) in its tail, it would
       keep +26.2 ps, so 70.7 ps are unexplained. The scalar register writes (18 endpoints, -21.3 ps) have neither
       a budget nor an LVT trial.
     - serious
     - The write leg starts at another operand register (V2's a operand, bit 87). It takes 8.3 ps more clock to
       output and 50.5 ps more fan-out than the loop's start and 1.6 ps more in the adder and select, and its entry,
       clocked early through its own gate, makes the clock cost 10.2 ps more, 70.6 ps in all. The budget script
       splits each clock at its gate, and the plan has budget tables for the write leg and the scalar writes, with
       their LVT trials (176.3 and 124.6 ps). The recovery holds 14 of the write leg's 15 logic cells with the
       loop, all but the write multiplexer.
     - the budget run, which stops unless each path's stages, clock and uncertainty leave its slack within 1 ps and
       the split clocks give its clock term within 0.2 ps; setup at SS in the grade's sign-off timing run
   * - F2
     - Hold at FF and in shift is not planned. Scan links between flops on different gated branches could be left
       unrepaired if repair runs only in ``func``, SLVT added for setup can break short paths, the inputs have a
       minimum delay of 0, and ``scan_en`` is never timed.
     - moderate
     - The plan states the hold repair at FF: 15 ps in the hold stage, 10 ps in the ECO stage, 5 ps kept by the
       recovery. The functional timing keeps the hold checks at the scan inputs, so the repair covers the chains'
       links, and the inputs' hold is checked with the rest. The grade's final netlist has no SLVT cell.
       ``scan_en`` is a constant in both modes and has no timing path. Its slew is repaired with the case analysis
       lifted (P2).
     - the grade's sign-off timing run: hold +14.6 ps at FF in ``func`` and in ``shift``, both on the scan link
       from ``u_operand_net.g_vector[5].operand[17]`` to ``g_vector[4].operand[28]``, and ``electrical``; the scan
       shift simulation of the grade's final netlist through all eight chains
   * - F3
     - The floor of 200 MS/s has no margin, since one freeze gives 20.001 cycles a vector, and ``period_ns`` could
       be the shift clock's (20 MS/s).
     - no finding
     - None needed. Twenty cycles a vector is a ceiling, and the workload kernel takes 12.1 cycles a vector with
       no conflict freeze over its steady window (1,036.6 to 13,084.2 ns), 330.6 MS/s at 1.0 ns. Sign-off takes
       ``period_ns`` from the first clock entry of the limits, which is that of ``func``. The plan now says both.
     - ``bench_cycles_per_vector`` of run 15 (12.1); ``period_ns`` of 1.0 in the grade's sign-off timing run
   * - F4
     - The 256 x 64 macro's power key lacks the 7 of the other two, so its 2.778 mW would match nothing, and no IR
       figure is given for 1.0 GHz.
     - no finding
     - None needed. The kit's 256 x 64 SRAM is ``fakeram_256x64``, as the design's macro list names it, so the
       key matches.
     - the IR check of the grade's sign-off, with the 2.778 mW on the 256 x 64 macro: 1.79% on ``VDD`` and 1.38% on
       ``VSS`` in runs 16 and 17, within 3%
   * - F5
     - The 40 ps clock allowance leaves out OCV on the latency that two clocks do not share, for example
       29.7 + 0.05 x (125.5 + 95.8) = 40.8 ps, and the program memory address already sits at 40.0 ps.
     - minor
     - The clock gets 45 ps and the reserve 45 ps, so a path between registers keeps 880 ps. On run 15's tree 99%
       of the 11,478 register and SRAM endpoints lose under 41.2 ps on their worst paths, none within 100 ps of
       failing loses more than 40.7 ps, and the largest, 45.2 ps, falls on scan inputs with over 770 ps of slack.
     - the clock penalty of the budget run; the grade's tree at SS (28.3 ps of skew); setup at SS in the grade's
       sign-off timing run, with OCV on its own tree
   * - F6
     - The SRAM derate is applied to the access and not to the setup (the address would miss by 10.7 ps, not
       5.7). The program memory read is said to need SLVT without an SLVT trial. 10% is small against the tree's
       SS to TT ratio of 1.37. The SRAM clock offsets are given at SS only.
     - minor
     - The plan says that the constraints derate the access alone, and the budget takes the setup derated to
       55 ps: the address misses by 10.7 ps and comes to 705.6 ps at LVT, the scratchpad enable keeps 84.8 ps. With
       its 18 cells at SLVT the program memory read comes to 772.1 ps. The 10% stays the constraints' allowance,
       and the SRAM figures stay estimates, since the kit has typical views only. The grade's SRAM clock offsets
       are given at SS and FF.
     - the derated and SLVT trials of the budget run; the grade's clock tree report (SRAM pins 1.9 to 4.4 ps ahead
       of the mean at FF); hold at FF in the grade's sign-off timing run
   * - F7
     - ``rst_n`` through engineering change 1's gates uses 581 - 173.1 = 407.9 ps, not the 376.8 ps of the table,
       and "about 62 ps" at 1.0 GHz is a subtraction. The port figures keep no reserve, the plan says that the
       insertion delay costs them nothing, and the interface page still gives 900 MHz and 0.58 ns for
       ``rpt_ready``.
     - minor
     - The port table gives each path's clock term (29.2 to 40.8 ps, OCV on both latencies and the offset from the
       mean), which its used figure always held, and ports keep the 45 ps reserve (``rpt_ready`` has 14.4 ps beyond
       it). The database timed is release 1.1's, without the change's gates, so the script times ``rst_n`` to the
       trigger register through R and the NOR3 (151.1 ps), and the plan quotes the change's 173.1 ps at 900 MHz
       without carrying it to 1.0 GHz. The interface page gives the grade's period and the time left inside
       behind ``rpt_ready`` and the west ports (about 0.47 and 0.57 ns), and the integration notes compare the
       grades (Speed grades).
     - ``rst_n`` to the trigger register in the budget run; setup at SS in the grade's sign-off timing run, ports
       included (output setup +110.9 ps); the interface page and the integration notes' Speed grades section
   * - F8
     - The clock-gate enables have no budget, and a gate captures its enable at its own clock input, ahead of its
       registers, so 880 ps overstates what they have.
     - minor
     - The plan budgets an enable with its own clock penalty. The gates are clocked 70.9 to 172.1 ps into the
       tree, so an enable loses 45.7 to 155.4 ps, and the worst, that of the multiplier operands' gate, keeps
       53.9 ps.
     - the clock-gate enables of the budget run; setup at SS and hold at FF in the grade's sign-off timing run
   * - F9
     - 118.9 + 153.9 + 265.0 + 245.6 = 783.4, not 784.4, the lead over the adder is 19.2 to 20.2 ps, not 20.5,
       and sharing the loop's tail the lane broadcast would keep about 2 ps, not 23.0. The path is 44.4 ps over
       its 740 ps budget but not on the LVT list.
     - minor
     - In part. The sum is right, because the lane path's own clock to output is 119.9 ps, not the loop's
       118.9 ps. The 20.5 ps compared arrival times, and the plan now compares delays, 784.4 against 803.6 ps, a
       lead of 19.2 ps. The path has a tail of its own (245.6 ps of select and 103.0 ps of forwarding into a
       multiplier operand) and is timed through all 674 cell outputs of the broadcast, so 23.0 ps is its slack.
       It is now on the LVT list (574.7 ps at LVT).
     - the lane broadcast path of the budget run
   * - F10
     - The Vt plan counts cells on paths under 0 ps while the budgets test 880 ps, so 7.2% is a lower bound, the
       47,259 cells are not said to be the limit's count, and the grade's RVT share is not estimated.
     - minor
     - ``scripts/vt_plan.tcl`` counts cells as the Vt mix check does, so both of its figures use 47,259, and it
       counts the paths under 50 ps: 2,534 endpoints and 14,208 cells (30.1%), within 35%. The plan calls 7.2% a
       lower bound and notes that EX1 at LVT keeps 62.7 ps of slack while the budget still holds it to 880 ps. The
       grade's final netlist has 85.8% RVT, 14.2% LVT and no SLVT of 48,397 cells.
     - ``make -C flow -f grade_1ghz.mk vt_plan``; ``scripts/vt_mix.py`` on the grade's final netlist (PASS)
   * - F11
     - The spare reach of 18.1 + 1.3 um leaves 1.6 um for moving a cluster, which may move 4 um, so the check could
       fail at 23.4 um (14.4 um in dense squares), and the plan does not say whether the grade keeps spares.
     - minor
     - No change to the rule, because the spare check measures the reach of every type on the placed and final
       designs and fails above 21 um (12 um). The plan now says that the grade keeps the spare stage, with 826
       spares.
     - the spare check on the grade's final design: largest reach 19.01 um (``AO21x1``), 10.96 um in dense squares
   * - F12
     - Release 1.1 has two utilization figures, 5,260.9 um2 (54.4%) and 5,234.3 um2 (54.2%), which the band
       cannot tell apart, and the padding is not counted.
     - minor
     - They belong to two netlists. The outline table's is the scan netlist frozen at RTL freeze, which sized the
       outline, and the grade compares itself with release 1.1's own scan netlist as the floorplan check measures
       it. The plan says so and gives the padded figure: one site beside each of 3,083 gates adds 45.0 um2, 55.0%
       at the start.
     - the floorplan check on release 1.1's and the grade's scan netlists (54.2% and 54.7%)

Findings of the review of the compact outline
=============================================

The compact outline's limits, plan and work order were reviewed by one reviewer before the work began, with
findings C1 to C5. Its specification section (Compact outline) was then reviewed by one more reviewer, who had no
part in the plan and read only the specification and the interface page, with findings K1 to K6.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - C1
     - With a macro in each west corner at 92.88 um, the west edge keeps 25.3 um between the halos, and the 67
       ``in_*`` pins need 31.7 um at release 1.1's 0.48 um pitch.
     - serious
     - The west pitch is the widest whole number of M4 tracks that fits: 0.336 um (seven tracks) at 90.72 um, 22.18
       um of the 23.12 um span.
     - the floorplan check (pins on their sides and layers, in bus order, and no west or east pin beside a macro on
       its edge); the pin plan check of the abstract against release 1.1's; the congestion maps of run 18 over the
       west pin band
   * - C2
     - With release 1.1's spare grid origin the last column and row sit 15.8 and 15.1 um inside the east and north
       edges, and a report cell on the east edge is 24.1 um from a cluster.
     - serious
     - The origin is set for the outline, with the last column and row on the east and north edges: (3.024, 4.32)
       um.
     - the spare check on the compact outline's placed and final design: largest reach 19.63 um, 11.53 um in dense
       squares (run 18), and two failing grids before it
   * - C3
     - Release 1.1 reached zero overflow only after its reserves were lowered, so a smaller candidate could pass the
       overflow gate by lowering them again.
     - serious
     - The reserves are one setting of release 1.1's values, kept by every candidate and recorded with the study,
       and the outline taken also needs a trial detailed route with no violations.
     - run 18: every candidate at release 1.1's reserves, its overflow, congestion map and tightest areas, and the
       trial detailed routes
   * - C4
     - The floorplan script placed the north scratchpad row from x = 0 and the program pair at the origin, so one
       script could not serve both outlines with unchanged text.
     - serious
     - The stage scripts read the outline, macro sites, pin pitches, spare origin, reserves and placement settings
       from each configuration's settings, and the gate is the final DEF and GDS of releases 1.1 to 1.3
       byte-identical to run 17.
     - release 1.1's DEF files from synthesis to global route compared byte for byte before and after each change
       of the scripts; the MD5 table of the release run
   * - C5
     - The fallback (die-area goal pending, SIGNOFF OPEN) contradicted a done condition of SIGNOFF PASS on all four
       configurations.
     - serious
     - The done condition names the fallback. The outline taken meets the goal (12,345.2 um2), so the fallback is
       not used.
     - the release run's record
   * - K1
     - The grid's last row lies on the north edge and its row at 73.44 um on the scratchpad, so a cell in the top row
       under bank 1 at (50.5, 66.8) um is 9.5 + 10.7 + 1.3 = 21.5 um from a spare on paper, over the 21 um of Spare
       cells, and 12.4 um in a dense square there.
     - serious
     - None to the grid: the edge rule puts a grid line on the north edge, and a row low enough for the band under
       the scratchpad would leave the north edge 15.1 um from the grid. The specification states the paper bound,
       and the spare check measures every cell, the clusters in the scratchpad channels included.
     - the spare check on the placed and final design (largest 19.63 um, 11.53 um in dense squares)
   * - K2
     - The 256 x 32 program macro's halo ends at 42.20 um, past the third column at 41.04 um, so the column's
       clusters either drop out (27.6 um reach) or move 2.5 um off their points, beyond the derivation's slack.
     - serious
     - A grid point in a halo takes the nearest free sites within 4 um, as the spare stage does, and the
       specification says so. The column's clusters stand at 43.42 um, within a quarter pitch.
     - the spare check (every cluster within a quarter pitch of its point; reach as above)
   * - K3
     - 51 clusters with 18 in dense squares cannot come from the grid if the scratchpad channels hold no rows.
     - minor
     - The section was wrong about the channels: rows of 10 um and more are kept, and the scratchpad channels hold
       rows of 10.6 um, so 33 grid points and 18 dense squares get clusters. The section now says so.
     - the spare stage's report (33 and 18 placed, 15 and 2 without room) and the spare check (714 spares in 51
       clusters)
   * - K4
     - With no rows in the scratchpad channels, the SRAM clock buffers and hold buffers stand up to 23.8 um from the
       pins.
     - minor
     - As for K3: the channels hold tapped rows beside the pins, as in release 1.1.
     - the floorplan check (no row under 10 um); the clock skew check at every corner; sign-off's slack check at
       FF
   * - K5
     - The west pins centred in their span start at 44.472 um, half an M4 track off the grid.
     - minor
     - The floorplan puts each pin on its nearest M4 track; the section says so.
     - sign-off's placement and routing checks of the pins; the pin plan check
   * - K6
     - The study table gave 12,345.3 and 12,940.2 um2 for 136.08 x 90.72 and 139.32 x 92.88 um.
     - minor
     - Corrected to 12,345.2 and 12,940.0 um2.
     - sign-off's ``die_area_um2`` figure of the compact outline

Findings of the review of the two-lane derivative
=================================================

The derivative's limits and plan were reviewed by one reviewer before the work began, with findings D1 to D7. The
derivative's section of the specification was then reviewed by one reviewer who had no part in it and read only the
specification, the interface page and the locked limits, with findings L1 to L12. Runs 20 and 21 are the outline
study and the release run.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - D1
     - No case used a scratchpad address above 255, so a derivative that zero-extends the eight-bit address, or a
       model that keeps it to eight bits, stores vector 300 at 44 and every run still passes.
     - serious
     - The two-lane conflicts case stores distinct vectors at 44, 255, 256, 300 and 511, reads them back, loads
       from 556 and -1, and steps a ``modi`` index with modulus 512 across the wrap.
     - the derivative's bench (run ``directed``) in sign-off and in both simulators; the fault
       ``scratchpad_address_bit8`` of its sign-off, which drops bit 8 and fails the bench (reports 12, 13, 14, 16
       and 18 of the conflicts case differ); the model's self-test at two and four lanes
   * - D2
     - At eight lanes ``rtl/`` builds 256 vectors while 4 KB holds 128, and at two lanes the unpatched RTL keeps 256
       while the model keeps 512, so RTL and model disagree above the smaller depth.
     - serious
     - The model takes its depth from the lane count; the specification gives 4 KB and log2(1024 / ``LANES``)
       address bits at every lane count and says that two lanes are built only with the derivative's patch. Eight
       lanes are not built, and ``rtl/`` at eight lanes stays open (Releases and open items, Lane counts).
     - the model's self-test (depth 512, 256 and 128, the wrap at 512); ``make vectors-check`` (four-lane vectors
       unchanged); the derivative's bench and equivalence checks in sign-off
   * - D3
     - The 10,000 um2 goal departs from the 54% rule without saying so.
     - serious
     - The specification states the departure, as the compact outline did, and derives 11,373 um2 at 54%.
     - run 20 and the floorplan check's band (69.8% within 1.5 points)
   * - D4
     - Flush with the north edge in R0 or MY, the 256 x 64 macro's ``ce_in`` lies about 43 um above the load and
       store logic, on the path that missed by 110 ps in run 01's first synthesis.
     - minor
     - The scratchpad pair is flipped about x (R180 and MX), 0.024 um below the north edge so that its pins stay on
       the M4 tracks.
     - run 20: ``ce_in`` at +248.3 ps flipped against +163.3 ps unflipped at placement; sign-off's slack check of
       the derivative
   * - D5
     - Release 1.1's south pin places put ``scan_out`` over the program pair, and the floorplan script expected
       four scratchpad macros.
     - minor
     - The macro counts and orientations, the south pin places and the clock root are settings; the floorplan
       script refuses any south pin group over a macro.
     - the floorplan check on every candidate and on the derivative (pins on their sides, ``clk`` and ``rst_n`` at
       their planned place, four macros on their sites)
   * - D6
     - A 7 x 5 grid loses points to the keep-out and the macros, so the plan's 40 clusters do not follow.
     - minor
     - The specification derives the grid from the floorplan (35 clusters, 23 on points and 12 in dense squares,
       1.57% of the cells), and states that the reach holds if reach and share collide.
     - the spare check on the placed and final design (largest reach 20.03 um, 11.15 um in dense squares)
   * - D7
     - ``cells = 50000`` with the size check's ratio allows about 3.5 times the estimate.
     - minor, not taken
     - Not taken: the ceiling follows every configuration's convention of twice the estimate; the specification
       gives the counted figure (22,536 cells at synthesis, about 27,200 in the final netlist).
     - sign-off's size check
   * - L1
     - The 54% rule and the locked 10,000 um2 cannot both hold: 54% needs 11,373 um2.
     - serious
     - Covered by D3: the section states that the limit cannot be met at 54% and that the derivative departs from
       the rule as the compact outline did.
     - as D3
   * - L2
     - The interface page said ``rpt_data`` bits 33:32 are tied and can be ignored, but at two lanes bit 33 carries
       the index; it placed ``clk`` at the middle of the south edge and gave no queue depth for two lanes.
     - serious
     - The interface page gains a two-lane paragraph: only bit 32 tied, the ``clk`` place, the queue of 8 samples
       and 2 words in the input register, the 512 scratchpad addresses; the bench's two constants are given in the
       specification.
     - sign-off's constant-output check, which allows only ``rpt_data[32]``; the bench's full 64-bit report
       compare; the hand-off Liberty check of every port
   * - L3
     - ``rtl/`` at two or eight lanes gives another depth than the specification, and nothing stops such a build.
     - serious
     - Partly taken: the specification says two lanes are built only with the derivative's patch and that eight
       lanes are neither built nor simulated. An elaboration stop in ``rtl/`` was not added, since any edit there
       can move the four-lane netlists; it stays open (Releases and open items, Lane counts).
     - ``make vectors-check`` and the four-lane builds byte-identical in run 21; open item in Releases and open items
   * - L4
     - The limits hold only the area, so another outline or ratio would pass them.
     - minor
     - The floorplan check holds the outline's ratio, the macro sites, the pins and the starting utilization to the
       settings; the specification says so. The locked limits are not the project's to change.
     - the floorplan check (ratio 1.5, sites, band) and its fault with release 1.1's settings
   * - L5
     - The Vt flow of the derivative was not stated.
     - minor
     - A Vt and build paragraph states the recovery (5 ps kept at SS, RVT and LVT synthesis) and the checks.
     - the Vt mix check and the leakage report at TT before and after the recovery
   * - L6
     - The memory masters were not named in the section.
     - minor
     - The section names ``fakeram_256x64`` for the banks and the program memory's low part, and
       ``fakeram7_256x32`` for its high part.
     - sign-off's macros and power checks, which read each master's power key
   * - L7
     - The section gave 30 M9 pins; the grid holds 29 (14 VDD, 15 VSS).
     - minor
     - Corrected to 29.
     - the supply points written from the placed design (``flow/lanes2/power_sources.txt``) and sign-off's grid
       check
   * - L8
     - The study table gave height x width, against width x height elsewhere.
     - minor
     - The table gives width x height.
     - sign-off's ``die_area_um2`` figure
   * - L9
     - "Releases 1.1 to 1.4" and "release 1.4 closed at 69.3%" were not defined in the specification.
     - minor
     - The section names the 1.0 GHz grade and the compact outline, and says that the compact outline started at
       69.3%.
     - none needed
   * - L10
     - The section did not say how a grid point in a halo is treated, and the dense square west of the program pair
       holds its bound with 0.03 um to spare on paper.
     - minor
     - The section states the halo rule and the paper margin; the spare check measures every cell.
     - the spare check: 11.15 um largest in dense squares
   * - L11
     - The south and west pin places were given only in part.
     - minor
     - The section gives each south group's place and pitch and the west pins' centring.
     - the floorplan check and the pin plan check of the abstract against release 1.1's
   * - L12
     - The Units table said four complex products, the chain-1 rule read as if it held for every build, and the
       20 cycles were called a floor.
     - minor
     - Corrected to ``LANES`` products, the chain-1 rule to release 1.2, and the sentence on 20 cycles.
     - none needed

The reviewer also noted that the halos of scratchpad bank 1 and the program pair meet at x = 50.04 um, which splits
the rows into two areas. The specification states it; run 20's congestion maps show that corner as the hottest area
of every candidate.

Findings of the review of the power recovery
============================================

The recovery's limits and plan were reviewed by one reviewer before the work began, with findings W1 to W3. The
recovery's section of the specification, the interface page and the RTL patch were then reviewed by one reviewer
who had no part in them and read only those, with findings R1 to R8. Run 22 holds the figures before and after the
change.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - W1
     - A single workload goal of 27.0 mW passes a program memory gate left out or held open (about 24.9 mW) and a
       scratchpad gate that ignores the bank (about 26.1 mW).
     - serious
     - The workload goal is 25.5 mW, and a second configuration on the same build takes power on ``rate80`` with a
       goal of 20.5 mW. Release 1.2 is measured on ``rate80`` the same way.
     - sign-off's power check and goals in both configurations (24.71 mW and 15.41 mW in run 22); release 1.2's
       28.39 mW on ``rate80``; see R1 for what the listen goal cannot see
   * - W2
     - A mutant that holds a gate's enable high changes only an idle macro's clock, so every run passes; a mutant in
       a kept program-memory hold select is reached by no case once the macro holds its output.
     - serious
     - The gate's enable is the same net as ``ce_in``. The program memory's hold register and select are removed,
       with the case analysis in full in the specification. Survivors are listed, and the design is not changed to
       remove one.
     - sign-off's mutant check on the recovery's copy (30 of 30 and 20 of 20 caught, none surviving); the probe's
       edge count, which fails with the scratchpad gates held open (42,872 idle edges) where the bench passes
   * - W3
     - An enable built as "request and not frozen" blocks the load's edge in the frozen cycle of a bank conflict,
       and EX2 reads a stale hold register; program writes reach the program memory while the core is stopped.
     - minor
     - The gate's enable is exactly the wrapper's ``access``; the specification names both gated cases.
     - the probe's reach counts: ``directed`` clocks a bank in 3 conflict cycles, ``restart`` makes 5,284 writes
       into a stopped core
   * - R1
     - With the program memory left ungated, ``rate80`` comes to about 19 mW, under the 20.5 mW goal, and the
       workload does not change, so no power goal holds that gate. The specification said the listen goal fails.
     - serious
     - The specification says that neither goal sees that gate and that the probe's edge count holds every gate.
       The locked goal is not the project's to change.
     - the probe's idle and missed edge counts in all nine runs, and its fault with the gates held open
   * - R2
     - A program header decoded in the cycle after the last payload word of a restarting packet puts the restart
       and the new flush at one edge; the case analysis did not settle it.
     - serious
     - A fifth fact: a header in that cycle cancels the pending restart, and a flush clears ``fetch_valid`` ahead
       of a restart at the same edge; the interface page gains the row. The bench never reaches the case.
     - the probe's ``write_while_fetched`` and ``read_with_write`` counts (0 in every run) and its count of
       cancelled restarts (0 in every run, so the case itself rests on the argument)
   * - R3
     - The list of frozen accesses left out the restart read, and the write count did not test the removed hold
       register.
     - minor
     - The section says that the restart reads while the core runs. The probe compares each word that FE2 takes
       with a shadow copy of the program.
     - the shadow compare in all nine runs, and its fault with the program gate blocking writes
   * - R4
     - Fact 3 put the flush one edge earlier than Stop, flush and restart does.
     - minor
     - The facts give the cycles from the header's cycle H: stop from H + 1, flush at the end of H + 1, first write
       in H + 3.
     - none needed
   * - R5
     - The removed ``read_done`` suggested that a fetch read and a program write could meet.
     - minor
     - Fact 5 states that they never do.
     - the probe's ``read_with_write`` count, 0 in every run
   * - R6
     - The enable paths' budget was not derived.
     - minor
     - The section gives the slack of the six enables and of their ``ce_in`` after global route, the cost of the
       gate, and the fallback.
     - ``scripts/gate_paths.tcl`` at placement and global route, sign-off's slack check
   * - R7
     - The starting utilization did not say that it counts the macros.
     - minor
     - The section gives the macros' 2,498.0 um2 in the sum.
     - the floorplan check's band
   * - R8
     - The fetch comment sat over the wrong block, and the wrapper titles were long; ``fetched`` looked unread.
     - minor
     - The comment moved over the macros, the titles were shortened, and ``fetched`` drives ``fetch_valid``.
     - none needed
