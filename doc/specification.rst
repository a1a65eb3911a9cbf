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
``32i+31:32i``, so a vector is 128 bits wide at the planned four lanes. ``LANES`` may be 2, 4 or 8, and the block is
built with 4.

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
     - 256 vectors in two banks; the bank is address bit 0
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
Only fields that an operation reads count as readers.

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
     - store ``vs`` at scratchpad address ``rs[7:0]``; here ``rs`` is ``f1``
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
     - pulse ``rpt_trigger`` for one cycle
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
     - load the vector at scratchpad address ``rs[7:0]``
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
covers the bundle in FE2 and load data in EX2, whatever the macro's output does on idle cycles.

In a bank conflict the load accesses the macro in the frozen cycle and the store in the next cycle. The load's
word is on the macro output during the store cycle, and it is captured into the bank's hold register at the end
of that cycle, so the load reads the old word and EX2 reads it from the hold register.

Stop, flush and restart
-----------------------

A program packet stops the core when its header is decoded. The core is frozen from the next cycle, and at the
end of that cycle every valid bit from FE1 to EX3 and any pending branch are cleared. A bundle that has not
finished EX by then has no effect, and a load or multiply in flight is dropped. The sample queue is emptied, so the first vector after a restart starts with the first sample that
arrives after the stop. Completed words in the report path are kept. Register files, parameters and the scratchpad
keep their contents. The payload is then written to the program memory. If the header's restart bit is set, the
core fetches from address 0 after the last payload word, with the sample index cleared.
Otherwise it stays stopped until a later program packet restarts it.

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

The 64 cycles count edges in a row at which the core runs, the queue is full and nothing is taken from it. In the
second case the input keeps ``in_ready`` high and discards sample words that find the queue full until the next
``pinld`` takes samples or a program header arrives. Configuration packets are never held off except behind a
sample word that waits. The dropped and skipped counts are updated one edge after the word is processed.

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
are outside the chains, except the spare flop that release 1.2 takes, which is on chain 1 (Engineering change 1).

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
  decodes the header still takes its samples, and the queue is emptied after it. The restart comes in the cycle
  after the last bundle is written. A program header decoded in the cycle right after a restart cancels it.
- A push into a full report path never happens, because the report freeze prevents it. ``rpt_data`` has no reset
  and is undefined until the first word, while ``rpt_valid`` is low.
- Samples emptied from the queue by a stop are not counted as dropped.
- ``modi`` tests ``t >= rt`` first, which matters when ``rt`` is 0 or negative.
- The bundle in EX in the cycle in which a program header is decoded completes. Every later bundle is flushed,
  and the valid bits are cleared at the next edge.
- The status flags and the bank-conflict counter change only at edges where the core is not frozen. A collision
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
     - program counter, branch target, program memory wrappers with their hold registers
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
     - four complex products in three stages (partial products, sum and rounding, saturation)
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
