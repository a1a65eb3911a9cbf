=============================================
Run 16: the 1.0 GHz grade on the working build
=============================================

The three builds were made at commit ``57c499d`` on the working checkout with ``make -j 3 layout eco1-layout
grade-layout`` and ``make -j 3 signoff-builds``. Release 1.1's and release 1.2's final DEFs are equal byte for
byte to run 15's (MD5 ``7fb4ab1755a3`` and ``c28a6c3ad93f``). Release 1.1's GDS, now written without dates, has
MD5 ``cc4d6fc6f8ea`` on every rebuild. The grade's sign-off configuration then ran once, without ``--record``.
This is not the release run of release 1.3, which is still to be made from a clean checkout.

.. image:: 16_layout.png
   :width: 480
   :alt: routed layout of the 1.0 GHz grade

Sign-off of the grade
=====================

``signoff run signoff/misima_sync_1ghz.toml`` passed 28 checks and failed two::

  PASS  slack        36 of 36 items passed, 492 s
  PASS  equiv        6 of 6 items passed, 338 s
  PASS  drc          3 of 3 items passed, 1136 s
  PASS  ir           2 of 2 items passed, 1469 s
  FAIL  faults       12 of 13 items passed, 694 s
          fail report_valid_unreset: the command exited with 0 and did not print 'a control output was unknown'
  ERROR record       0 of 1 items passed, 0 s
  SIGNOFF FAIL misima_sync_1ghz (not signed off): 28 passed; failed: faults, record

The grade's source list holds absolute paths, so the reset check in sign-off's copy read the unchanged sources of
the working checkout and passed. Commit ``28ba586`` points the copy's list at the copy, and ``signoff run --only faults`` then passed 13 of 13 faults, the reset fault among them (930 s). The ``record`` check fails
until a run with ``--record`` writes the grade's rows. Both stay open.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15, release 1.2 at 900 MHz
     - Run 16, the grade at 1.0 GHz
   * - Setup slack at SS
     - +5.1 ps
     - +4.7 ps, ``u_operand_net.g_vector[4].operand[127]`` to ``u_complex_mul.g_lane[3].imag_imag_low[23]``
   * - Hold slack at FF
     - +11.3 ps
     - +14.6 ps, scan link ``u_operand_net.g_vector[5].operand[17]`` to ``g_vector[4].operand[28]``
   * - Vt mix (RVT, LVT, SLVT)
     - 91.5%, 8.5%, 0% of 47,259
     - 85.8%, 14.2%, 0% of 48,397
   * - Cell leakage at TT, Liberty states' average, before and after the recovery
     - 15.86 and 12.10 uW
     - 17.04 and 12.87 uW
   * - Cell leakage at TT, timer, after the recovery
     - 9.46 uW
     - 9.95 uW
   * - Clock tree at SS, mean insertion and skew
     - 229.4 ps, 29.7 ps
     - 234.9 ps, 28.3 ps
   * - IR drop at TT, VDD and VSS
     - 1.62%, 1.24%
     - 1.79%, 1.38%
   * - Power at TT on the workload
     - 33.4 mW
     - 36.8 mW
   * - Throughput
     - 12.1 cycles a vector, 297.6 MS/s
     - 12.1 cycles a vector, 330.6 MS/s

The grade's timing models read the setup of ``rpt_ready`` up to 4.7 ps better than the routed design, so the views
pad that constraint (4.74 ps at SS, 2.52 at TT, 1.05 at FF) and then pass the Liberty check at every corner.
