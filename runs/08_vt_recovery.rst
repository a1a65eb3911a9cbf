===========================
Run 08: leakage recovery
===========================

The design of run 07 signed off with 10,040 LVT cells (21.6%) and 12.41 uW of cell leakage at TT. The new stage
``13_vt`` (``flow/vt_recovery.tcl``) reads the ECO's routed design with the SS and FF libraries of all three
flavours, and with sign-off's parasitics of each corner, which were newer than the ECO's design. It then sets LVT
cells to their RVT twins. The twins have the same footprint and pins, so the routing stands and only the GDS
changes. The stage swaps in batches of 256 cells, in order of setup slack with the most slack first. After each
batch the timer updates incrementally, and a batch that leaves less than 25 ps of setup slack, less than 5 ps of
hold slack or a new slew or load miss is put back and halved until the cells that break the margin are found.
The margins are taken over both corners.

Some LVT cells are never swapped. The stage traces the timing graph forward from the outputs of the
``u_operand_net`` operand registers and back from their D pins, and every cell whose output lies on both traces
is on the one-cycle loop. Those cells stay LVT, and so do the operand registers. It also keeps the cells whose
outputs carry the clock, and the drivers of ``scan_en``, whose slew the functional timing does not see because
of its case analysis. The stage stops if any cell it holds is not found in the database. This check failed
(960 cells missing) on a copy of the script that looked the registers up by their escaped database names.

The stage printed::

  vt: before, setup WNS 57.6 ps, hold WNS 13.5 ps, 0 slew or load misses
  vt: 6265 LVT cells to try, held as LVT: loop 3263 clock 507 scan_enable 5
  vt: after, 4758 cells to RVT, 1507 refused in 5053 checks; setup WNS 25.0 ps, hold WNS 13.5 ps, 0 slew or load misses
  stage 13_vt: 77.7 s

Of the 5,282 LVT cells left, 3,263 are on the loop (412 of them operand registers), 507 drive the clock tree, 5
drive the scan enable and 1,507 were refused at the margin. The worst setup path now runs from an operand register
into the first stage of the complex multiplier. The clock tree is unchanged, with 27.1 ps of skew at SS in the
flow's check as before.

The layout stages up to the ECO were not run again. ``flow/load.tcl`` had changed only in its title comment
since run 07's build, so ``make -C flow -f backend.mk backend`` was given ``-o`` with that file's full path. Make
then restarted at the new stage and went on with the GDS, the picture and the project's checks, all of which
passed (1 min 53 s on 8 threads). The sign-off groups then ran with ``signoff run signoff/misima_sync.toml --only
slack,electrical,clocks,routing,drc,lvs,power,ir,equiv,placement -j 12 --out build/signoff/vt_check`` in 9 min 23 s.
All ten passed::

  PASS  slack        36 of 36 items passed, 184 s
  setup/func/SS  0.025058 ns (at least 0), u_operand_net.g_vector[5].operand[114]$_DFF_P_/QN to u_complex_mul.g_lane[3].real_imag_low[23]$_DFF_P_/D
  hold/func/FF   0.013471 ns (at least 0), u_stream_in.g_queue[0].word[45]$_DFF_P_/QN to u_stream_in.g_queue[6].word[44]$_DFF_P_/SI
  SIGNOFF PARTIAL misima_sync (not signed off): 10 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07 (``12_eco``)
     - Run 08 (``13_vt``)
   * - Leakage at TT, cells
     - 12.41 uW
     - 9.83 uW
   * - Leakage at TT, with the SRAM macros
     - 785.81 uW
     - 783.23 uW
   * - RVT, LVT, SLVT of 46,508 cells
     - 78.4%, 21.6%, 0%
     - 88.6%, 11.4%, 0%
   * - Setup WNS at SS (sign-off)
     - +57.5 ps
     - +25.1 ps
   * - Hold WNS at FF (sign-off)
     - +13.5 ps
     - +13.5 ps
   * - Slew and load misses (sign-off, both modes)
     - 0
     - 0
   * - Clock latency and skew at SS (sign-off)
     - 202.2 ps, 25.3 ps
     - 202.2 ps, 25.3 ps
   * - Power at TT on the workload, IR drop
     - 33.1 mW, 1.62%
     - 33.1 mW, 1.62%
   * - Router and DRC violations
     - 0, 0
     - 0, 0 (29,164 markers in the 12 stock rules)

The leakage figures come from ``scripts/leakage.tcl`` on each design and rest on the TT Liberty of the cells and
the SRAMs' typical views. The cells' leakage fell by 20.8%.

Not checked
===========

From a clean build the sign-off parasitics are older than the ECO's design, so the stage times on the ECO's own
extraction, which reads setup about 17 ps worse than sign-off. A trial on the same design with the flow's parasitics
swapped 4,526 cells, left 9.99 uW and 88.1% RVT, and kept 25.0 ps of setup slack in the flow's timing. That design
was not run through sign-off. The stage times only the functional mode. Shift mode was left to sign-off's slack
check, which passed. The DRC deck ran on 36 of the die's 176 windows, so implant rules at the new RVT and LVT
boundaries were checked there only. The netlist's function did not change, and equivalence passed, so the
testbench, gate-level simulation, coverage and mutant groups were not run again, nor was a whole sign-off run.
