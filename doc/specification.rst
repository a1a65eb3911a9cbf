=========================
Misima-SYNC specification
=========================

Misima-SYNC is the packet-detection and coarse-timing processor of one receive chain of the modem. It is a
five-slot VLIW vector processor with three vector slots (V1, V2, V3) and two scalar slots (S1, S2), and it runs
delay-and-correlate kernels such as the 802.11a short-preamble detector on a stream of complex samples. Samples and
configuration arrive on one 64-bit stream on the west edge, and detection reports leave on a 64-bit stream with a
start-of-packet trigger on the east edge. The block is hardened as one flat ASAP7 macro, ``misima_sync``, that
runs at 900 MHz at the SS corner.

The operation set follows Schuster et al., "Design of a Low Power Pre-Synchronization ASIP for Multimode SDR
Terminals", sections 2.1 to 2.5. The ports and registers that you see from outside are listed in the interface
description (Misima-SYNC interface). The reference model (``model/misima.py``) is bit-exact with this document at
instruction level.

Data formats
============

Samples and every arithmetic value are 16-bit two's complement numbers in Q1.15. A complex sample holds its real
part in bits 15:0 and its imaginary part in bits 31:16. A vector holds ``LANES`` complex samples, lane ``i`` in bits
``32i+31:32i``, so a vector is 128 bits wide at the planned four lanes. ``LANES`` may be 2, 4 or 8. The block is
built with 4, and the two-lane derivative with 2 (Two-lane derivative).

The scratchpad holds 4 KB at every lane count: 1024 / ``LANES`` vectors (512 at two lanes, 256 at four, 128 at
eight), so a scratchpad address has A = log2(1024 / ``LANES``) bits (9, 8 and 7).

``sat(x)`` below clamps an integer to the range -32768 to 32767. Saturation is applied once, to the exact result.

Architectural state
===================

.. list-table::
   :header-rows: 1

   * - State
     - Contents
     - After reset
     - After a restart
   * - Vector register files 1, 2, 3
     - four vectors each (``v1.0`` to ``v3.3``)
     - undefined
     - kept
   * - Scalar register file
     - sixteen 16-bit registers ``r0`` to ``r15``; ``r0`` always reads 0 and ignores writes
     - undefined
     - kept
   * - Parameter registers
     - sixteen 16-bit values ``p0`` to ``p15``, written by parameter packets
     - 0
     - kept
   * - Scratchpad
     - 4 KB, 1024 / ``LANES`` vectors in two banks; the bank is address bit 0
     - undefined
     - kept
   * - Program memory
     - 256 bundles of 96 bits
     - undefined
     - kept
   * - Sample queue
     - up to ``4 * LANES`` samples waiting for ``pinld``
     - empty
     - emptied by the stop
   * - Report path
     - up to four 64-bit words waiting for ``rpt_ready``
     - empty
     - kept
   * - Sample index
     - 32-bit count of samples taken by ``pinld``
     - 0
     - 0
   * - Status flags
     - bit 0 write collision, bit 1 broadcast conflict, both sticky
     - 0
     - kept
   * - Counters
     - 16-bit saturating counts of dropped samples, skipped packets and bank-conflict freezes
     - 0
     - kept
   * - Program counter
     - next bundle address
     - stopped
     - 0

Bundle encoding
===============

A bundle is 96 bits wide. Each slot has a fixed field, and an all-zero field is a no-operation.

.. list-table::
   :header-rows: 1

   * - Slot
     - Bits
     - Fields (most significant first)
   * - V1
     - 16:0
     - op[4:0], d[3:0], a[3:0], b[3:0]
   * - V2
     - 33:17
     - op[4:0], d[3:0], a[3:0], b[3:0]
   * - V3
     - 47:34
     - op[1:0], d[3:0], a[3:0], b[3:0]
   * - S1
     - 71:48
     - op[4:0], f1[3:0], f2[3:0], f3[10:0]
   * - S2
     - 95:72
     - op[4:0], f1[3:0], f2[3:0], f3[10:0]

Bits 63:0 of a bundle are stored in the 256 x 64 program macro and bits 95:64 in the 256 x 32 macro.

Vector register names
---------------------

A 4-bit vector field names file ``n`` and register ``m`` as ``4n + m``, so codes 4 to 15 are ``v1.0`` to
``v3.3``. Codes 0 to 3 name no register. As a source they read the zero vector, and as a destination they write
nothing.

Each vector slot reads its own file through two local ports (slot V1 reads file 1, V2 file 2, V3 file 3). Every
other vector read goes through the broadcast port of the file named. This includes a vector slot reading another
slot's file and slot S1 reading a vector. Each broadcast port reads one register per bundle. When several readers
name one file through its broadcast port, the port reads the register named by the first of them in the order
V1 a, V1 b, V2 a, V2 b, V3 a, V3 b, S1, and every one of them receives that register. Status bit 1 is then set.
Only fields that an operation reads count as readers. A reserved operation reads no field.

Vector slots V1 and V2
----------------------

Both slots run the same operations. Components are computed separately, real and imaginary, and ``n`` is the
4-bit ``b`` field read as an unsigned number.

.. list-table::
   :header-rows: 1

   * - op
     - Mnemonic
     - Result in every lane ``i``
   * - 0
     - ``vnop``
     - no write
   * - 1
     - ``vmov d, a``
     - ``a[i]``
   * - 2
     - ``vadd d, a, b``
     - ``sat(a[i] + b[i])``
   * - 3
     - ``vsub d, a, b``
     - ``sat(a[i] - b[i])``
   * - 4
     - ``vasr d, a, #n``
     - ``a[i] >> n``, arithmetic, no rounding
   * - 5
     - ``vlsl d, a, #n``
     - ``sat(a[i] * 2^n)``
   * - 6
     - ``vand d, a, b``
     - bitwise AND of the 32-bit lanes
   * - 7
     - ``vor d, a, b``
     - bitwise OR
   * - 8
     - ``vxor d, a, b``
     - bitwise exclusive OR
   * - 9
     - ``vcon d, a``
     - real ``a[i].re``, imaginary ``sat(-a[i].im)``
   * - 10
     - ``vrot d, a, #n``
     - ``a[(i + n) mod LANES]``
   * - 11
     - ``vtriang d, a, b``
     - ``sat(a[0] + ... + a[i] + b[i])``, summed at full precision
   * - 12
     - ``vlevel d, a, #n``
     - ``a[n mod LANES]``
   * - 13
     - ``vreal d, a``
     - real ``a[i].re``, imaginary 0
   * - 14
     - ``vimag d, a``
     - real ``a[i].im``, imaginary 0
   * - 15 to 31
     - reserved
     - no write

``vtriang`` and ``vlevel`` together keep a running sum across vectors. For a sum ``s`` of the values ``x``, the
pair ``t = vlevel s, #LANES-1`` and ``s = vtriang x, t`` gives in each lane the sum up to that sample.

Vector slot V3
--------------

V3 is the complex multiplier. With ``a = ar + j ai`` and ``b = br + j bi`` in one lane, the products are summed at
full precision, 2^14 is added, and the sum is shifted right by 15 (arithmetic) and saturated:

.. list-table::
   :header-rows: 1

   * - op
     - Mnemonic
     - Real part
     - Imaginary part
   * - 0
     - ``cnop``
     - no write
     -
   * - 1
     - ``vcml d, a, b``
     - ``sat((ar*br - ai*bi + 2^14) >> 15)``
     - ``sat((ar*bi + ai*br + 2^14) >> 15)``
   * - 2
     - ``vcmc d, a, b``
     - ``sat((ar*br + ai*bi + 2^14) >> 15)``
     - ``sat((ai*br - ar*bi + 2^14) >> 15)``
   * - 3
     - reserved
     - no write
     -

``vcmc`` multiplies by the conjugate of ``b``. ``vcmc d, a, a`` gives the power ``|a|^2`` in the real part and
exactly 0 in the imaginary part.

Scalar slots S1 and S2
----------------------

Scalar operands ``rd``, ``rs`` and ``rt`` are 4-bit register numbers. Unless a row says otherwise, ``rd`` is
``f1``, ``rs`` is ``f2``, ``rt`` is ``f3[10:7]``, ``imm`` is ``f3`` read as a signed 11-bit number, and ``k`` is
``f3[3:0]`` read as an unsigned number. Comparisons are signed. Both slots run operations 0 to 15.

.. list-table::
   :header-rows: 1

   * - op
     - Mnemonic
     - Result
   * - 0
     - ``nop``
     - no write
   * - 1
     - ``add rd, rs, rt``
     - ``sat(rs + rt)``
   * - 2
     - ``sub rd, rs, rt``
     - ``sat(rs - rt)``
   * - 3
     - ``addi rd, rs, #imm``
     - ``sat(rs + imm)``
   * - 4
     - ``and rd, rs, rt``
     - bitwise AND
   * - 5
     - ``or rd, rs, rt``
     - bitwise OR
   * - 6
     - ``xor rd, rs, rt``
     - bitwise exclusive OR
   * - 7
     - ``lsl rd, rs, #k``
     - ``rs`` shifted left by ``k``, zeros in, upper bits lost
   * - 8
     - ``asr rd, rs, #k``
     - ``rs`` shifted right by ``k``, arithmetic
   * - 9
     - ``max rd, rs, rt``
     - the larger
   * - 10
     - ``min rd, rs, rt``
     - the smaller
   * - 11
     - ``par rd, #k``
     - parameter register ``p[k]``
   * - 12
     - ``stat rd, #k``
     - ``k`` = 0 status flags, 1 dropped samples, 2 skipped packets, 3 sample index bits 15:0, 4 bank-conflict
       freezes, others 0
   * - 13 to 15
     - reserved
     - no write

Slot S1 adds branches, the store, vector evaluation, reports and the trigger. The vector source ``vs`` is ``f2``
and is read through a broadcast port. The branch target is ``f3[7:0]``, and the compared registers are ``rs = f1``
and ``rt = f2``.

.. list-table::
   :header-rows: 1

   * - op
     - Mnemonic
     - Action
   * - 16
     - ``beq rs, rt, target``
     - branch if equal
   * - 17
     - ``bne rs, rt, target``
     - branch if not equal
   * - 18
     - ``blt rs, rt, target``
     - branch if ``rs < rt``
   * - 19
     - ``bge rs, rt, target``
     - branch if ``rs >= rt``
   * - 20
     - ``j target``
     - branch always
   * - 21
     - ``vstore rs, vs``
     - store ``vs`` at scratchpad address ``rs[A-1:0]``; here ``rs`` is ``f1``
   * - 22
     - ``rmax rd, vs``
     - largest real part of the lanes
   * - 23
     - ``imax rd, vs``
     - largest imaginary part
   * - 24
     - ``rgrep rd, vs, #lane``
     - real part of lane ``f3[2:0] mod LANES``
   * - 25
     - ``igrep rd, vs, #lane``
     - imaginary part of that lane
   * - 26
     - ``report rs, rt``
     - push the report word (sample index, ``rs``, ``rt``); here ``rs`` is ``f2``
   * - 27
     - ``trig``
     - raise ``rpt_trigger`` for two cycles (Report stream)
   * - 28 to 31
     - reserved
     - nothing

Slot S2 adds modulo indexing, the load and the two vector generators. The vector destination ``vd`` is ``f1``.

