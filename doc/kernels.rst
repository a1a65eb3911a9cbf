===================
Misima-SYNC kernels
===================

The kernels are assembly programs in ``tests/cases``. You assemble them with ``model/asm.py`` and run them on
the reference model with ``model/misima.py``, which also takes the test vector streams. The detector is the kernel
that the throughput and power runs use, and it is handed over with the block.

Short-preamble detector
=======================

``detector.s`` finds 802.11a short preambles by delay and correlation. The short training symbol repeats every
16 samples, so a window in which each sample matches the one 16 earlier marks a preamble (IEEE Std 802.11a,
clause 17.3.3, PLCP preamble). For every sample ``n`` the kernel computes

.. code-block:: text

   c(n) = x(n) x*(n-16) / 2^15          C(n) = c(n-15) + ... + c(n)
   e(n) = |x(n)|^2 / 2^15               E(n) = e(n-31) + ... + e(n)

and compares ``|C|^2`` with ``threshold * P^2``, where ``P = E/2`` is the mean energy of the two 16-sample halves
that ``C`` spans. Because ``|C| <= P`` the metric ``|C|^2 / P^2`` stays at or below 1, so the falling edge of a
preamble gives no false peak. An ideal preamble gives a plateau of about 1 for the 129 samples in which both halves
lie inside it.

The running sums are kept with ``vtriang`` and ``vlevel``. Each vector adds ``c - c16`` to ``C`` and ``e - e32`` to
``E``, where ``c16`` and ``e32`` are recomputed from the samples 16 and 32 back instead of being stored. The sums
then stay exact, because every product is computed the same way both times.

Each multiply rounds, so the comparison made is

.. code-block:: text

   round(|C|^2 / 2^15)  >  round(round(E^2 / 2^15) * (p0 >> 2) / 2^15)

in every lane. The threshold is quartered because ``P`` is half of ``E``.

Scaling
-------

``E`` sums 32 values of ``|x|^2 / 2^15`` and must stay below 32768, so the sample magnitude must stay below 5792
(about -15 dBFS). Above that the running sums saturate, and the metric is wrong until the window has passed. The
test input uses preambles at an RMS magnitude of 4000, 2500 and 1500 in noise of RMS 300. At 4000, ``|C|^2`` is
1863 on the plateau, and at 1500 it is 37, which is about the smallest level at which the comparison still has a
useful resolution.

Parameters and state
--------------------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Use
   * - ``p0``
     - threshold on ``|C|^2 / P^2`` in Q1.15, read once at start (0x4000 for 0.5)

.. list-table::
   :header-rows: 1

   * - Resource
     - Use
   * - scratchpad 0 to 15
     - delay line of 16 vectors, cleared at start
   * - ``v3.0``, ``v3.1``, ``v3.2``, ``v3.3``
     - ``x``, ``x16``, ``x32``, threshold vector
   * - ``v1.0`` to ``v1.3``
     - ``c`` and ``c - c16``, ``c16``, ``C`` and its level, ``|C|^2`` and the margin
   * - ``v2.0`` to ``v2.3``
     - ``e`` and ``e - e32``, ``e32``, ``E`` and its level, ``E^2`` and ``threshold * P^2``
   * - ``r1``, ``r2``, ``r3``
     - store, 16-sample and 32-sample pointers, advanced with ``modi`` modulo 16
   * - ``r7``, ``r8``
     - above-threshold mask of this and the previous vector
   * - ``r12``, ``r13``
     - peak ``|C|^2`` and count of vectors above the threshold
   * - ``r14``
     - vectors to the next heartbeat

The store and the two loads of a vector use one bank, since the taps are 4 and 8 entries apart. They sit in
bundles 3, 1 and 2 of the loop, so the kernel never has a bank-conflict freeze.

Loop schedule
-------------

The steady loop takes 12 bundles a vector. It is software pipelined in three stages, so each pass holds stage 0
of vector ``k``, stage 1 of vector ``k-1`` (marked below) and the edge branch of vector ``k-2``. Every value is
read before the next write to its register issues, so the event handlers can add bundles without changing the
results.

.. list-table::
   :header-rows: 1

   * - Bundle
     - V1
     - V2
     - V3
     - S1
     - S2
   * - 0
     -
     -
     -
     - branch on an edge (k-2)
     - ``pinld x``
   * - 1
     -
     -
     - ``E^2`` times threshold (k-1)
     - ``rmax`` of ``|C|^2`` (k-1)
     - load ``x16``
   * - 2
     -
     -
     - ``e = x x*``
     - lane 3 of ``|C|^2`` (k-1)
     - load ``x32``
   * - 3
     -
     -
     - ``c = x x16*``
     - store ``x``
     - advance the store pointer
   * - 4
     - margin ``|C|^2 - threshold P^2`` (k-1)
     -
     - ``c16 = x16 x32*``
     - lane 3 of ``threshold P^2`` (k-1)
     - advance the 16-sample pointer
   * - 5
     -
     -
     - ``e32 = x32 x32*``
     - ``rmax`` of the margin (k-1)
     - advance the 32-sample pointer
   * - 6
     -
     -
     -
     - branch to the heartbeat
     - negate the margin (k-1)
   * - 7
     - ``c - c16``
     -
     -
     - metric report, plateau build only (k-1)
     - above mask (k-1)
   * - 8
     - ``C``
     - ``e - e32``
     -
     - edge (k-1)
     - mask the peak (k-1)
   * - 9
     - level of ``C``
     - ``E``
     - ``|C|^2``
     - ``j loop``
     - keep the mask (k-1)
   * - 10
     -
     - level of ``E``
     - ``E^2``
     - count vectors above (k-1)
     - track the peak (k-1)
   * - 11
     -
     -
     -
     - count down to the heartbeat
     -

