===============================================================
Run 15: engineering change 1 and release 1.2 from a clean build
===============================================================

The design was cloned at commit ``012a4e2`` into a new folder with an empty build folder, and ``make signoff
SIGNOFF_FLAGS=--record`` rebuilt release 1.1 to GDS with its checks, views and DRC window check, then built
engineering change 1 on release 1.1's final database with its own checks, views, DRC window check and four-state
testbench runs, and ran both sign-off configurations, which wrote ``runs/signoff.csv``. ``signoff run --release``
followed on the same build for each. ``make signoff`` took 93 min 54 s.

Release 1.1's source and scripts are those of run 14, and its rebuilt database was the same: the final DEF of
this run equals run 14's byte for byte (SHA-256 beginning ``427a11e5f8be``). The change rewires four spares of the cluster
``spare_x11y01`` into a held register and three gates (specification, Engineering change 1). The source,
testbench and model changes are the patches in ``eco/``, applied to a copy under ``build/eco1/src``.

First attempt
=============

The first clean run, at commit ``ce5a62f``, took 87 min 42 s and stopped short of the release runs. Release 1.1
passed with 29 checks. The change passed 29 checks and failed one item of ``faults``::

  ERROR faults       4 of 5 items passed, 59 s
          error abstract_changed: the command prints "FAIL the abstract differs from release 1.1's" without the fault too

The abstract recheck's recipe held its FAIL message in an ``echo`` after ``cmp``, and make printed the recipe
before running it, so the clean copy's output held the line that the fault was to show. Commit ``02100c6`` keeps
the recipe out of the output. No built file depends on it, and the run was repeated from a clean clone.

Verdicts
========

Release 1.1, ``signoff/misima_sync.toml``::

  PASS  slack        36 of 36 items passed, 337 s
  PASS  equiv        6 of 6 items passed, 567 s
  PASS  drc          3 of 3 items passed, 1084 s
        note: the deck ran on 36 of the die's 176 windows; --seed draws others
  PASS  ir           2 of 2 items passed, 1313 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       13 of 13 items passed, 664 s
  SIGNOFF PASS misima_sync: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Release 1.2, ``signoff/misima_sync_eco1.toml``::

  PASS  slack        36 of 36 items passed, 260 s
  PASS  frozen       7 of 7 items passed, 274 s
  PASS  equiv        6 of 6 items passed, 1059 s
  PASS  bench        12 of 12 items passed, 1254 s
  PASS  drc          3 of 3 items passed, 1370 s
  PASS  mutants      2 of 2 items passed, 1423 s
  PASS  gatesim      18 of 18 items passed, 1472 s
  PASS  rtl          7 of 7 items passed, 1540 s
  PASS  ir           2 of 2 items passed, 1762 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  faults       5 of 5 items passed, 63 s
  SIGNOFF PASS misima_sync_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

The release runs on the same build passed too, and each ``record`` check passed all 20 of its items against
``runs/signoff.csv``. Release 1.1's took 32 min 4 s and release 1.2's 29 min 29 s::

  PASS  faults       13 of 13 items passed, 707 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS misima_sync: 30 passed; not applicable: frozen, antenna, rebuilt, levels

  PASS  faults       5 of 5 items passed, 65 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS misima_sync_eco1: 31 passed; not applicable: antenna, rebuilt, levels

Nothing failed, so no sign-off item is pending.

The figures of both configurations are recorded in ``runs/signoff.csv``. Release 1.2's equal release 1.1's but
for the synthesis reference (39,833 cells from the patched source against 39,937), the wire length (321,417 um
against 321,385 um) and the timed endpoints (23,686 against 23,682). The drc check's default seed again ran the
deck on 36 of the 176 windows in both, and the project's window check passed on the other 36 of both GDS files.

Frozen base layers
==================

