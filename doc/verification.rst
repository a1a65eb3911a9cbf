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
     - ``pinld`` waiting behind loads and multiplies for 0 to about 51 cycles
   * - ``restart``
     - program switches with the stop swept over 20 cycles of two loops, flushes of a bundle frozen in EX
   * - ``report``
     - ``rpt_ready`` high, toggling, random and pulsed; ``rpt_ready`` low for 10,000 cycles with a program packet
       behind the samples
   * - ``reset``
     - resets of 1 and 5 cycles in mid-traffic with a report waiting, and a reset inside a sample packet
   * - ``stream``
     - back-pressure on both streams, parameter writes against ``par``, unknown and cut packets

Every run also checks the port rules of the interface on every cycle. ``make sim`` runs them in the two-state
simulator and ``make sim-fourstate`` in the four-state one.

The project's own checks
========================

Each check below was run once on a bad input and seen to fail, as the table says. Only the floorplan check's bad
input is part of continuous integration (``make -C flow check-fault``). The others were run once by hand.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input that made it fail
   * - Floorplan and scan check (``scripts/check_floorplan.tcl``)
     - a copy of the placed DEF with a scratchpad macro turned from MY to R0
   * - Flow stops (``flow/load.tcl``)
     - a misspelled port in a copy of the SDC; open scan inputs before stitching (unconstrained endpoints)
   * - Model self-test (``model/test_model.py``)
     - a wrong expectation for the round-half-up tie; a model whose stop keeps results in flight
   * - Vector generator checks (``model/gen_vectors.py``)
     - a program reading inside a multiply's latency (undefined state); a broadcast conflict (status flags); a
       changed threshold scale (metric); a loop-length limit of 11 bundles
   * - Testbench
     - one bit flipped in the expected reports; a missing and a short vector file; stub designs whose
       ``in_ready`` was not reset, rose a cycle early or stayed unknown, and whose ``rpt_data`` changed while
       waiting
   * - Clock skew and insertion delay (``scripts/clock_skew.tcl``)
     - a skew limit of 10 ps
   * - Vt mix (``scripts/vt_mix.py``)
     - an all-LVT copy of the netlist
   * - Leakage (``scripts/leakage.tcl``)
     - typical libraries without LVT
   * - Scan shift (``scripts/scan_chains.py``, ``scripts/scan_shift_tb.sv``)
     - one chain's polarity flipped
   * - Four-state reset (``scripts/reset_xcheck_tb.sv``)
     - the output buffer of ``in_ready`` cut off
   * - GDS stream (``scripts/stream_gds.py``)
     - the LVT cells' GDS left out
   * - Feed points (``scripts/power_sources.tcl``)
     - a DEF without the power grid
   * - Leakage recovery (``flow/vt_recovery.tcl``)
     - a copy that looked the held registers up by their escaped names (960 cells not found)