.. list-table::
   :header-rows: 1

   * - op
     - Mnemonic
     - Action
   * - 16
     - ``modi rd, rs, rt, #imm7``
     - ``t = rs + imm7`` (``f3[6:0]``, signed); result ``t - rt`` if ``t >= rt``, ``t + rt`` if ``t < 0``,
       else ``t``, computed in 17 bits and kept to 16
   * - 17
     - ``vload vd, rs``
     - load the vector at scratchpad address ``rs[A-1:0]``
   * - 18
     - ``spread vd, rs, rt``
     - every lane gets real part ``rs`` and imaginary part ``rt``
   * - 19
     - ``pinld vd``
     - take the oldest ``LANES`` samples of the sample queue, the oldest into lane 0
   * - 20 to 31
     - reserved
     - nothing

The report word of ``report rs, rt`` holds the sample index in bits 63:32, ``rs`` in bits 31:16 and ``rt`` in bits
15:0. The sample index counts the samples taken by ``pinld`` in earlier bundles since the last restart. Because
``pinld`` takes whole vectors, its low log2(lanes) bits are always 0, and the report path stores and drives them as
constants.

Execution
=========

Latencies
---------

Bundles issue in order, one per cycle unless the core is frozen. Latencies are exposed to the program and are
counted in issued bundles, so a stall never changes what a program computes.

.. list-table::
   :header-rows: 1

   * - Result
     - First bundle that reads it
   * - V1, V2, S1 and S2 results, ``spread`` and ``pinld``
     - the next bundle
   * - ``vload``
     - two bundles after the load
   * - V3 (complex multiply)
     - three bundles after the multiply
   * - ``vstore``
     - a load in any later bundle; a load in the same bundle reads the old vector
   * - parameter packets
     - a ``par`` in a cycle after the write; a ``par`` in the cycle of the write reads the old value

A bundle that reads a register before a result is due reads the old contents, and the reference model does the
same. A taken branch is followed by its two delay slots, the two bundles after it, and then by the target. A
branch in a delay slot is resolved in the same way, counted from its own position, so ``A: j X`` followed by
``A+1: j Y`` executes ``A``, ``A+1``, ``A+2``, ``X``, ``Y``, ``Y+1`` and on.

Write ports
-----------

Each vector register file takes one write a cycle. Writes that are due to one file in the same cycle are resolved
by a fixed priority, oldest bundle first: a V3 result (issued two bundles earlier), then returning load data
(issued one bundle earlier), then the current bundle's V1, V2 and S2 results in that order. The others are
dropped, the winner is also the value forwarded, and status bit 0 is set. When S1 and S2 write the same scalar
register, S2 wins and nothing is flagged.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - FE1
     - next program counter selected and presented to the program memory
   * - FE2
     - program memory read, bundle register loaded
   * - DE
     - decode, register reads, every operand register loaded through the forwarding multiplexers, scratchpad
       addresses registered
   * - EX
     - V1, V2, S1 and S2 execute; scratchpad accessed; branches resolved; results written and forwarded at the end
   * - EX2
     - load data returned, written and forwarded at the end
   * - EX1 to EX3
     - V3 multiply in three stages, written and forwarded at the end of EX3

Every vector operand register, including those of slot S1 and the store data, is loaded through the forwarding
multiplexers from the results written at the end of the current cycle. A taken branch selects the target in FE1
while it is in EX, so the two bundles behind it in FE2 and DE are its delay slots. A multiply's operands are
captured at the end of DE, and its result is written three cycles later, inside the five cycles that the kernels
allow.

The freeze
----------

One freeze signal stops every pipeline register and every operation in flight, the multiplier stages included.
Every cause is computed from registered state:

- ``pinld`` in EX while fewer than ``LANES`` samples are queued;
- ``report`` in EX while the report path holds four words;
- for one cycle, a ``vload`` and a ``vstore`` in EX on the same bank;
- a configuration stop, while a program packet is written or the core is stopped.

The freeze drives the enables of the clock gates, so a core that waits for samples has its clocks stopped. Side
effects of a bundle (register writes, the store, the report push, the trigger, the sample pop) happen only at the
end of its last EX cycle.

A frozen stage gives its memory no new access. The wrapper of each memory captures the word read into a hold
register in the first frozen cycle after the read, and the stage reads the hold register until it moves on. This
covers the bundle in FE2 and load data in EX2, whatever the macro's output does on idle cycles. The power recovery
gates each macro's clock and has no hold register in the program memory (Power recovery).

In a bank conflict the load accesses the macro in the frozen cycle and the store in the next cycle. The load's
word is on the macro output during the store cycle, and it is captured into the bank's hold register at the end
of that cycle, so the load reads the old word and EX2 reads it from the hold register.

Stop, flush and restart
-----------------------

A program packet stops the core when its header is decoded. The core is frozen from the next cycle, and at the end
of that cycle every valid bit from FE1 to EX3 and any pending branch are cleared. A bundle that has not finished EX
by then has no effect, and a load or multiply in flight is dropped. The sample queue is emptied, so the first
vector after a restart starts with the first sample that arrives after the stop. Completed words in the report path
are kept. Register files, parameters and the scratchpad keep their contents. The payload is then written to the
program memory. If the header's restart bit is set, the core fetches from address 0 two cycles after the last
payload word is decoded, or after the header when the length is 0, with the sample index cleared. Otherwise it
stays stopped until a later program packet restarts it.

Streams
=======

Input packets
-------------

The input stream carries packets. Each starts with a header word, marked by ``in_first`` high, and is followed by
``length`` payload words with ``in_first`` low. A word is taken at a rising edge of ``clk`` where ``in_valid`` and
``in_ready`` are both high.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 63:60
     - kind: 1 samples, 2 program, 3 parameters, others unknown
   * - 59
     - restart (program packets)
   * - 47:32
     - length, payload words that follow
   * - 7:0
     - first address (program bundle or parameter number)
   * - others
     - reserved, ignored

.. list-table::
   :header-rows: 1

   * - Kind
     - Payload word ``w``
   * - samples
     - two complex samples, the first in bits 31:0 (real 15:0, imaginary 31:16) and the second in bits 63:32
   * - program
     - words ``2j`` and ``2j+1`` give bits 63:0 and 95:64 (from word bits 31:0) of the bundle at ``address + j``,
       wrapping at 256; an odd last word is ignored
   * - parameters
     - bits 15:0 go to parameter ``(address + w) mod 16``
   * - unknown
     - skipped by its length; the packet counts as skipped

A word with ``in_first`` high always starts a new packet. If it arrives while payload is still expected, the
earlier packet ends there and counts as skipped. A word with ``in_first`` low that no packet expects is discarded.
After reset the parser therefore discards words until the next header, so a reset in the middle of a packet never
makes payload look like a header.

Sample flow control
-------------------

Sample words fill the sample queue, which holds ``4 * LANES`` samples. The input register holds two words taken
straight from the ports. While the core runs, a sample word that finds the queue full waits at the head of the
input register, and ``in_ready`` is taken low once one more word is held behind it. The source then waits, and no
sample is lost. The waiting word enters the queue at the edge after a ``pinld`` frees room. Samples are dropped and
counted only in two cases, so that a configuration packet behind them always arrives:

- the core is stopped;
- the queue has stayed full for 64 cycles without a ``pinld`` taking samples, which happens while the core waits on
  a full report path.

The 64 cycles count edges in a row at which the core runs, the queue is full and nothing is taken from it. The
first word is dropped at the edge after the 64th. In the second case the input keeps ``in_ready`` high and discards
sample words that find the queue full until the next ``pinld`` takes samples or a program header arrives.
Configuration packets are never held off except behind a sample word that waits. The dropped and skipped counts are
updated one edge after the word is processed.

Report stream
-------------

``report`` pushes a word into the report path, which holds up to four words, the one on ``rpt_data`` included.
``rpt_valid`` and ``rpt_data`` come from the report register. A word is transferred at a rising edge where
``rpt_valid`` and ``rpt_ready`` are high, and the register loads the next word at that same edge. ``rpt_ready``
acts on the register's load enable and on the pop of the queue without a register in between, so a receiver that
holds ``rpt_ready`` high takes one word a cycle and every word exactly once.

``trig`` raises ``rpt_trigger`` for two cycles, whatever ``rpt_ready`` does. If the bundle leaves EX at edge k,
``rpt_trigger`` is high from edge k to edge k + 2, so a receiver that samples it at every other edge of ``clk`` sees
every trigger. ``rpt_trigger`` comes straight from a register. Release 1.1 raised it for the first of these cycles
only, and release 1.2 adds the second by a metal-only change (Engineering change 1).

Put another way, ``rpt_trigger`` is high in the cycle after edge n if a ``trig`` bundle left EX at edge n or n - 1,
and neither that edge nor any later one up to n found ``rst_n`` low or the internal reset high. The table gives the
outcome where requests meet.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - ``rpt_trigger``
   * - ``trig`` bundles that leave EX at edges k and k + 1
     - high from edge k to edge k + 3, three cycles
   * - ``trig`` bundles that leave EX at edges k and k + 2
     - high from edge k to edge k + 4, four cycles
   * - ``trig`` in a bundle frozen in EX
     - nothing while it is frozen, then two cycles from the edge at which it leaves EX
   * - Reset that starts in the first or the second cycle of the pulse
     - low from the first edge that samples ``rst_n`` low, and no later cycle of that pulse follows
   * - ``trig`` in the first bundle after the reset ends
     - two cycles, as at any other time
   * - Program packet that stops the core while the pulse is out
     - the pulse keeps both its cycles
   * - ``trig`` in EX that a program packet flushes
     - no pulse
   * - ``trig`` while ``rpt_ready`` is low or the report path is full
     - two cycles regardless

Reset
=====

``rst_n`` is synchronous and active low, and it resets the whole block, which has one clock domain. The
registers of ``in_ready``, ``rpt_valid`` and ``rpt_trigger`` take ``rst_n`` directly, so these outputs are low from
the first rising edge that samples ``rst_n`` low until one cycle after the internal reset ends. The rest of the
block takes ``rst_n`` through one register. A word taken at the first edge that samples ``rst_n`` low is
discarded. A word in the report register is lost. After reset the core is stopped, the program memory is
undefined, and the first program packet with its restart bit set starts it.

Clocking and test
=================

``clk`` is the only clock. Clock gates (``ICGx1_ASAP7_75t_R`` behind the ``clock_gate`` wrapper) serve each
vector register entry, each slot's operand registers, each multiplier stage, each scalar register and the queue
entries. Each gate's test enable is ``scan_en``, so every register shifts in scan mode. Scan uses mux-D scan flops
in eight chains whose lengths differ by at most one, stitched by placement. The SRAM macros and the spare flops
are outside the chains, except, in release 1.2, the spare flop that Engineering change 1 takes, which is on chain 1.

Floorplan and clocking
======================

Outline
-------

The block is a rectangle 1.5 times as wide as it is tall, sized at RTL freeze from the scan netlist for 54%
starting utilization, counted as the standard-cell area plus the macro area over the core area less the keep-out.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells of the frozen scan netlist
     - 5,260.9 um2
   * - Macros (four 16.72 x 21.60, one 16.72 x 42.00, one 8.36 x 42.00 um)
     - 2,498.0 um2
   * - Area free of the keep-out at 54%
     - (5,260.9 + 2,498.0) / 0.54 = 14,368 um2
   * - Keep-out at the north-east corner
     - 40 x 30 = 1,200 um2
   * - Height at 1.5 to 1
     - sqrt(15,568 / 1.5) = 101.88 um, rounded to 101.52 um (47 steps of eight 0.27 um rows)
   * - Width
     - 1.5 x 101.52 = 152.28 um
   * - Die and core area (``die_area_um2``)
     - 15,459.5 um2
   * - Starting utilization
     - 54.4%

