=========================
Misima-SYNC design review
=========================

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and a second
review of the plan followed. Each finding below gives the failing case, its severity, the change made (or the
reason for none) and the testbench run or flow step that covers it. Runs are named as the testbench selects them
(``+test=NAME``). A finding whose cover has not passed yet is listed under open items in the README and in
``signoff/pending``.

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
       project's own count in the README's table of targets.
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
       that of release 1.1's plan (listed in the README).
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
