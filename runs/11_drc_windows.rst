===============================================
Run 11: the DRC deck on every window of the die
===============================================

Sign-off's drc check runs the platform's KLayout deck on 36 of the die's 176 windows (a 16 x 11 grid of 9.52 x
9.23 um cells), and ``--seed`` draws another set. This run finds which windows the seeds reach, runs the check in
full on a set of seeds that reaches all of them, and checks the windows that no seed draws with the same deck by a
script of the project's own. The database is the final design of the build at commit ``b5a8793``. Its DEF is
the same file as that of run 13, and KLayout's layout comparison finds no difference between the two GDS files,
which differ only in their time stamps.

Windows drawn
=============

The check cuts each drawn window into its own GDS file before it runs the deck. The windows of seeds 1 to 120 were
read from those files, with each run stopped once its cuts were written. The draw is weighted by what a window
holds. It reached 139 windows by seed 60 and only one more, (1, 2), by seed 120, and 36 windows were drawn by no
seed.

.. list-table::
   :header-rows: 1

   * - Windows (column, row)
     - Count
     - What they hold
   * - (0, 0) to (0, 3), (1, 1), (1, 3)
     - 6
     - the program memory macros in the south-west corner
   * - (0, 8) to (0, 10), (1, 9), (1, 10), (4, 9) to (6, 10), (9, 9) to (11, 10)
     - 17
     - the four scratchpad macros along the north edge
   * - (12, 8) to (15, 10)
     - 12
     - the monitor keep-out, with M8 and M9 straps alone
   * - (14, 0)
     - 1
     - the south-east corner, fill and 8 logic cells

The SRAM macros have no layout in the GDS and the check takes them as their LEF pins, so these windows hold little
besides the straps, the pins and the wires that reach them.

Sign-off runs
=============

The check then ran in full for the 14 seeds that a greedy cover picked, ``signoff run signoff/misima_sync.toml
--only drc --seed N -j 4``, which together reach the 140 drawn windows. Every run passed::

  PASS  drc          3 of 3 items passed, 660 s
        note: the deck ran on 36 of the die's 176 windows; --seed draws others
        note: 27677 markers lie in 12 rules that stock blocks break too, and are not judged

.. list-table::
   :header-rows: 1

   * - Seeds
     - Windows, new / total
     - Violations
     - Stock markers
   * - 1, 56, 12, 2
     - 36, 31, 23, 15 / 105
     - 0
     - 27,677, 29,440, 29,438, 29,507
   * - 71, 90, 9, 10
     - 11, 8, 5, 2 / 131
     - 0
     - 29,119, 26,789, 28,065, 30,217
   * - 37, 47, 57, 33, 58, 113
     - 2, 2, 2, 1, 1, 1 / 140
     - 0
     - 28,569, 29,738, 29,112, 30,128, 29,593, 28,992

The stock markers fall in 13 rules: ``LIG.LISD.S.7``, ``LIG.S.4-5``, ``M1.S.2``, ``M4.S.3``, ``M4.S.4``,
``M4.S.5``, ``M5.S.5``, ``V0.S.1`` and the via enclosure rules ``V2.M3.AUX.2`` and ``V4.M5.AUX.2`` to
``V7.M8.AUX.2``. ``LIG.LISD.S.7`` appeared in four of the 14 runs only, with 20 markers in all.

The windows that no seed draws
==============================

``scripts/drc_windows.py`` cuts each window listed in ``flow/drc_windows.txt`` with a halo of 1 um, runs the
platform's deck (``$FLOW_HOME/platforms/asap7/drc/asap7.lydrc``) on the cut, and counts the markers whose centre
lies inside the window. It fails on a marker of any rule that is not in ``flow/drc_stock_rules.txt``, the 13 rules
above, and on a cut whose deck run gives no report. ``ACTIVE.LUP.1`` is reported but not judged, because the rule
looks 30 um for a tap, and a cut of 11 um has none at its edges. ``make drc-windows`` runs it, and it is part of
``make signoff``.

On the 36 windows it passed, in 10 min on 4 jobs::

  pass window_13_9 (123.73, 83.06) to (133.25, 92.29): no markers
  pass window_14_0 (133.25, 0.00) to (142.76, 9.23): ACTIVE.LUP.1 2, V2.M3.AUX.2 70, V4.M5.AUX.2 140, ...
  markers by rule: ACTIVE.LUP.1 2, M4.S.5 2, M5.S.5 2, V2.M3.AUX.2 100, V4.M5.AUX.2 2018, V5.M6.AUX.2 555,
  V6.M7.AUX.2 1617, V7.M8.AUX.2 7476
  result: PASS

The keep-out's 12 windows have no marker. On the drawn window (6, 6), cut the same way, the script counted as many
markers as sign-off's run of seed 1 for every rule but ``V7.M8.AUX.2`` (329 against 336), whose markers on the
window's edge fall to one side or the other. It also found 2 ``ACTIVE.LUP.1`` markers there that sign-off's run
does not give.

Two M3 squares of 100 nm drawn 8 nm apart in window (13, 9) make it fail with ``M3.S.1``. That is the
``drc_window_spacing`` fault of the sign-off configuration.

What is left
============

No marker outside the stock rules was found, so nothing in the layout was changed. The 36 windows are checked only
by the project's script, not by sign-off's drc check, and ``signoff/pending`` lists them with a 'tool:' reason. The
latch-up rule is not judged in those windows. The windows were read from the check's own cuts, and a later version
of the command may draw other windows for the same seed.