The height moves in steps of eight rows (2.16 um, 45 pitches of the 0.048 um M4 tracks), so that the scratchpad,
flush with the north edge, has its M4 pins on track.

Macros and pins
---------------

The scratchpad sits along the north edge, west of the keep-out, at y = 79.92 um. Each bank is a facing pair: the
low half mirrored (MY) at its west end and the high half (R0) 18.4 um east of it, so that both pin edges face one
channel. With 2 um halos the channel keeps 14.4 um of rows, enough for taps. The two banks take 2 x (2 x 16.72 +
18.4) = 103.68 um of the 112.28 um west of the keep-out, and the 8.6 um sliver beside the keep-out is blocked for
cells. The program memory pair sits in the south-west corner in the same way, the 256 x 64 macro mirrored against
the west edge and the 256 x 32 macro unmirrored 18.4 um east of it. Every macro keeps its pin edge vertical.

The keep-out is blocked for cells and for routing on M1 to M7. The ``in_*`` pins are on M4 on the west edge
between the program memory and the scratchpad, the ``rpt_*`` pins on M4 on the east edge below the keep-out, and
``clk``, ``rst_n`` and the scan ports on M5 on the south edge, with ``scan_in`` in the west half and ``scan_out``
in the east half. Signals route on M2 to M7.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width, pitch (um)
   * - M1, M2
     - rails along the rows
     - kit rails
   * - M5, M6
     - straps over the cells, crossing the macros' M4 supply pins
     - 0.12 and 0.288, 5.4
   * - M7
     - step-up straps
     - 0.544, 10.8
   * - M8, M9
     - top mesh; the M9 straps are the block's supply pins
     - 1.6, 8.0

Vias between M6 and M7 use a cut pitch of 0.08 um and between M8 and M9 of 0.114 um, to keep the kit's via
spacing. Static IR drop is analysed at TT with the workload's activity, with each rail fed only at the north and
south ends of its M9 pins. The limit is 3% of 0.7 V, 21 mV per rail.

Clock tree
----------

The root buffer stands on the ``clk`` pin in the middle of the south edge, and the tree is built from LVT
buffers of the BUFx12 class with a skew bound of 40 ps, clock wires estimated on M5, and double width and spacing
on the trunk. Clock gates are placed beside their registers. Each SRAM clock pin gets its own buffer beside the
pin, fed from the ungated clock net whose latency comes nearest the registers' mean, so that the macros are
clocked with their registers.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean insertion delay
     - Skew between registers
   * - SS
     - 221 ps
     - 27 ps
   * - TT
     - 161 ps
     - 22 ps
   * - FF
     - 128 ps
     - 20 ps

These figures were measured by ``scripts/clock_skew.tcl`` on the routed design of run 06.

Spare cells
-----------

Spare cells let a later fix change the function by metal masks alone, with the base layers as they are. They are
placed in clusters. Every cluster holds the same twelve gates and flops and two tie cells, all RVT.

.. list-table::
   :header-rows: 1

   * - Cell
     - In each cluster
     - Use in a fix
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - two-input logic, and with an inverter AND and OR
   * - ``INVx2``
     - 2
     - inversion, and the select of a multiplexer
   * - ``BUFx4``
     - 1
     - a longer or heavier net
   * - ``AO21x1``
     - 1
     - AND-OR
   * - ``AO22x1``
     - 1
     - 2:1 multiplexer, with an ``INVx2`` on the select, since the kit has no multiplexer cell
   * - ``XOR2x1``
     - 1
     - comparison and parity
   * - ``SDFHx1``
     - 1
     - a register bit
   * - ``ICGx1``
     - 1
     - a clock gate for new registers
   * - ``TIELOx1``
     - 2
     - ties, each holding half of the cluster's inputs low

The gates have the x1 drive, which suits a local net, and the buffer is x4 for longer nets. They are RVT because they idle for the life of the chip. A fix on a path that needs LVT speed cannot get
it from a metal change, so such a fix uses the buffer or two gates in parallel.

Size
~~~~

The largest fix that should fit in metal is a 16-bit word of one lane selected or qualified anew inside one unit,
with a register of control state and its clock gate. That takes 16 ``AO22x1`` or ``AO21x1`` gates, up to 16
two-input gates, a few inverters and buffers, one flop and one clock gate, about 38 cells. It lies inside one unit,
such as the operand registers of one vector slot, which cover about 50 x 37 um. Where the logic is dense, one cluster
serves 164 um2, so such an area holds about eleven clusters. That is 22 AND-OR gates, 44 two-input gates and eleven
flops and clock gates, enough for the fix with room for the gates that the cut wires need. Elsewhere one cluster
serves 328 um2, which suits fixes of a few gates in the stream and report units.

Placement
~~~~~~~~~

Clusters lie on a grid with a pitch of 19.008 um (352 sites) by 17.28 um (64 rows), from a first point at (9.504,
8.64) um. Each grid point gets a cluster. The middle of a grid square gets one more where global placement has put
at least 24 registers of the operand network (``u_operand_net``) and the complex multiplier (``u_complex_mul``) in
that square. The vector ALUs have no registers of their own and are not counted directly. A cluster is three rows
high and about 2.7 um wide. It is placed on the nearest free sites within 4 um of its point, and it is left out where
no rows are within reach, which is the case on the macros, in their halos, in the keep-out and in the sliver beside
it.

From any point of a grid square, the nearest corner is at most (19.008 + 17.28) / 2 = 18.1 um away, counted along
the routing directions. With the middle point too, the nearest cluster is at most 9.1 um away. A cell of a given type
lies up to 1.3 um from the middle of its cluster, and a cluster can be moved from its point to find room. Every
standard cell must therefore have a spare of each type within 21 um, and within 12 um in the squares that hold a
middle cluster.

Ties, clocks and names
~~~~~~~~~~~~~~~~~~~~~~

Every input of a spare is tied low by one of the two tie cells of its cluster, so no input floats. A fix cuts the
input's wire from the tie net and routes it to the new driver, and the tie net stays whole for the other inputs. The
outputs are left open. The flop's clock pin is on the clock tree, so that a flop taken by a fix is already clocked at
a balanced leaf, with known skew and hold. Hooking a flop onto the tree by metal would load a leaf that the tree was
balanced without. The clock gate's clock, enable and test enable are tied low, and a fix connects its clock to the
nearest leaf net of the tree. The spare flops are outside the scan chains, which are stitched before the spares are
placed.

Each spare is named ``spare_xNNyNN_TYPE_N``, where ``NN`` counts half pitches from the first grid point (even on a
grid point, odd in a square's middle), ``TYPE`` is the cell's kind in lower case (``nand2``, ``tielo``) and ``N``
numbers the cells of one kind in the cluster.

Keeping them
~~~~~~~~~~~~

The spare stage runs after scan stitching and before detailed placement, so the clusters are fixed before the clock
tree. Every spare is placed with the fixed status, so no later legalization moves it. Every spare except the flop,
and every tie net, is marked don't-touch, so timing and hold repair, electrical repair and the leakage recovery leave
them alone. The flop cannot be don't-touch, because the tree builder stops on a don't-touch sink. It has no timing
path, since its inputs are tied and its output is open, so repair has nothing to change on it. The leakage recovery
only swaps LVT cells. ``scripts/check_spares.py`` checks the placed and the final design against this section: every
cluster's cells, its place on the grid, the reach of each type, the ties and the clock, and that every spare keeps
its name, type and place from the spare stage into the final netlist and GDS.

Timing margins
--------------

The period is 1,111 ps with 30 ps of setup uncertainty, 8 ps of hold uncertainty and 5% OCV, and the SRAMs'
typical views are derated by 10%. Flat timing across a hierarchy does not apply, because the block is one level.
The one-cycle loop (operand register, saturating add or running sum, lane broadcast, result select, forwarding
multiplexer, operand register) measured 990 ps of arrival after placement, against the 855 ps of the plan's
budget at RVT. It keeps about 50 ps of slack with LVT cells on the path. ``rpt_ready`` has 1,111 - 500 - 30 =
581 ps inside the block, less the setup of the report register. Hold is repaired at FF with a 15 ps margin, and
the ECO stage keeps 10 ps. The SRAMs need 50 ps of hold at their inputs, which the repair meets with buffers beside
their pins.

Vt and leakage
--------------

Synthesis maps to RVT and LVT cells, and repair adds LVT where a path needs it. After setup and hold close, the
leakage recovery stage swaps LVT cells to their RVT twins on the routed database, most slack first, as long as
every endpoint keeps 5 ps of setup slack at SS and 5 ps of hold slack at FF and no slew or load limit is broken.
The stage, like the ECO before it, times the design on parasitics from the extractor, rules and via resistance
that sign-off uses, because the router's own extraction reads about 9% more wire capacitance and setup 7 to 36 ps
worse. With sign-off's extraction the flow read the 200 worst setup endpoints of the recovered design 0.5 ps worse
than sign-off on average (standard deviation 1.4 ps), no endpoint under 100 ps of slack more than 0.3 ps better,
and hold at FF within 0.1 ps (run 12). The 5 ps margins cover that spread several times over. The ECO keeps a
10 ps hold margin. Three classes of cells stay LVT: the
one-cycle loop (the operand registers and every cell between them), the clock tree, and the drivers of
``scan_en``, whose slew the functional timing does not see under its case analysis. The specification's mix
(RVT at least 30%, SLVT at most 35% of cells) is checked by ``scripts/vt_mix.py``, and leakage at TT by
``scripts/leakage.tcl`` before and after the stage.

Engineering change 1
====================

Release 1.2 holds ``rpt_trigger`` for a second cycle (Report stream) by a change to the metal and via layers of
release 1.1 alone. The change is a stage of its own on release 1.1's final database (``flow/eco1_trigger.tcl``), and
its source, testbench, model and vector changes are patches in ``eco/`` that the build applies to a copy, so the
files of release 1.1 still build its database unchanged.

Logic
-----

Release 1.1's trigger register (``u_report_out.rpt_trigger``) loads N = T and not R, where T is the ``trigger``
output of the decode stage and R is the reset condition (``rst_n`` low or the internal reset high). One ``NOR3``
gate makes N from the trig op register's inverted output, R and the inverted EX qualifier (valid and not frozen).
R is one net, a ``NAND2`` of the internal reset's inverted output and the ``rst_n`` input buffer behind one
buffer. The register's inverted output reaches the port through an inverter and the port buffer. The
change adds a held register H that loads N, and gives the trigger register N or (H and not R). H is an ``SDFHx1``,
whose only output is inverted (H_n), so the new logic is two ``NOR2x1`` gates and an ``INVx2``.

.. list-table::
   :header-rows: 1

   * - Spare
     - Type
     - Inputs
     - Output net
   * - ``spare_x11y01_sdfh_0``
     - ``SDFHx1``
     - D from N, SI from the trigger register's output, SE from its scan enable, clock as placed
     - ``eco1_trigger_held_n`` (H_n)
   * - ``spare_x11y01_nor2_0``
     - ``NOR2x1``
     - R and H_n
     - ``eco1_trigger_held`` (H and not R)
   * - ``spare_x11y01_nor2_1``
     - ``NOR2x1``
     - N and ``eco1_trigger_held``
     - ``eco1_trigger_next_n``
   * - ``spare_x11y01_inv_0``
     - ``INVx2``
     - ``eco1_trigger_next_n``
     - ``eco1_trigger_next``, the trigger register's D

The register, inverter and port buffer after the trigger register are unchanged, so ``rpt_trigger`` still comes
straight from a register. Its output net is routed again (Rerouted nets), so the output timing is close to
release 1.1's but not equal. The new gates sit on the paths into the trigger register's D, which had 219 ps of
setup slack at SS in release 1.1. Two x1 gates cost about 50 ps on the path from N, and three on the path from R.

Cluster
-------

The cluster ``spare_x11y01``, the middle cluster of its grid square at (114.05, 17.28) um, lies between the decode
output's ``NOR3`` at (107.7, 18.9) um and the trigger register at (121.6, 16.2) um, 8.0 and 8.6 um away along the
routing directions. Its flop
is on the trigger register's clock leaf (``clknet_leaf_55_clk``), so the two registers load with almost no skew
between them, and the held register's D, which sees the trigger register's path, keeps its 27 ps of hold slack at
FF. The cluster's ``BUFx4`` and second ``INVx2`` stay free for hold delay, should the routed wires need it.

Ties and reset
--------------

Eight inputs leave their tie nets: D, SI and SE of the flop, both inputs of each ``NOR2x1`` and the inverter's
input. They are on ``spare_x11y01_low_0`` (SE, one input of each ``NOR2x1``) and ``spare_x11y01_low_1`` (the
rest). Both tie nets keep their tie cells and their other inputs. The cluster's other eight gates, its two tie
cells and every other cluster are unchanged, and every other spare input is still tied.

H has no reset pin. It loads N, which is low at every edge that finds R high, and the first ``NOR2x1`` gates H with
R again. A reset that starts in either cycle of a pulse therefore clears the trigger register and H at its first
edge, and the internal reset, one cycle longer, keeps them clear until it ends.

Scan
----

H joins scan chain 1 directly behind the trigger register: its SI takes the trigger register's output, its SE the
trigger register's scan enable net, and the next flop of the chain (``u_scalar_regfile.g_register[14].value[9]``)
takes H_n in place of the trigger register's output. Chain 1 grows from 705 to 706 flops, so the chains hold 706,
706 and six times 705 flops, within one of each other. Since H inverts, chain 1 turns from inverting to upright.

Rerouted nets
-------------

A net is routed again when its pins change. That is N (two loads more, the trigger register's D less), R (one load
more), the trigger register's output (H's SI in place of the next flop's), the scan enable (one load more), the two
tie nets, and the four new nets, ten in all. A net that lost a pin still reaches it, so its wires are taken off
and it is routed anew on M2 to M4. R and the scan enable only gain a load, so they keep their wires and get a
branch. The change's sign-off holds the rerouted nets to ten, and every other net, cell, pin and base layer to
release 1.1's. The wires taken off N and the trigger register's output reach M5 and M6, and so do the branches
that the router adds to R and the scan enable, so the change needs the masks of M2 to M6 and V1 to V5.

Speed grade 1.0 GHz
===================

The 1.0 GHz grade is a faster part of the same block. It has release 1.2's function (release 1.1 with Engineering
change 1), laid out anew and signed off at 1.0 GHz at SS (0.63 V, 100 C), with hold closed at FF. It replaces either
release in the same site, with release 1.1's outline (152.28 x 101.52 um), pins, keep-out and abstract. The period
is 1.0 ns in ``func`` and 10 ns in ``shift``, with 30 ps of setup and 8 ps of hold uncertainty, 5% OCV and the
SRAMs' typical views derated by 10%. The port budgets keep their values in nanoseconds (400 ps on ``in_*``, 500 ps
on ``rpt_*`` and ``rst_n``), which leaves the block 111 ps less behind each port. The SRAM power of the IR analysis
is scaled to 1.0 GHz (1.667 mW for each 128 x 64 and 256 x 32 macro, 2.778 mW for the 256 x 64 one), and the IR drop
must stay within 3%. RVT must be at least 30% and SLVT at most 35% of cells. The kernels must take at most 20
cycles a vector, which at four lanes gives the grade's floor of 200 MS/s exactly. The floor is counted with the
period of ``func``, the first clock of the grade's limits. The workload kernel takes 12.1 cycles a vector with no
bank-conflict freeze (run 15), which gives 330.6 MS/s at 1.0 GHz.