A rising edge costs 6 more bundles and a falling edge 6, and the heartbeat costs 4 every 64 vectors. On the test
input the model measures 12.096 bundles a vector, which gives 300 MS/s at 900 MHz against the 180 MS/s that
20 cycles a vector allow. The first two passes evaluate cleared registers, so they report nothing.

Reports
-------

.. list-table::
   :header-rows: 1

   * - Bits 31:16
     - Bits 15:0
     - Pushed
   * - 0x0101
     - ``|C|^2`` of the first vector above the threshold
     - at a rising edge, with a trigger pulse
   * - 0x0102
     - largest ``|C|^2`` while above the threshold
     - at a falling edge
   * - 0x0103
     - vectors above the threshold
     - at a falling edge, after 0x0102
   * - 0x0104
     - status flags shifted left by 8, ORed with the bank-conflict freeze count
     - every 64 vectors

Bits 63:32 hold the sample index as usual. An edge in vector ``k`` is reported two passes later, with the sample
index ``4 (k + 3)``. On the test input
of 4000 samples the detector reports three detections, with a trigger each, three peaks and lengths of 36
vectors, and 15 heartbeats.

Plateau build
-------------

``detector_plateau.s`` defines ``PLATEAU`` and includes the detector. It also reports ``|C|^2`` and
``threshold * P^2`` of lane 3 for every vector, with the sample index ``4 (k + 2)`` for vector ``k``. The first
such report carries zeros from the pipeline fill. With the threshold at 0.5 an ideal preamble of RMS 4000 gives
1863 against 932. The vector generator checks these reports against the metric computed directly from the
samples.

Other programs
==============

.. list-table::
   :header-rows: 1

   * - Program
     - Use
   * - ``directed.s``
     - every vector and scalar operation at its edge values, ``modi`` wrap both ways, taken and untaken branches,
       a branch in a delay slot, results read inside and at the end of each latency, every pair of writes to one
       register file with the status flags, broadcast conflicts, same-bank and other-bank load and store pairs,
       ``pinld`` to ``vstore`` and ``vsub`` to ``rmax`` in consecutive bundles, and reserved operations
   * - ``stall.s``
     - a load and a multiply in flight while ``pinld`` waits, and a load in flight during a bank-conflict freeze,
       for the runs that hold the samples back by 1, 2 and 50 cycles
   * - ``restart_old.s``
     - a 20-bundle loop with loads, stores and multiplies in flight in every bundle, reporting once and never
       again, to be stopped by a program packet at any point
   * - ``restart_new.s``
     - the program that replaces it; each bundle adds its address plus one to ``r1``, and the reports show the
       order of the executed bundles and the vector writes they made
   * - ``reports_burst.s``
     - eight reports in consecutive bundles and a trigger for every vector, for report back-pressure
   * - ``random_bundles.py``
     - random straight-line programs that fill the program memory, with every register dumped by reports;
       branch targets are three bundles on so that the code stays straight whether a branch is taken or not

Every program sets each register and scratchpad entry before it reads it. The vector generator runs each case
twice, from zeros and from random contents, and fails if the reports differ.

Two-lane programs
=================

The two-lane derivative (specification, Two-lane derivative) runs the programs of ``tests/cases/lanes2`` in place of
those of the same name, and the others as they are, where a lane number n selects lane n mod 2. Its hand-off set
carries the two-lane forms.

.. list-table::
   :header-rows: 1

   * - Program
     - Two-lane form
   * - ``lanes2/detector.s``
     - lane 1 is the last lane of a vector, for the lane broadcast and the metric read; the delay line holds 32
       vectors, and the taps 16 and 32 samples back lie 8 and 16 vectors back; 12 bundles a vector, the sample
       index growing by two and the heartbeat every 128 samples
   * - ``lanes2/detector_plateau.s``
     - the plateau build of the two-lane detector
   * - ``lanes2/directed.s``
     - the directed program on eight vectors of two samples, checking lanes 0 and 1 and rotating by 3, since a
       rotation by 6 does nothing at two lanes
   * - ``lanes2/conflicts.s``
     - the conflicts program, and the scratchpad's upper half: distinct vectors stored at 44, 255, 256, 300 and 511
       and read back in reverse order, loads from 556 and -1 (which read 44 and 511), and a ``modi`` index with
       modulus 512 stepped through 510, 511, 0 and 1 and back, with a store and a load at each step; last, three V1
       results of the bundles fetched while a bank conflict freezes the core, which come from the program memory's
       held word

An address that loses bit 8 changes five of the conflicts program's 21 reports. The vector generator writes the
two-lane vectors with ``python3 model/gen_vectors.py --lanes 2`` in the derivative's copy.