Sign-off's ``frozen`` check compared the changed DEF with release 1.1's final DEF, and the goals held its figures
to the plan::

  PASS  frozen       7 of 7 items passed
          pass ports: 0 changes
          pass pins: 0 changes
          pass pin_order: 0 changes
          pass outline: 0 changes
          pass placement: 0 changes
          pass base_layers: 0 changes
          pass clock_tree: 0 changes
  PASS  goals        8 of 8 items passed
          pass cells_added: 0 (at most 0)
          pass cells_removed: 0 (at most 0)
          pass cells_moved: 0 (at most 0)
          pass cells_resized: 0 (at most 0)
          pass nets_rerouted: 10 (at most 10)

The ECO stage's log names the ten rewired nets. Eight lost a pin or are new, and were routed anew on M2 to M4; the
scan enable (``net80``) and the reset condition (``net1663``) only gained a load and kept their wires with a
branch added. The router left 0 markers and 0 antenna faults. The changed DEF differs from release 1.1's in the
``NETS`` entries of these ten nets alone.

The GDS of the change was compared with release 1.1's layer by layer (``scripts/compare_gds_layers.py``). Every
base layer is unchanged. The masks that the change needs are those of the changed layers below. They reach M5 and
M6, because the wires taken off N and the trigger register's output reached them, and the router laid the
branches of the reset condition and the scan enable up to M6::

  layer            gds       kind      release    changed  shapes
  M1 drawing         19/0    metal     1025206    1025212  same
  M2 drawing         20/0    metal      662277     662299  changed
  V1 drawing         21/0    metal     1409001    1409007  changed
  V2 drawing         25/0    metal      233146     233155  changed
  M3 drawing         30/0    metal      475756     475792  changed
  V3 drawing         35/0    metal       87697      87711  changed
  M4 drawing         40/0    metal      190690     190704  changed
  V4 drawing         45/0    metal       52465      52460  changed
  M5 drawing         50/0    metal      101648     101643  changed
  V5 drawing         55/0    metal       16879      16880  changed
  M6 drawing         60/0    metal       36240      36242  changed
  V6 drawing         65/0    metal       17667      17667  same
  M7 drawing         70/0    metal       12201      12201  same
  base layers changed: none

M1 has six shapes more, which lie inside the cells' M1 pins, so its mask is unchanged. The 48 layers of the
report include every base layer, each the same.

Timing of the new logic
=======================

The worst paths of the whole design are release 1.1's, and every path through the new logic has margin. The
slacks below are sign-off's, from its timing tables of this run, with release 1.1's endpoints of the same name
beside them.

.. list-table::
   :header-rows: 1

   * - Endpoint (from)
     - Check
     - Release 1.1 (ps)
     - Release 1.2 (ps)
   * - trigger register D (``rst_n``)
     - setup, SS
     - 225.3
     - 173.1
   * - held register D (``rst_n``)
     - setup, SS
     - 
     - 223.9
   * - ``rpt_trigger`` output (trigger register)
     - setup, SS
     - 332.0
     - 319.9
   * - trigger register D (trig op register)
     - hold, FF
     - 26.7
     - 38.4
   * - held register D (trig op register)
     - hold, FF
     - 
     - 25.6
   * - held register SI (trigger register), shift link
     - hold, FF
     - 
     - 43.1
   * - ``g_register[14].value[9]`` SI (held register, before: trigger register), shift link
     - hold, FF
     - 31.7
     - 22.5
   * - ``rpt_trigger`` output (trigger register)
     - hold, FF
     - 87.4
     - 92.6

The path from ``rst_n`` lost 52 ps to the three gates and the detour through the cluster, as the plan expected.
The hold of the link from the held register to the next flop of the chain is 9 ps less than release 1.1's link,
because the held register's clock is on the trigger register's leaf and its output wire is longer; it keeps
14.5 ps over the 8 ps of uncertainty. The ECO stage's own report prints a hold slack of -26.7 ps at FF for the
whole design, at an SRAM write-data pin, from the router's timer with its own extraction. The same script gives
the same figure on release 1.1's database, and sign-off's timing, on its own extraction, gives +11.3 ps there and
everywhere.