Build
-----

Both grades build from one source. The constraints read the period from ``CLOCK_PERIOD_PS``, which each
configuration sets (1111 for releases 1.1 and 1.2, 1000 for this grade), and keep the port budgets in nanoseconds.
The grade's build applies release 1.2's patches to a copy of the source and synthesizes it at 1.0 ns to RVT and LVT
cells. Placement, repair and the leakage recovery may use LVT and SLVT. The recovery raises SLVT cells to LVT and
then LVT cells to RVT, most slack first, and keeps 5 ps of setup slack at SS and 5 ps of hold slack at FF. It never
raises the cells of the one-cycle loop, the clock tree or the ``scan_en`` drivers, as in release 1.1 (Vt and
leakage). The grade keeps the spare stage, with 826 spares in 59 clusters placed as in release 1.1 (Spare cells).

The grade's settings differ from release 1.1's in the starting utilization and in one site of placement padding
beside the six- and seven-input AOI and OAI gates (``AOI322xp5``, ``OAI322xp33``, ``AOI222xp33``, ``OAI222xp33``).
The grade's synthesis maps more of the register files' read multiplexers to these gates, and with release 1.1's
settings one or two M4 gcells among them stayed one track over at global route. Because the outline is fixed, the
starting utilization follows the grade's own scan netlist. Its 5,302.4 um2 of cells and 2,498.0 um2 of SRAM in the
14,259.5 um2 free of the keep-out give 54.7%, against 54.2% for release 1.1's own scan netlist (5,234.3 um2 of
cells). The floorplan check measures both figures the same way and holds the grade to 54.7% within 1.5 points. The
54.4% of the outline table (Outline) belongs to the scan netlist frozen at RTL freeze, which sized the outline. The
padding, one 0.054 um site to the right of each of the 3,083 such gates in the grade's scan netlist, adds 45.0 um2,
so the grade starts at 55.0% with it.

Timing budget
-------------

The grade builds its clock tree as release 1.1 does (Clock tree). In run 15 the 5,701 registers saw 215.8 to
245.5 ps of insertion delay at SS, with a mean of 229.4 ps and 29.7 ps of skew, 3.0% of the new period. TT gave
168.1 ps and 22.6 ps, FF 134.8 ps and 20.6 ps, and the SRAM clock pins were 0.8 to 9.3 ps ahead of the registers'
mean at SS. The grade's own tree came out at 221.0 to 249.3 ps at SS, with a mean of 234.9 ps and 28.3 ps of skew,
and with means of 171.5 ps at TT and 136.8 ps at FF and 18.0 and 18.1 ps of skew.

With 5% OCV a path loses the skew between its two registers and also 5% of both clocks' latency below the point
where they part, because the launch clock is taken late and the capture clock early and only the common trunk is
credited back. On run 15's tree this clock penalty of each endpoint's worst setup path is 22.4 ps at the median and
under 41.2 ps at 99% of the 11,478 register and SRAM endpoints. No endpoint within 100 ps of failing loses more than
40.7 ps, and the largest penalty, 45.2 ps, falls on scan inputs that keep over 770 ps. Every budget therefore gives
the clock 45 ps, about 30 ps of skew and 15 ps of OCV, and keeps a reserve of 45 ps for the recovery's 5 ps and for
the differences between release 1.1's netlist and the grade's own. A path between two registers has
1,000 - 30 - 45 - 45 = 880 ps for clock to output, logic and setup.

The delays come from ``scripts/grade_budget.tcl`` on run 15's routed database before its leakage recovery, which
release 1.2 changed by metal only, with the sign-off extractor's parasitics, at 1.0 ns at SS. The script splits the
worst path of each kind into stages by the registers in each cell's cone and those that the cell reaches, and each
clock at its clock gate. It stops unless the stages, clock and uncertainty of a path leave its slack within 1 ps. It
times each failing path again with its RVT cells at LVT, or all of them at SLVT, as a trial on that path alone.

One-cycle loop
~~~~~~~~~~~~~~

The worst loop path runs from V2's b operand register through the running sum of lane 1 (``vtriang``) into V1's a
operand register, and the recovery left it as it was.

.. list-table::
   :header-rows: 1

   * - Stage
     - Delay at 1.0 ns (ps)
     - Budget (ps)
   * - Operand register, clock to output, and fan-out
     - 118.9 + 37.5
     - 95 + 30
   * - Saturating add or running sum, with saturation
     - 560.8
     - 540
   * - Lane broadcast, beside the adder
     - 265.0
     - within 740 from the register to the result
   * - Result select
     - 86.4
     - 75
   * - Forwarding multiplexer
     - 146.1
     - 115
   * - Setup of the operand register
     - 17.7
     - 25
   * - Clock, uncertainty
     - 20.8 + 30
     - 45 + 30
   * - Slack, reserve
     - -18.2
     - 45

With its 11 RVT cells at LVT the path keeps 165.2 ps, and each stage is within its budget (89.8 + 24.2, 483.8, 63.6,
105.3 and 17.2 ps). With all 20 cells at SLVT it keeps 318.8 ps. The loop needs LVT, not SLVT.

The lane broadcast (``vlevel``, ``vrot``) is not in series with the adder. It selects a lane of the a operand by the
amount field and meets the adder's term in the result select. Its worst path has 119.9 ps of clock to output,
153.9 ps of fan-out, 265.0 ps of lane select and 245.6 ps of select, so it reaches the result 784.4 ps after its
clock, 19.2 ps before the adder path's 803.6 ps. It keeps 23.0 ps. It shares the adder path's budget from the
register to the result, 95 + 30 + 540 + 75 = 740 ps, against 784.4 ps as built and 574.7 ps with its 16 RVT cells at
LVT, so it needs LVT as the loop does.

The worst path into an operand register (-32.7 ps) starts at decode's subtract bit (``u_decode.v2_operation[3]``),
which takes 90.5 ps to fan out to the adders. With its RVT cells at LVT it keeps 146.3 ps.

Write leg
~~~~~~~~~

The worst path of the design (-44.5 ps, with 201 of the 390 missing endpoints behind it) is the loop's write leg,
from an operand register through the adder and the result select into a register file entry. It is not the loop's
worst path with another tail. It starts at bit 87 of V2's a operand register, whose output drives a buffer of
88.0 ps, and it ends at an entry that its own clock gate clocks early.

.. list-table::
   :header-rows: 1

   * - Stage
     - Delay at 1.0 ns (ps)
     - Budget (ps)
   * - Operand register, clock to output, and fan-out
     - 127.2 + 88.0
     - 95 + 30
   * - Saturating add or running sum, with saturation
     - 560.5
     - 540
   * - Result select
     - 88.3
     - 75
   * - Write multiplexer
     - 71.3
     - 95
   * - Setup of the entry
     - 48.1
     - 45
   * - Clock, uncertainty
     - 31.0 + 30
     - 45 + 30
   * - Slack, reserve
     - -44.5
     - 45

