==================================
Run 07: first whole sign-off run
==================================

The design was rebuilt from a clean build folder with ``make layout views`` at commit ``f147878`` (RTL freeze,
outline 152.28 x 101.52 um) and the whole sign-off run followed: ``signoff run signoff/misima_sync.toml
--record``. The rebuild from synthesis to GDS, the project's checks and the views took 2 min 19 s on 8 threads,
and the sign-off run 14 min 14 s on 12 cores.

Verdict
=======

::

  PASS  placement    4 of 4 items passed, 37 s
  PASS  size         2 of 2 items passed, 40 s
          note: the design has 40011 of the 100000 cells planned
  PASS  equiv        6 of 6 items passed, 182 s
  PASS  slack        36 of 36 items passed, 324 s
  PASS  rtl          7 of 7 items passed, 522 s
          note: not a full proof: 2536 of 17440 compare points rest on 20000 random cycles
          (u_complex_mul.g_lane[0].imag_imag_high[10], ...)
  PASS  gatesim      18 of 18 items passed, 682 s
  PASS  drc          3 of 3 items passed, 700 s
          note: the deck ran on 36 of the die's 176 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 710 s
  PASS  ir           2 of 2 items passed, 847 s
  SIGNOFF PASS misima_sync: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst paths, setup at SS and hold at FF::

  Startpoint: u_decode.bundle[2]$_DFF_P_
  Endpoint: u_operand_net.g_vector[1].operand[103]$_DFF_P_
                                          0.0575   slack (MET)
  Startpoint: u_stream_in.g_queue[0].word[45]$_DFF_P_
  Endpoint: u_stream_in.g_queue[6].word[44]$_DFF_P_
                                          0.0135   slack (MET)

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06 (flow extraction)
     - Run 07 (sign-off)
   * - Setup slack, worst of both modes and corners
     - +40.7 ps
     - +57.5 ps
   * - Hold slack, worst
     - +14.8 ps
     - +13.5 ps
   * - Clock latency and skew at SS
     - 221.0 ps, 27.1 ps
     - 202.2 ps, 25.3 ps
   * - Placed cells, cell area
     - 46,508, 5,807 um2
     - 46,508, 5,807 um2
   * - Utilization (cells, taps and macros over the core)
     - 54.1%
     - 54.1%
   * - Power at TT on the workload, IR drop
     - not measured
     - 33.1 mW, 1.62% (11.4 mV)
   * - Router violations, DRC violations
     - 0
     - 0, 0 (29,164 markers in the 12 rules that stock blocks also break)
   * - Line and branch coverage
     - not measured
     - 100%, 98.6%
   * - Mutants caught
     - not measured
     - 30 of 30, 20 of 20 in control logic

Notes
=====

The worst setup path moved from the one-cycle loop (run 01) to the decode of the bundle register into the
operand registers, which keeps 57 ps. The worst hold paths are shifts within the sample queue at FF, which the
hold stage's 15 ps margin covers.

Several figures rest on estimates, as the run notes say: the SRAM macros have typical timing views only
(derated by 10%), their power is the specification's 1.5 and 2.5 mW added to their Liberty figures, the
activity comes from a simulation without cell delays, and the DRC deck ran on 36 of the die's 176 windows. The
equivalence of the routed netlist with the RTL is a full proof, but the RTL comparison rests on random cycles for
2,536 of 17,440 points in the multiplier, where synthesis restructured the partial products. Scan shift and the
four-state reset check are the project's own scripts (``make -f flow/backend.mk checks``), and both passed.

The testbench gained the ``conflicts`` case during this run, so lock, design, bench, coverage, mutants and gatesim
were run again on commit ``5f05be8`` (``--only ... --record``). All six passed with the same figures.