No hold delay was needed, so the cluster's ``BUFx4`` and second ``INVx2`` stay free.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14, release 1.1
     - Run 15, release 1.2
   * - Setup at SS, ``func``
     - +5.1 ps
     - +5.1 ps, the same path
   * - Hold at FF
     - +11.3 ps
     - +11.3 ps, the same path
   * - Placed cells, spares apart
     - 46,419 and 840 spares
     - 46,419 and 840 spares, four of them taken
   * - Registers on the chains
     - 5,641 in chains of 706 and seven of 705
     - 5,642 in chains of 706, 706 and six of 705
   * - Nets
     - 49,338
     - 49,342, ten rewired
   * - Wire length
     - 321,385 um
     - 321,417 um
   * - Power at TT on the workload
     - 33.37 mW
     - 33.37 mW
   * - Static IR drop
     - 1.62% VDD, 1.24% VSS
     - 1.62% VDD, 1.24% VSS
   * - Cells' leakage at TT, states' average
     - 12.10 uW
     - 12.10 uW
   * - Clock skew at SS, mean insertion
     - 29.7 ps, 229.4 ps
     - 29.7 ps, 229.4 ps
   * - Cells of synthesis (the equivalence reference)
     - 39,937
     - 39,833, from the patched source
   * - Masks
     - 
     - M2 to M6 and V1 to V5

Checks of the change
====================

The change's own checks ran on its final design in ``make signoff`` and passed: clock skew and insertion at every
corner, the Vt mix (RVT 91.5%), leakage, the scan shift through chains of 706, 706 and six of 705 flops with the
held flop on chain 1 and chain 1 upright, the four-state reset check on the patched source and the changed
netlist, the spare check with the four taken spares named, the floorplan check with the taken list, the masks and
the hand-off views with their checks, the abstract byte for byte equal to release 1.1's, and the DRC window check
on the changed GDS. The testbench passed all nine runs in the four-state simulator on the patched source. In
sign-off, the bench, coverage (100% of lines, 98.6% of branches), mutants (30 of 30 and 20 of 20) and the gate
runs on the synthesized and the final netlist passed, and both equivalence checks passed against the patched
design: the final netlist was proved equal to the patched synthesis on all 5,642 registers, the held one matched
by its next state under its spare's name, and the comparison with the patched RTL left 2,407 of 17,407 compare
points to 64 random runs without a difference.

::

  spares: PASS the 4 taken cells are FIXED spare gates and flops of their named types
  spares: PASS every spare input is on a tie cell of its cluster except on the 4 taken spares, each flop's clock on the tree, and no output of an untaken spare drives anything
  scan: taken spare_x11y01_sdfh_0 is flop 636 of chain 1, after u_report_out.rpt_trigger$_SDFF_PP0_
  ok   chain lengths differ by at most one (706 706 705 705 705 705 705 705)
  ok   every one of 5641 scan flops is in a chain (5641), and none of 59 untaken spare flops (0)

Picture
=======

.. image:: 15_layout.png
   :width: 600
   :alt: routed layout of release 1.2 with the taken spares and rewired nets marked

.. image:: 15_layout_zoom.png
   :width: 600
   :alt: the cluster spare_x11y01 and the rewired nets

The whole layout, with every spare cluster in yellow, the four taken spares in red and the ten rewired nets in
orange, and below it the part from (102, 10) to (126, 24) um with only the rewired nets drawn
(``make -C flow -f eco1.mk eco1_pictures``).

What was not checked or is left
===============================

- The reach of each spare type is still measured over all spares, the four taken ones included. The square
  around ``spare_x11y01`` has no free ``NOR2x1`` or spare flop left, and the nearest ones are 18.1 um away.
- The wires of the two nets that lost a pin were taken off and routed anew, and the branches of the two nets
  that gained one were left to the router's layers. Trimming the stale branches in place and a layer range for
  the branches alone might have saved the M5, M6, V4 and V5 masks, and were not tried.
- ``make bench-faults`` was not run on the patched testbench. Its new checks were seen to fail on release 1.1's
  RTL and on a copy of the patched RTL with the held register left out of the reset.
- Sign-off's drc check ran the deck on 36 of the 176 windows of each layout, and the project's window check ran
  on the other 36 (``signoff/pending``). The latch-up rule is not judged in those windows.