The launch clock reaches the operand register at 228.8 ps, late (143.0 ps to the operand registers' gate, 37.5 ps
through it and 48.3 ps after it). The capture clock reaches the entry at 188.7 ps, early (119.6 ps to the entry's
gate, 30.0 ps through it and 39.1 ps after it). Less the 9.1 ps credited for the common trunk, the clock costs
31.0 ps. Against the loop's worst path the write leg loses 58.8 ps at its start (8.3 ps of clock to output and
50.5 ps of fan-out), 1.6 ps in the adder and the select, 10.2 ps of clock and 30.4 ps of setup, and it gains
74.8 ps from the write multiplexer in place of the forwarding multiplexer. That is -18.2 - 26.2 = -44.4 ps, within
rounding.

With its 14 RVT cells at LVT the write leg keeps 176.3 ps (95.5 + 64.0, 419.6, 77.4, 71.7 and 34.4 ps), so it needs
LVT. Its start stays 34.5 ps over budget, which the adder's 120.4 ps under budget covers. Fourteen of the 15 cells
after its start register also lie on a path back to an operand register, so the recovery holds them with the loop.
The write multiplexer does not, and the recovery may raise it as long as every endpoint keeps 5 ps.

Scalar register writes
~~~~~~~~~~~~~~~~~~~~~~

The scalar register writes (18 missing endpoints, worst -21.3 ps) run from a scalar operand register through the
scalar ALU's adder chain and the write multiplexer into a register behind its own clock gate.

.. list-table::
   :header-rows: 1

   * - Stage
     - Delay at 1.0 ns (ps)
     - Budget (ps)
   * - Scalar operand register, clock to output
     - 118.1
     - 90
   * - Scalar ALU
     - 736.1
     - 650
   * - Write multiplexer
     - 76.8
     - 95
   * - Setup of the register
     - 39.1
     - 45
   * - Clock, uncertainty
     - 21.1 + 30
     - 45 + 30
   * - Slack, reserve
     - -21.3
     - 45

With its 9 RVT cells at LVT the path keeps 124.6 ps, and each stage is within its budget (88.8, 645.8, 60.4 and
29.3 ps). The scalar writes need LVT.

Complex multiplier
~~~~~~~~~~~~~~~~~~

The multiplier keeps its three stages, so its result is written three cycles after operand capture, inside the
limit of five cycles from operand capture. A fourth stage would change the latency that programs see (Latencies),
so each stage has a full period and no more.

.. list-table::
   :header-rows: 1

   * - Stage
     - Clock to output, logic and setup at 1.0 ns (ps)
     - Budget (ps)
   * - EX1, partial products split at bit 8 of b, from the V3 operand registers
     - 988.3
     - 880
   * - EX2, sum of the partial products and the rounding constant
     - 967.3
     - 880
   * - EX3, saturation into the write and forwarding multiplexers
     - 867.2
     - 880

EX1 misses by 43.0 ps and comes to 882.6 ps with its five RVT cells at LVT, 713.6 ps with all 21 cells at SLVT. At
LVT it keeps 62.7 ps of slack on run 15's database, because its clock costs 24.7 ps of the 45 ps allowed, but the
budget holds it to 880 ps. EX2 misses by 25.5 ps. Only two cells of its path are RVT, and LVT brings it to 929.8 ps,
SLVT to 751.6 ps. Both stages need SLVT on part of their paths. EX3 fits as built, with 75.6 ps of slack.

SRAM paths
~~~~~~~~~~

The SRAMs have typical views only, so the figures of this subsection are estimates. The constraints derate the
macros' access by 10%, from 218 ps to 239.8 ps, and leave their setup and hold checks at the views' values. The
10% is the constraints' allowance and not a model of the slow corner. The budget takes the 50 ps setup derated as
well, to 55 ps.

.. list-table::
   :header-rows: 1

   * - Path
     - Delay at 1.0 ns (ps)
     - Budget (ps)
   * - Program memory read in FE2, into the predecode beside the bundle register
     - 239.8 + 695.9 + 26.4
     - 880
   * - Scratchpad read in EX2, forwarded into an operand register
     - 239.8 + 486.0 + 44.6
     - 880
   * - Program memory address in FE1, from S1's operand register through the branch
     - 87.6 + 798.1 + 55.0
     - 880

