======================================================================
Run 12: the flow's timing against sign-off's, and the recovery margins
======================================================================

The ECO and the leakage recovery timed the routed design on the router's own extraction, unless sign-off's SPEF
files were newer than the stage's database, and read setup worse than sign-off did. The recovery therefore kept
25 ps of setup margin. This run compares the two on one database, the final design of the build at commit
``d9d5685``, and moves the flow to sign-off's extraction.

Sign-off's parasitics and slack came from ``signoff run signoff/misima_sync.toml -D layout=FOLDER --only
parasitics,slack`` on a saved copy of that build. ``scripts/correlate_timing.tcl`` times the flow's session on its
own extraction and then on sign-off's SPEF, and compares the slack of sign-off's 200 worst setup endpoints at SS
and 200 worst hold endpoints at FF, endpoint by endpoint. ``scripts/spef_layers.py`` fits each layer's resistance
and capacitance per um from each net's total and its routed length per layer in the DEF, since a SPEF file holds
no layer. Both stop on a missing file, and ``spef_layers.py`` on a SPEF of another layout. ``make -C flow -f
backend.mk correlate`` runs them.

Slack
=====

Flow slack minus sign-off slack in ps over the 200 worst endpoints. Negative means the flow is more pessimistic.

.. list-table::
   :header-rows: 1

   * - Parasitics in the flow
     - Check
     - Mean
     - Standard deviation
     - Range
     - Worst slack, flow / sign-off
   * - Router's extraction
     - setup at SS
     - -12.5
     - 3.2
     - -22.4 to -7.0
     - 25.1 / 33.7
   * - Router's extraction
     - hold at FF
     - +0.7
     - 0.4
     - -0.6 to +2.3
     - 15.0 / 14.4
   * - Sign-off's extraction
     - setup at SS
     - -0.3
     - 0.5
     - -4.3 to +0.2
     - 33.5 / 33.7
   * - Sign-off's extraction
     - hold at FF
     - 0.0
     - 0.02
     - -0.1 to +0.1
     - 14.4 / 14.4

With sign-off's SPEF loaded, the flow's session agrees with sign-off, so the constraints, derates, clock
propagation and the reading of each corner's SPEF are not the cause.

Parasitics by layer
===================

.. list-table::
   :header-rows: 1

   * - Layer
     - Capacitance, router / sign-off
     - Resistance, router / sign-off
   * - M2
     - 1.196
     - 0.996
   * - M3
     - 1.094
     - 0.999
   * - M4
     - 1.085
     - 1.001
   * - M5
     - 1.082
     - 1.000
   * - M6
     - 1.014
     - 1.000
   * - M7
     - 0.996
     - 1.000

In total the router's extraction gives 60.7 pF against 55.7 pF (+9.0%), with 16.6 pF of coupling against 29.4 pF,
and 1.9% less resistance. The capacitance fit explains 98% of the variance of the net totals, the resistance fit
100%. Changing the layers' resistance and capacitance per um in the flow left the router's extraction unchanged to
six digits, and only its via resistance is taken from the flow's settings. Its own model options moved the total
capacitance, but the setting that matched it (+0.8%) still left the worst setup 3.3 ps short. The router's
extraction is a different engine reading the same rules file, and no setting of it reproduced sign-off's.
OpenROAD's extractor with the kit's rules and sign-off's per-cut via resistance gives per-net totals equal to
sign-off's SPEF, in about 50 s on one thread.

Fix
===

``flow/extract.tcl`` extracts a routed stage's DEF with OpenROAD, the kit's rules and the via resistance of
``flow/settings.tcl``. The ECO reads it for the routed design (``11_route_detail_rcx.spef``), the recovery for the
ECO's design (``12_eco_rcx.spef``), and the hand-off views for the final design. Neither stage looks at file dates
any more. ``check_parasitics`` in ``flow/load.tcl`` stops a stage when a driver of a connected net has no
parasitics or has them in part, which judges a SPEF by its content. It failed on the router's SPEF of the routed
design (852 drivers annotated in part), on a SPEF of an older layout (45,725) and on a SPEF with 49 nets removed.

Recovery margins
================

With sign-off's extraction, no endpoint under 100 ps of sign-off's setup slack read more than 0.3 ps better in
the flow, and the spread over the 200 worst was at most 1.4 ps. Hold read at most 1.1 ps better under 40 ps of
slack. The recovery now keeps 5 ps of setup and 5 ps of hold slack, and the specification's Vt and leakage section
derives the figures. The ECO keeps its 10 ps hold margin.

Both trials started from the same ECO database. R2 kept the router's extraction and R1 read sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before recovery
     - 25 ps, router's extraction
     - 5 ps, router's extraction (R2)
     - 5 ps, sign-off's extraction (R1)
   * - Cells to RVT, refused
     -
     - 4,282, 1,899
     - 4,601, 1,580
     - 4,808, 1,373
   * - Leakage at TT, cells
     - 12.20 uW
     - 9.84 uW
     - 9.58 uW
     - 9.44 uW
   * - RVT, LVT, SLVT of 46,934 cells
     - 78.5%, 21.5%, 0%
     - 87.6%, 12.4%, 0%
     - 88.3%, 11.7%, 0%
     - 88.7%, 11.3%, 0%
   * - Setup WNS at SS, flow
     -
     - 25.1 ps
     - 5.0 ps
     - 5.0 ps
   * - Setup WNS at SS, sign-off
     -
     - 33.7 ps
     - 12.8 ps
     - 5.05 ps
   * - Hold WNS at FF, sign-off
     -
     - 14.37 ps
     - 14.37 ps
     - 14.37 ps

On the router's extraction the flow's error grows as the recovery spends slack (mean -17.0 ps, spread 6.6 ps on
R1's design), so no fixed margin would have served. Leakage comes from ``scripts/leakage.tcl`` and the mix from
``scripts/vt_mix.py``. The trials' sign-off runs covered parasitics and slack only, in both modes.

Not explained: with the same SPEF the flow's session reads some output ports up to 30.6 ps worse and the
``rpt_ready`` path 7.7 ps better than sign-off, all with more than 140 ps of slack, and hold at a few gated
multiplier endpoints with more than 60 ps of slack differs by up to 8.5 ps.
