======================================================
Run 09: whole sign-off run after the leakage recovery
======================================================

The design was rebuilt from an empty build folder with ``make layout views`` at commit ``3fb9c89``, which adds
the leakage recovery stage after the ECO, and the whole sign-off run followed with ``--record``. The rebuild took
3 min 11 s on 8 threads and the sign-off run 13 min 49 s on 12 cores.

In a clean build the recovery times with the flow's own extraction, since no sign-off parasitics newer than the
ECO exist. That reads setup about 17 ps worse than sign-off, so the stage swapped 4,526 cells, fewer than the
4,758 of run 08, which had sign-off's parasitics of run 07 at hand::

  vt: before, setup WNS 40.7 ps, hold WNS 14.8 ps, 0 slew or load misses
  vt: 6265 LVT cells to try, held as LVT: loop 3263 clock 507 scan_enable 5
  vt: after, 4526 cells to RVT, 1739 refused in 5849 checks; setup WNS 25.0 ps, hold WNS 14.8 ps, 0 slew or load misses
  leakage at TT, 13_vt: cells 9.99 uW (46508 cells), SRAM macros 773.40 uW, total 783.39 uW

Verdict::

  PASS  slack        36 of 36 items passed, 175 s
  PASS  rtl          7 of 7 items passed, 728 s
  PASS  mutants      2 of 2 items passed, 694 s
  PASS  ir           2 of 2 items passed, 821 s
  SIGNOFF PASS misima_sync: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  Startpoint: u_complex_mul.g_lane[3].imag_real_high[8]$_DFF_P_
  Endpoint: u_complex_mul.g_lane[3].imag_result[17]$_DFF_P_
                                          0.0315   slack (MET)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07 (before recovery)
     - Run 09 (after recovery)
   * - Setup slack, worst of both modes and corners
     - +57.5 ps
     - +31.5 ps
   * - Hold slack, worst
     - +13.5 ps
     - +13.5 ps
   * - RVT, LVT, SLVT share of cells
     - 78.4%, 21.6%, 0%
     - 88.1%, 11.9%, 0%
   * - Leakage at TT, cells (``scripts/leakage.tcl``)
     - 12.41 uW
     - 9.99 uW
   * - Leakage at TT, sign-off's power check (cells and SRAMs)
     - 786.6 uW
     - 784.0 uW
   * - Power at TT on the workload
     - 33.14 mW
     - 33.10 mW
   * - IR drop
     - 1.62%
     - 1.62%
   * - Clock latency and skew at SS
     - 202.2 ps, 25.3 ps
     - 202.2 ps, 25.3 ps

The worst setup path moved into the multiplier's middle stage, which the recovery slowed down to its 25 ps margin
as measured by the flow. The leakage of the SRAM models (773 uW) dominates the block's total, so the cells' 20%
saving moves the total by 0.3%. The project's own checks (skew at every corner, Vt mix, scan shift and the
four-state reset check) passed in the rebuild. The recovery times only the functional mode, and shift mode was
left to sign-off, which passed it.