The program memory read misses by 11.3 ps. It comes to 889.3 ps with its six RVT cells at LVT and to 772.1 ps with
all 18 cells at SLVT, so it needs SLVT on part of its path. With the derated setup the address misses by 10.7 ps
(5.7 ps with the views' setup), and it comes to 705.6 ps at LVT. The scratchpad fits as built, with 172.3 ps of
slack on its read and 84.8 ps on its enable (125.1 + 672.2 + 55.0 ps from a scalar operand register). On the
grade's own tree the SRAM clock pins are between 4.8 ps ahead of the registers' mean and 2.9 ps behind it at SS, and
1.9 to 4.4 ps ahead of it at FF, where the hold repair meets the views' 50 ps of input hold.

Clock-gate enables
~~~~~~~~~~~~~~~~~~

A clock gate captures its enable at its own clock input, which lies 70.9 to 172.1 ps into the tree at SS, ahead of
its registers. An enable path therefore loses its launch register's latency less the gate's, 45.7 to 155.4 ps, in
place of the 45 ps of a path between registers. Its budget is 1,000 - 30 - 45 ps less that clock penalty, for clock
to output, logic and the gate's setup. The worst enable is that of the multiplier operands' gate
(``u_operand_net.g_vector_gate[2]``), from a scalar operand register through 11 cells. Its gate is clocked at
103.4 ps, and the clock costs 122.9 ps, so it has 1,000 - 30 - 45 - 122.9 = 802.1 ps against 125.1 + 576.0 + 92.3 =
793.4 ps used, and keeps 53.9 ps.

Ports and reset
~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival (Misima-SYNC interface, Timing at the ports). An input uses its
delay to the register, the setup and a clock term, and an output a clock term and its delay to the pin. The clock
term is the offset of the path's register from the register nearest the mean, together with 5% OCV on the insertion
delay of both. It comes to 29.2 to 40.8 ps on the paths below and is counted in their figures. A port path keeps the
same 45 ps reserve as a path between registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget inside the block (ps)
     - Used at 1.0 ns, with its clock term (ps)
   * - ``in_valid``, ``in_first``, ``in_data`` in, ``in_ready`` out
     - 1,000 - 400 - 30 = 570
     - 383.4 (36.8) in, 250.3 (31.2) out
   * - ``rpt_ready`` in
     - 1,000 - 500 - 30 = 470
     - 410.6 (39.9)
   * - ``rst_n`` in
     - 1,000 - 500 - 30 = 470
     - 376.8 (36.8)
   * - ``rpt_valid``, ``rpt_data``, ``rpt_trigger`` out
     - 1,000 - 500 - 30 = 470
     - 323.4 (29.2)

``rpt_ready`` is the tightest, with 59.4 ps to spare, 14.4 ps beyond the reserve, and reaches 70 registers, the
report register among them. Release 1.1's recovery, timed at 900 MHz, slowed that path by 73.3 ps, and on the
recovered database it misses by 13.9 ps at 1.0 ns. The grade's recovery times at 1.0 ns and keeps its 5 ps margin
there.

``rst_n`` reaches four registers directly: those of ``in_ready``, ``rpt_valid`` and ``rpt_trigger`` and the internal
reset register. Release 1.2 adds its held register as a fifth (Engineering change 1). The database timed here is
release 1.1's and lacks the change's gates. On it the path from ``rst_n`` to the trigger register, through R and the
NOR3, uses 318.9 ps and keeps 151.1 ps. Through the change's gates, release 1.2's sign-off at 900 MHz gave that
endpoint 173.1 ps, against release 1.1's 225.3 ps (run 15). The grade synthesizes the change from the patched
source, so the figure of this path comes from the grade's own sign-off and not from this budget. The internal reset
register reaches 432 registers, seven cells deep on its worst path, which takes 105.4 + 553.5 + 40.1 = 699.0 ps of
the 880 ps.

Hold and scan shift
~~~~~~~~~~~~~~~~~~~

Hold is repaired at FF in ``func`` with a 15 ps margin in the hold stage and 10 ps in the ECO stage, and the recovery
keeps 5 ps. The functional timing keeps the hold checks at the flops' scan inputs, so the repair covers the links
of the scan chains as well, which see the same clock tree in shift. The inputs have a minimum delay of 0 ns from the
mean clock arrival, and their hold is checked at FF with the rest. ``scan_en`` is a constant in both modes, so it
has no timing path of its own. Its slew and load are repaired with its case analysis lifted (Misima-SYNC design
review, P2).

Vt plan
-------

Timed at 1.0 ns, run 15's database before its leakage recovery misses setup at 390 endpoints, with -44.5 ps of WNS
and -4,836.8 ps of TNS (the Vt plan run on run 15's database, ``make -C flow -f grade_1ghz.mk vt_plan``). They are
the write data of the three vector register files (201 endpoints, worst -44.5 ps), the multiplier's stage registers
(115, -43.0 ps), operand registers (53, -32.7 ps), scalar registers (18, -21.3 ps), the predecode register behind
the program memory (-11.3 ps) and two of its address inputs (-5.7 ps).

At 900 MHz the worst path before the recovery ran from the decode register into the forwarding select, on neither
the loop nor the multiplier. At 1.0 ns the worst endpoints are the register files' write data and the multiplier's
product registers, fed from the operand registers. The critical paths move with the period, so SLVT is chosen by
slack and not by unit. The shares below count cells as the Vt mix check counts them for the limit, every standard
cell but taps, fill and decaps, 47,259 in all. The cone of the missing endpoints holds 20,658 cells (43.7%), over
the cap if all went SLVT. The cells on a missing path number 3,420 (7.2%), within the cap. That share is a lower
bound, because a path that passes with little slack is a candidate too. Under 50 ps of slack there are 2,534
endpoints, and the 14,208 cells on their paths are 30.1%, still within the cap. At TT the cells leak
15.864 uW by the Liberty states' average as built, 53.4 uW with the missing paths' cells at SLVT and 203 uW with the
whole cone.

The trials above point the same way. Against their budgets, LVT brings the loop, its write leg, the lane broadcast,
the scalar writes and the program memory address within budget, while EX1, EX2 and the program memory read need
SLVT on part of their paths, all among the cells on a missing path. Release 1.1 ended at 91.5% RVT (run 15), far
above the 30% floor. The grade's own final netlist has no SLVT cell and holds 85.8% RVT and 14.2% LVT of its
48,397 cells.

Compact outline
===============

The chip carries two instances of the block, so its area is paid twice. The compact outline is release 1.2's
function (release 1.1 with Engineering change 1) laid out anew on a smaller outline and signed off at 900 MHz at SS
(0.63 V, 100 C) with hold at FF, under release 1.2's limits: 1.111 ns in ``func`` and 10 ns in ``shift``, 30 ps of
setup and 8 ps of hold uncertainty, 5% OCV, the same port budgets, RVT at least 30% and SLVT at most 35% of cells,
signals up to M7, IR drop at most 3% per rail, at most 20 cycles a vector and at least 180 MS/s. Its die-area goal is
at most 13,000 um2, with the width 1.5 times the height. Its pins are release 1.1's, in the same order, on the same
sides and layers, and it keeps the 40 x 30 um north-east keep-out. It is a new site for the chip with its own
abstract. Releases 1.1 and 1.2 and the 1.0 GHz grade stay as they are.

Outline study
-------------

The outline moves in steps of eight rows (2.16 um), as in Outline. Each candidate kept release 1.1's global-route
reserves (M2 0.40, M3 0.30, M4 0.20, M5 0.15, M6 and M7 0.10 of each layer's tracks) and went through placement,
the tree, hold repair and global route. An outline is taken if its global route ends with no overflow after repair,
its placed setup slack at SS is within about 5% of the period (-56 ps), and a trial detailed route ends with no
violations in the router's own count. The smallest outline that meets all three is taken.

.. list-table::
   :header-rows: 1

   * - Outline (um)
     - Area (um2)
     - Starting utilization
     - Result
   * - 139.32 x 92.88
     - 12,940.0
     - 65.8%
     - placed setup +43.7 ps; overflow 5 after the first route, 0 after repair
   * - 136.08 x 90.72
     - 12,345.2
     - 69.3%
     - placed setup +55.6 ps; overflow 5, then 0; trial detailed route with no violations. Taken, with the
       placement settings below
   * - 132.84 x 88.56
     - 11,764.3
     - 73.2%
     - overflow 3, then 4; with one site of padding on the read multiplexers' gates 2, then 0, and a trial detailed
       route with no violations, but 2 after repair once the spare grid moved 1.08 um, and 3 with the placer's
       swelling aimed at 90%. Not taken

The run records of the study give each candidate's picture, congestion map and worst paths. At every outline the
router counts areas over the macros, where only M5 to M7 cross, at 118 to 122% of what detailed routing can fill, as
in release 1.1; the trial detailed routes filled them with no violations. The overflow that decided the study was one
track in one to five gcells of M2 or M4 among the register files' read multiplexers and the operand network. No
outline under 88.56 um was studied.

Macros and pins
---------------

The scratchpad keeps the north edge from the west corner, the scalar slots and the load and store logic south of it.
Each bank's low half is mirrored (MY) against its high half across a 14.6 um channel, and the banks stand back to
back, so that the row ends at 96.08 um, on the keep-out's west edge. The program memory pair keeps the south-west
corner beside fetch, the 256 x 64 macro mirrored against the west edge and the 256 x 32 macro 15.12 um east of it.
The channel is narrower than release 1.1's 18.4 um so that the macro lies west of the spare grid's third column
(Spares). Rows of 10 um and more are kept beside the macros, in place of release 1.1's 14 um, and tapped at both
ends, so the 10.6 um between the halos of each scratchpad channel and the 11.12 um of the program channel hold the
banks' and fetch's hold buffers, muxes and hold registers beside the pins, as in release 1.1.

.. list-table::
   :header-rows: 1

   * - Macro
     - Lower-left corner (um)
     - Orientation
   * - ``u_scratchpad.u_bank0_low.u_macro``
     - (0.00, 69.12)
     - MY
   * - ``u_scratchpad.u_bank0_high.u_macro``
     - (31.32, 69.12)
     - R0
   * - ``u_scratchpad.u_bank1_low.u_macro``
     - (48.04, 69.12)
     - MY
   * - ``u_scratchpad.u_bank1_high.u_macro``
     - (79.36, 69.12)
     - R0
   * - ``u_fetch.u_program_low.u_macro``
     - (0.00, 0.00)
     - MY
   * - ``u_fetch.u_program_high.u_macro``
     - (31.84, 0.00)
     - R0

With a macro in each west corner, the west edge keeps 90.72 - 21.60 - 42.00 - 4.00 = 23.12 um between the halos.
The 67 ``in_*`` pins take 66 x 0.48 = 31.68 um at release 1.1's pitch, so they stand at 0.336 um, seven M4 tracks,
and take 22.18 um, centred in that span with each pin on its nearest M4 track. The ``rpt_*`` pins keep 0.48 um on the east edge between 2 um and 58.72 um,
2 um under the keep-out. ``clk``, ``rst_n`` and the scan ports keep their places about the middle of the south
edge, with ``scan_in`` in the west half and ``scan_out`` in the east half. Signals route on M2 to M7.

Power grid
----------

The grid is release 1.1's (Power grid), with its straps on the new outline, and the rails are fed at the north and
south ends of the 34 M9 pins, now 90.72 um apart.

Spares
------

The clusters are those of Spare cells, on a grid at the same pitch. Its origin is set for the outline so that every
edge lies within half a pitch of a grid line, with the last column on the east edge and the last row on the north
edge: (3.024, 4.32) um. The east edge holds the report pins and their logic, and the north edge is all scratchpad and
keep-out, so the clusters under them sit as close as the rule allows. With the rows centred instead (origin y 2.16
um), the spare check found cells under the scratchpad 21.6 um from a cluster. At 136.08 um the third column falls
at 41.04 um, where release 1.1's channel would put the 256 x 32 program macro (35.12 to 43.48 um), so the cells
beside it lost their corner cluster and lay up to 14.5 um from a spare in their dense square; the 15.12 um channel
keeps the macro west of that column. A grid point in a macro's halo takes the nearest free sites within 4 um, so the
third column's clusters stand 2.4 um east of it, and the row under the scratchpad has clusters only in the scratchpad
channels. The grid gives 51 clusters, 33 on grid points and 18 in dense squares, against release 1.1's 59 and 21.
The edge rule holds the grid's last row to the north edge, 6.3 um above the top of the rows under the scratchpad, so
a cell under the middle of bank 1 can lie up to 9.5 + 10.7 + 1.3 = 21.5 um from a spare on paper. The spare check
measures every cell of the placed and final design.

Starting utilization
--------------------

The compact outline's scan netlist has 5,229.9 um2 of cells and the macros 2,498.0 um2, in the 11,145.2 um2 free
of the keep-out, which gives 69.3%. The floorplan check holds it to 69.3% within 1.5 points. The placer spreads
cells to 72% of the free rows (release 1.1 used 62%, under this outline's utilization) and swells cells where the
routes would need more than 80% of a gcell's tracks; with its default aim of 100%, and with 90%, the global route
left one track over in one to five gcells after repair.

Build
-----

The compact outline reads release 1.2's patched copy of the source and builds in ``build/compact``. It shares every
stage script with releases 1.1 and 1.2 and the grade. What differs is data in its own settings, by stage: the
outline, the macro sites and channels, the west pin pitch, the spare grid's origin, the row minimum and the
placement settings above. The sites, pitch and origin follow from the outline's height and the two channels by
the rules of this section. Synthesis maps to RVT and LVT, and the leakage recovery of Vt and leakage raises cells to
RVT with 5 ps of setup slack kept at SS.

Two-lane derivative
===================

A handset that needs no more than the 80 MHz channel can carry a two-lane block. At two lanes and 900 MHz a kernel
that takes 20 cycles a vector gives 2 x 900 / 20 = 90 MS/s against the channel's 80 MS/s, while the vector
datapath halves. Since the loop takes at most 20 cycles a vector, two lanes still meet the channel. The derivative
is release 1.2's function at ``LANES = 2``, signed off at 900 MHz at SS with hold at
FF under release 1.2's limits (clock, uncertainty, OCV, port budgets, Vt mix, IR drop, routing layers) and goals
of at most 20 cycles a vector, at least 90 MS/s and a die of at most 10,000 um2, 1.5 times as wide as tall. Its
pins are release 1.1's, in the same order, on the same sides and layers, and it keeps the 40 x 30 um north-east
keep-out. It is a new site with its own abstract. Releases 1.1 and 1.2, the 1.0 GHz grade and the compact outline
stay as they are.

Scratchpad and build
--------------------

The scratchpad keeps 4 KB (Data formats): 512 vectors of 64 bits in two banks of 256, the bank in address bit 0,
and the vector address is ``rs[8:0]``. Each bank is one ``fakeram_256x64`` behind the SRAM wrapper with its hold
register. With the program memory's ``fakeram_256x64`` and ``fakeram7_256x32`` the block holds four macros (three
16.72 x 42.00 um, one 8.36 x 42.00 um, 2,457.8 um2).

The change is a patch of its own, applied in the derivative's copy after release 1.2's patch: it sets ``LANES`` to
2 in the top and takes the scratchpad's address width from the lane count, log2(1024 / ``LANES``) bits, with one
256 x 64 macro per bank below four lanes. The four-lane builds read ``rtl/`` as it is, so their netlists and layouts
do not move. Two lanes are built only with this patch: ``rtl/`` alone at two lanes keeps 256 vectors in four half-used
128 x 64 macros. At eight lanes ``rtl/`` builds 256 vectors in eight 128 x 64 macros against the 128 of this
document; the patch would narrow the address to seven bits there, but eight lanes are neither built nor simulated.

The reference model takes its depth from the lane count, and the vector generator writes the derivative's vectors
into its copy (``model/gen_vectors.py --lanes 2``). Programs whose text depends on the lane count have a two-lane
form (``tests/cases/lanes2``); in the others a lane number n selects lane n mod 2. The two-lane detector takes lane
1 as the last lane of a vector, keeps a delay line of 32 vectors with its taps 16 and 32 samples back at 8 and 16
vectors, and runs 12 bundles a vector. The two-lane conflicts case stores distinct vectors at 44, 255, 256, 300 and
511, reads them back in reverse order, loads from 556 and -1 (which read 44 and 511), and steps a ``modi`` index
with modulus 512 through 510, 511, 0 and 1, so that an address that loses bit 8 changes five of its 21 reports. The
derivative's bench is the locked bench with release 1.2's patch and a patch that sets ``LANES`` to 2 and changes
two constants that follow from the sample queue's size at two lanes; at four lanes both give the locked values. At
two lanes the sample queue holds 8 samples (4 words) beside the input register's 2 words, so the paced stall
measurement starts after 6 words and the reset inside a sample packet comes when 48 words are left to send (44
at four lanes).

Size
----

The first synthesis at two lanes counted 22,536 cells and 3,590 registers, 2,723.9 um2 of cells, and 3,035.5 um2
once the flops are counted as their scan twins. The plan had estimated 3,600 registers, 2,800 um2 and 3,100 um2.
Placement, the tree, repair and the spares bring the final netlist to about 27,200 cells, against the locked
ceiling of 50,000 (twice the plan's estimate, the convention of every configuration).

Outline study
-------------

The outline moves in steps of eight rows, as in Outline. The four macros are 42.0 um tall on a die about 80 um tall,
so no two on opposite edges can share an x range. The scratchpad pair takes the north-west corner above the ``in_*``
pins, and the program pair the south edge east of the scratchpad's halo. Each candidate kept release 1.1's
global-route reserves and went through placement, the tree, hold repair and global route, with the criteria of the
compact outline (Compact outline).

.. list-table::
   :header-rows: 1

   * - Outline (um)
     - Area (um2)
     - Starting utilization
     - Result
   * - 119.88 x 79.92
     - 9,580.8
     - 65.5%
     - scratchpad unflipped: placed setup +53.5 ps; overflow 1, then 0; trial detailed route with no violations
   * - 116.64 x 77.76
     - 9,069.9
     - 69.8%
     - unflipped: overflow 0 and 0, trial detailed route with no violations. Flipped: placed setup +50.7 ps,
       overflow 0, then 1; with the placer's swelling aimed at 80%, +61.4 ps, 0 and 0, and a trial detailed route
       with no violations, setup +54.3 ps and hold +6.4 ps. Taken, flipped
   * - 113.40 x 75.60
     - 8,573.0
     - 74.5%
     - flipped: overflow 1 after repair, and again with the placer's swelling aimed at 80%. Not taken

At 75.60 um the keep-out's south edge lies at 45.60 um, 1.6 um above the program pair's halo, so the cells east of
the program pair reach the rest of the block only through that strip and over the macros, and the overflow stood in
the gcell at its west end. The run records of the study give each candidate's picture, congestion map and worst
paths. Flipped, the scratchpad's enable paths at placement gained 85 ps (``ce_in`` +248.3 ps against +163.3 ps
unflipped) and its read data lost 67 ps (+294.0 ps against +360.6 ps), far from the block's worst paths.

Macros and pins
---------------

The 256 x 64 macro's address, write-enable, chip-enable and clock pins lie 38 to 42 um above its base. The
scratchpad pair is flipped about x (bank 0 R180 against the west edge, bank 1 MX 14.6 um east of it), so that both
pin edges face the channel with those pins at its south end, beside the load and store logic. Flipped, the macro's
M4 pins fall on the tracks only where its base lies 0.024 um past a track step, so the pair sits 0.024 um below the
north edge. The halos of bank 1 and of the program pair meet at x = 50.04 um, so the rows fall into two areas, the
south-west corner with the scratchpad channel and the rest, and nets between them cross a halo or a macro on M5 to
M7. The program pair stands on the south edge one pair of halos (4 um) east of the scratchpad, the 256 x 64
macro mirrored (MY) and the 256 x 32 macro 15.12 um east of it, with their address pins at the top.

.. list-table::
   :header-rows: 1

   * - Macro
     - Lower-left corner (um)
     - Orientation
   * - ``u_scratchpad.g_whole.u_bank0.u_macro``
     - (0.00, 35.736)
     - R180
   * - ``u_scratchpad.g_whole.u_bank1.u_macro``
     - (31.32, 35.736)
     - MX
   * - ``u_fetch.u_program_low.u_macro``
     - (52.04, 0.00)
     - MY
   * - ``u_fetch.u_program_high.u_macro``
     - (83.88, 0.00)
     - R0

The 67 ``in_*`` pins keep release 1.1's 0.48 um pitch on the west edge, centred in the 33.74 um below the
scratchpad's halo with each pin on its nearest M4 track, and the
``rpt_*`` pins 0.48 um on the east edge between 2 um and 45.76 um. Release 1.1's south pin places would put
``scan_out`` over the program pair, so the south pins are settings of the derivative: ``clk`` and ``rst_n`` 4 um
west of the program pair's halo (the clock root), ``scan_en`` west of them and ``scan_in`` west of that, and
``scan_out`` 4 um east of the program pair's halo, so that ``scan_in`` stays in the west half and ``scan_out`` in
the east half. ``clk`` and ``rst_n`` stand 2 um apart about x = 46.04 um, ``scan_en`` 4 um west of that place,
``scan_in[0]`` to ``scan_in[7]`` at 2 um from 24.04 um to 38.04 um, and ``scan_out[0]`` to ``scan_out[7]`` at 2 um
from 98.24 um, each moved east off the M5 straps as in release 1.1. The floorplan check holds ``clk`` and ``rst_n`` within 5% of the width of that place.

Power grid and spares
---------------------

The grid is release 1.1's on the new outline, with the macro grid over the flipped macros too, and the rails are fed
at the north and south ends of the 29 M9 pins (14 VDD, 15 VSS).

The clusters are those of Spare cells at the same pitch, the last row on the north edge as on the compact outline.
With the last column on the east edge, the keep-out took the east corners of the two dense squares beside it and
cells there lay 16.3 um from a spare (the spare check measures Manhattan distance), so a column stands just west of
the keep-out instead, at an origin of (0.486, 8.64) um. A grid point on a macro or in the keep-out gets no cluster, and one in a
macro's halo takes the nearest free sites within 4 um, as on the compact outline;
the grid gives 35 clusters, 23 on grid points and 12 in dense squares, 420 gates and flops or 1.57% of the other
cells. If the reach and the share of 1 to 2% collide, the reach holds: a cluster that a cell needs to stay within
reach is added even above 2%, since a spare too far away cannot be used. The tightest place is the dense square
west of the program pair, whose east corners lie on the macro: on paper a cell at its south-east corner lies 11.97
um from the middle cluster, against the 12 um bound, and the spare check measures every cell.

Vt and build
------------

Synthesis maps to RVT and LVT, and the leakage recovery of Vt and leakage raises cells to RVT with 5 ps of setup
slack kept at SS, as on the compact outline. The Vt mix and the leakage at TT before and after the recovery are
measured on the final design. The derivative builds in ``build/lanes2`` from the stage scripts shared with the
other layouts. What differs is data in its own settings: the outline, the macro counts, sites and orientations, the
south pin places and clock root, the spare grid's origin, the row minimum and the placement settings. The
floorplan check holds the outline, the ratio, the macro sites and the pins to these settings.

Starting utilization
--------------------

At 54% the scan netlist would need (3,035.5 + 2,457.8) / 0.54 + 1,200 = 11,373 um2. Like the compact outline, the
derivative departs from that rule, as the compact outline did, because the block is paid twice on the chip and the
compact outline closed from a start of 69.3% with buses twice as wide. The locked limit of 10,000 um2 cannot be met
at 54%. Its 3,035.5 um2 of cells and 2,457.8 um2 of macros in the 7,869.9 um2 free of the
keep-out start at 69.8%, which the floorplan check holds within 1.5 points. The placer spreads cells to 72% of the
free rows and swells cells where the routes would need more than 80% of a gcell's tracks; with its default aim the
global route left one track over after repair at the south edge beside the program pair's halo.

Power recovery
==============

The block spends most of its life in listen mode, and its SRAMs take most of its power. Each kit SRAM's Liberty
view charges 1.345 pJ on every clock edge, rising and falling, whatever ``ce_in`` is, so a macro whose clock runs
costs 2 x 1.345 pJ x 900 MHz = 2.421 mW whether it is accessed or not. In release 1.2 the six macros are clocked
on every cycle and take 14.5 mW of its 33.37 mW on the workload, beside the 10.0 mW that sign-off adds for the
requirements' SRAM power and 0.77 mW of SRAM leakage. The power recovery is release 1.2's function with each
macro's clock gated by its own access, laid out anew at 900 MHz on release 1.1's outline, pins, keep-out and
abstract, so that it drops into release 1.2's site. Releases 1.1 to 1.5 stay as they are.

The recovery keeps release 1.2's limits: 1.111 ns in ``func`` and 10 ns in ``shift`` at SS (0.63 V, 100 C), hold
at FF, 30 ps of setup and 8 ps of hold uncertainty, 5% OCV, the port budgets, an IR drop of at most 3% per rail,
signals up to M7 and supply up to M9, RVT at least 30% and SLVT at most 35% of cells, at most 20 cycles a vector
and at least 180 MS/s at four lanes, and a die of at most 15,460 um2. Power at TT, with the requirements' SRAM
power, must be at most 25.5 mW on the testbench run ``workload`` and at most 20.5 mW on the run ``rate80``, the
detector fed at the 80 MHz channel's rate. One build is signed off twice, once on each run.

Clock gates
-----------

Each SRAM wrapper drives its macro's clock through a clock gate of its own (``clock_gate``, test enable on
``scan_en``). The gate's enable is the wrapper's ``access``, the same net as the macro's ``ce_in``, so the gate
opens in exactly the cycles in which the macro is read or written. In shift the test enable keeps every macro
clocked, as in release 1.2. A macro whose gate is closed keeps its last output, where release 1.2's model gives an
unknown word on an idle edge.

A frozen stage makes no access of its own, so the program memory is stopped in every frozen cycle and each
scratchpad bank in every cycle without a load or store to it. Two accesses still reach a macro while the core is
frozen, and the gate passes both. (The restart's read of address 0 comes in a cycle in which the core runs, because
the flush before it has cleared every cause of a freeze.)

- In a bank conflict (a ``vload`` and a ``vstore`` in EX on the same bank) the load reads the bank in the frozen
  cycle and the store writes it in the next cycle (The freeze). The bank is clocked in both cycles. An enable built
  as "request and not frozen" would block the load's edge, and EX2 would read a stale hold register. The bench's
  ``directed`` run reaches this case three times, and ``random`` and ``stall`` reach it too.
- A program write reaches the program memory while the core is stopped (Stop, flush and restart). The bench's
  ``restart`` run makes 5,284 such writes, and every run makes some.

The counts come from a probe that is compiled beside the testbench, which it does not change, and runs with it in
the four-state simulator (``make lowpower-reach``). In every run it also counts each macro's clock edges against
its accesses, and must find none beyond them and none missing, so it holds every gate to its enable: with the
scratchpad gates held open the bench still passes, and the probe finds 42,872 idle edges on the workload. The
same probe checks the argument below (``write_while_fetched``, ``read_with_write``) and compares each word that
FE2 takes with a shadow copy of the program at the address last read. Each check was seen to fail once: the
reach count on ``restart``, which makes no bank conflict, the idle edges with the gates held open, and the shadow
compare on a copy whose program gate passes no write (``make lowpower-reach-fault lowpower-gate-fault``).

Scratchpad hold registers
-------------------------

The scratchpad keeps its hold registers and read select. In a bank conflict the store's write edge, in the cycle
after the load's read, changes the macro output (the model gives an unknown word on a write) before EX2 takes the
load's word, so the word must be held outside the macro. A load in EX2 that is frozen for another cause needs no
hold register under the gate, but the select cannot tell the two causes apart without the conflict state, and the
register costs no clock power while its own gate is closed.

Program memory without a hold register
--------------------------------------

The program memory's hold register (96 flops, their clock gates and the read select) is removed, because the gated
macro holds FE2's word whenever FE2 is frozen. The argument rests on five facts of the design. ``fetch_valid`` is
the fetch unit's ``fetched`` register, and cycle H is the cycle in which a program header is decoded.

1. FE2's word is taken only at an edge where the core is not frozen and ``fetch_valid`` is high, and at every such
   edge the program memory is accessed (FE1 reads whenever the core is not frozen). The word that FE2 takes is
   therefore the macro output after the last access before that cycle.
2. While the core is frozen, FE1 makes no read, except in the cycle of a restart, which reads address 0. The only
   other access is a program write.
3. A program write comes only while the core is stopped. Every program header, whether the core runs or not, stops
   the core from cycle H + 1 and clears every valid bit, ``fetch_valid`` included, at the end of H + 1. The first
   payload word is decoded in H + 1 at the earliest, the second in H + 2, and a bundle is written in the cycle
   after its second word, so the first write comes in H + 3, after the flush. The last bundle is written at the
   latest in the cycle after the last payload word is decoded, which is the cycle before the restart (Stop, flush
   and restart), and no payload follows the last word, so no write follows a restart until the next header.
4. ``fetch_valid`` is set only by a restart, whose own access reads address 0.
5. A restart is issued only in a cycle after its pending state without a program header, so a header decoded in the
   cycle after the last payload word cancels the restart (Corner cases), and at an edge where both a flush and a
   restart act, the flush clears ``fetch_valid``. A program write therefore never comes while ``fetch_valid`` is
   high, nor in a cycle with a fetch read (FE1 reads only when the core runs or restarts).

After the last non-frozen access the macro output is the word read for FE2. If the core then freezes, it makes no
access until it runs again (fact 2), unless it is stopped by a program header. In the first case the output still
holds the word when FE2 takes it (fact 1). In the second case ``fetch_valid`` is cleared before any write (fact 3),
and FE2 takes nothing until the restart has read address 0, after every write (facts 3, 4 and 5). The restart's
word is held until FE2 takes it. In every case FE2 takes the word that release 1.2 takes from the macro or from
its hold register, so the function is unchanged. The bench never decodes a header while a restart is pending (the
probe counts none in the nine runs). Facts 3 and 5 are therefore also proven for every input sequence from reset
(``make lowpower-proof``): on the patched stream parser and fetch unit, with any other freeze cause, branch and
reset left free, no program write comes while ``fetch_valid`` is high, together with a restart, or while the core
runs. The proof takes every gated register as loading on every edge, which admits every behaviour of the design,
because in its cone only the input register's entries stand behind gates and they load the free port inputs. It
fails on a fetch unit whose valid bit a flush does not clear (``make lowpower-proof-fault``). With the register gone, the fetch path loses a multiplexer level, and the wrappers of the
program memory keep only the macro and its gate.

Budget
------

The detector makes one store and two loads a vector, each to one bank of two macros, in 12.1 cycles, so the
scratchpad is clocked 6 of the 4 x 12.1 = 48.4 macro clocks that it takes ungated. Gated, it takes 9.68 x 6 / 48.4
= 1.2 mW instead of 9.68 mW, and the workload should fall by about 8.5 mW to about 24.9 mW. On the workload the core
seldom freezes, so the program memory's 4.84 mW stays. The six gates drive 0.025 pF clock pins, about 0.07 mW
together. The limit of 25.5 mW leaves about 0.5 mW, about 6% of the cells' power, for the new layout's own tree
and sizing. A scratchpad gate that ignores the bank clocks 12 macro clocks a vector and gives about 26.1 mW, which
fails the limit.

On ``rate80`` the core runs 12.1 of every 45 cycles (four lanes at 20 M vectors a second), so the gated program
memory takes 4.84 x 12.1 / 45 = 1.30 mW and the scratchpad 1.2 x 12.1 / 45 = 0.33 mW. With the 10.0 mW of the
requirements' SRAM power and 0.77 mW of leakage the SRAMs take about 12.4 mW. Release 1.2 measures 28.39 mW on
``rate80`` (25.32 mW in its macros), with the same sign-off power check and the same parasitics, so the
recovery should come to about 28.39 - (14.53 - 1.63) = 15.5 mW in listen mode. The limit of 20.5 mW
adds release 1.2's whole cell power on the workload, 8.0 mW (33.37 mW less 25.37 mW in its macros), to the gated
SRAMs' 12.4 mW. The cells cannot exceed that at a quarter of the activity, so the limit holds for a correct gate.
It cannot see a program memory left ungated, though: that adds 4.84 - 1.30 = 3.5 mW to the expected 15.5 mW, about
19 mW, which passes. Neither power limit holds the program memory's gate, so the probe's edge count holds every
gate instead (Clock gates). The 10.0 mW of the requirements' SRAM power is charged whatever the activity, so it stays
in every figure.

Timing and layout
-----------------

A gate's enable is set up to the gate's own clock pin, which the tree reaches a gate delay before the macro pin.
The scratchpad enable (bank select from the scalar operand through the conflict logic) is the path that missed by
110 ps in the first synthesis of release 1.1, so the six enable paths are read at placement and after global route
(``scripts/gate_paths.tcl``), and each must keep positive setup slack there before routing goes on. The enable
loses, against the macro's ``ce_in``, the gate's delay from its clock pin to the macro pin and the latch's setup.
After global route the scratchpad enables kept 274 to 287 ps at SS against 356 to 380 ps on their ``ce_in``, and the
program memory's 391 ps against 478 ps, so the gate costs 78 to 94 ps of a path that has three times that to
spare. Had an enable missed, the bank select would have been computed a stage earlier from the decode register.
Hold on an enable is easier than on ``ce_in``, because the gate's clock pin is reached earlier.

The clock tree is built as in release 1.1 (Clock tree), with the macro gates in place of the SRAM clock buffers.
Each gate stands 3 um off its macro's clock pin, on the pin's edge, drives only that pin, and is fed from the
ungated net that brings the macro pin nearest the registers' mean latency. The gates are ``ICGx2_ASAP7_75t_L`` in
the layout, so that the gate's own delay and slew on the macro pin match the buffer that they replace. The gated
macro pins are held to the same skew rule as the registers. Floorplan, pins, power grid and spare plan are release
1.1's, from the shared stage scripts with the recovery's settings.

Size
----

Without the program memory's hold register, the recovery's scan netlist takes 5,241.1 um2 of cells, 6.8 um2 more
than release 1.1's own scan netlist. With the six macros' 2,498.0 um2 it starts at (5,241.1 + 2,498.0) / 14,259.5 =
54.3% of the area free of the keep-out, within 1.5 points of release 1.1's 54%. The floorplan check holds it
there.

Power by cause
--------------

Sign-off's power check, on the final netlist with extracted parasitics at TT, gives the figures below for release
1.2 and the recovery (run 22). Sign-off adds the requirements' SRAM power (10.0 mW) to the macro figure.

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - Release 1.2, ``workload``
     - Recovery, ``workload``
     - Release 1.2, ``rate80``
     - Recovery, ``rate80``
   * - Total
     - 33.37
     - 24.71
     - 28.39
     - 15.41
   * - Macros
     - 25.37
     - 16.86
     - 25.32
     - 12.47
   * - Clock network
     - 1.65
     - 1.59
     - 1.04
     - 0.93
   * - Sequential
     - 2.90
     - 2.77
     - 1.03
     - 1.00
   * - Combinational
     - 3.46
     - 3.49
     - 1.00
     - 1.01
   * - Leakage
     - 0.78
     - 0.78
     - 0.78
     - 0.78

Each gated scratchpad macro takes 0.31 mW of clock power on the workload (1.23 mW for the four, against 1.2 mW in
the budget), and each program memory macro 0.68 mW on ``rate80`` (1.35 mW against 1.30 mW). The listen figure,
15.41 mW, is within 0.1 mW of the 15.5 mW expected from release 1.2's own.

``scripts/power_by_unit.py`` sums sign-off's instance table by unit. Synthesis flattens the design, so a cell with no
unit in its name is given the unit of the registers that it feeds. After the gates the largest consumers among the
cells are these.

.. list-table::
   :header-rows: 1

   * - Unit
     - ``workload`` (mW)
     - ``rate80`` (mW)
     - Registers and clock gates of the unit (mW, ``workload``)
   * - Complex multiplier
     - 2.28
     - 0.64
     - 0.93
   * - Operand network
     - 2.06
     - 0.59
     - 0.80
   * - Clock tree buffers
     - 1.43
     - 0.85
     - not applicable

The complex multiplier's operand registers load only on a V3 bundle, and its stage registers only with a multiply
in flight, so every toggle in it comes from a multiply that the kernel issues. Its power follows the kernel and is
not changed in the block.

The operand network's registers stand behind one gate per slot that opens only when the slot reads, and most of
its power is in the forwarding multiplexers, which see every result bus change. Isolating their inputs would add a
gate level to the one-cycle loop, the block's worst path (Timing margins), so no change is made.

The clock tree's buffers take 0.85 mW on ``rate80``, and 0.63 mW of it is in the 60 buffers above the clock
gates, which run on every cycle. They drive the clock pins of the 144 clock gates (59 of them ``ICGx8DC``, whose
clock pin is 5.7 fF against 2.1 fF for the smaller gates) and the 237 flops without a gate: the 62 spare flops,
which must stay clocked for an engineering change, and the control of the input parser and the report path, which
see every cycle. The branches behind the gates take 0.23 mW. Moving the gates up the tree, with one gate for all the
core's branches above the gates of its units, would remove part of the 0.63 mW, but it changes the clock structure
of every unit and the tree that balances them. With 0.8 mW of margin on the workload and 5.1 mW in listen mode,
this is not done in this release, and it stays open.

Corner cases
============

The following rules settle cases that the sections above leave open. The reference model follows them.

- ``stat`` reads the flags and counters as left by earlier bundles. The broadcast conflict, the bank-conflict
  freeze and the sample taken by ``pinld`` of its own bundle are not yet seen.
- Readers that name the same register through one broadcast port do not conflict, and no flag is set.
- ``vload`` with a destination code of 0 to 3 still accesses the scratchpad and still counts a bank conflict.
  ``pinld`` with such a destination still takes its samples.
- A program packet cut short by a new header keeps the bundles already written, does not restart the core, and
  counts as skipped. An unknown packet counts once, at its header, and a header that cuts a known packet counts
  once more, so an unknown header that cuts a known packet adds 2.
- The core stops one edge after the program header is decoded. A ``pinld`` that completes at the edge that
  decodes the header still takes its samples, and the queue is emptied after it. A program header decoded in the
  cycle after the last payload word, or after the header when the length is 0, cancels the restart.
- A push into a full report path never happens, because the report freeze prevents it. ``rpt_data`` has no reset
  and is undefined until the first word, while ``rpt_valid`` is low.
- Samples emptied from the queue by a stop are not counted as dropped.
- ``modi`` tests ``t >= rt`` first, which matters when ``rt`` is 0 or negative.
- The bundle in EX in the cycle in which a program header is decoded completes, unless it is frozen in that cycle.
  Every later bundle is flushed, and the valid bits are cleared at the next edge.
- The status flags change only at edges where the core is not frozen. The bank-conflict counter counts at the end
  of a conflict's frozen cycle, so a conflict whose bundle a program header then flushes still counts. A collision
  between a V3 result and load data sets bit 0 even when no bundle is in EX. The counter counts only while the
  core runs.
- The sample index always grows by ``LANES``, so its low bits are 0.

Units
=====

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - Fetch
     - ``fetch``
     - program counter, branch target, program memory wrappers with their hold registers (without them in the
       power recovery)
   * - Decode
     - ``decode``
     - bundle register, slot decode, freeze, issue and write-back control, status flags and counters
   * - Vector register files
     - ``vector_regfile`` (3)
     - four entries, two local reads, one broadcast read, one write
   * - Operand network
     - ``operand_net``
     - broadcast buses, forwarding multiplexers, operand registers of all slots
   * - Vector ALU
     - ``vector_alu`` (2)
     - V1 and V2 operations
   * - Complex multiplier
     - ``complex_mul``
     - ``LANES`` complex products in three stages (partial products, sum and rounding, saturation)
   * - Scalar register file
     - ``scalar_regfile``
     - sixteen registers, four reads, two writes
   * - Scalar slots
     - ``scalar_unit`` (2)
     - ALU, comparator, branch, modulo index, peak extraction, vector generation
   * - Scratchpad
     - ``scratchpad``
     - two banks, bank select, conflict sequence, hold registers
   * - Input stream
     - ``stream_in``
     - input register, packet parser, sample queue, program and parameter writes, counters
   * - Report stream
     - ``report_out``
     - report path and trigger
   * - Clock gate
     - ``clock_gate``
     - wrapper of ``ICGx1_ASAP7_75t_R`` with its test enable on ``scan_en``

The bundle register sits in ``decode`` rather than ``fetch`` so that the broadcast-port choice, predecoded in
FE2, is registered beside it.
