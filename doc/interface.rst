=====================
Misima-SYNC interface
=====================

``misima_sync`` has one clock, one synchronous reset, the input stream on the west edge, the report stream on the
east edge and the scan ports on the south edge. Every output comes straight from a register, except ``rpt_data``
bits 33:32, which are tied to 0 at four lanes (only bit 32 at two lanes). The function behind these ports is given in the Misima-SYNC
specification.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge and layer
     - Function
   * - ``clk``
     - in
     - 1
     - south, middle, M5
     - clock, 900 MHz in function (1.0 GHz in the 1.0 GHz grade), 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - south, middle, M5
     - synchronous reset, active low
   * - ``in_valid``
     - in
     - 1
     - west, M4
     - input word valid
   * - ``in_first``
     - in
     - 1
     - west, M4
     - high with each packet header word
   * - ``in_data``
     - in
     - 64
     - west, M4
     - input word
   * - ``in_ready``
     - out
     - 1
     - west, M4
     - the block takes the word at this edge
   * - ``rpt_valid``
     - out
     - 1
     - east, M4
     - report word valid
   * - ``rpt_data``
     - out
     - 64
     - east, M4
     - report word
   * - ``rpt_trigger``
     - out
     - 1
     - east, M4
     - start-of-packet trigger, two cycles for each ``trig`` (one cycle in release 1.1)
   * - ``rpt_ready``
     - in
     - 1
     - east, M4
     - the receiver takes the report word at this edge
   * - ``scan_en``
     - in
     - 1
     - south, M5
     - scan shift enable, held low in function
   * - ``scan_in``
     - in
     - 8
     - south, west half, M5
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - south, east half, M5
     - scan chain outputs

Timing at the ports
===================

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside delay in ``func``
     - In ``shift``
   * - ``in_*``
     - 0.4 ns, inputs and outputs
     - 4 ns
   * - ``rpt_*``
     - 0.5 ns, inputs and outputs
     - 4 ns
   * - ``rst_n``
     - 0.5 ns
     - 4 ns
   * - ``scan_*``
     - 40% of the period
     - 4 ns

Delays count from the mean clock arrival at the registers. Every port is driven by ``BUFx4_ASAP7_75t_R`` and
loaded with 4 fF. ``rpt_ready`` reaches the report register's load enable through a few gates placed at the east
pins, so about 0.58 ns of the period is left for it inside the block.

The 1.0 GHz grade (specification, Speed grade 1.0 GHz) has the same ports, pins and budgets in ns; only ``scan_*``
in ``func``, at 40% of the period, have 0.4 ns instead of 0.444 ns. The shorter period comes out of the block's
side: about 1.0 - 0.5 - 0.03 = 0.47 ns is left inside for ``rpt_ready`` and ``rst_n``, and about 0.57 ns behind
the west inputs and in front of ``in_ready``. Every cycle seen at the ports is the same in both grades.

The compact outline (specification, Compact outline) has release 1.2's function, period and budgets and the same
ports in the same order on the same edges and layers; only their places differ, with the ``in_*`` pins at 0.336
um (integration notes, Compact site). Every cycle seen at the ports is release 1.2's.

The two-lane derivative (specification, Two-lane derivative) has release 1.2's ports, period and budgets, in the
same order on the same edges and layers; their places differ (integration notes, Two-lane site). ``clk`` and
``rst_n`` stand on the south edge about x = 46.04 um, west of the program memory, not at its middle. A vector is two
samples, so a ``pinld`` takes one sample word and the sample index grows by two. The sample queue holds 8 samples
(4 words) beside the input register's 2 words, so ``in_ready`` falls after 6 sample words that the core has not
taken, against 10 at four lanes. The scratchpad holds 512 vectors at addresses 0 to 511.

The power recovery (specification, Power recovery) has release 1.2's function, period, budgets, ports and pins, in
the same places, and release 1.1's abstract. Every cycle seen at the ports is release 1.2's. Inside, each SRAM's
clock stops in every cycle in which the SRAM is neither read nor written, so the block draws less supply current
while the core waits for samples. In scan shift ``scan_en`` keeps every SRAM clock running, as in release 1.2.

Handshakes
==========

Both streams use valid and ready. A word moves at a rising edge of ``clk`` where both are high. ``in_ready`` is a
register computed from the next state of the input path, so it already counts a word taken at the same edge.
``rpt_valid`` stays high, with ``rpt_data`` unchanged, until the word is taken.

The sample index in ``rpt_data`` bits 63:32 always grows by whole vectors, so its low bits are 0. At four lanes
``rpt_data`` bits 33:32 are tied to 0 inside the block and have no timing arc. The receiver can ignore them. At
two lanes only bit 32 is tied; bit 33 is a register output and carries the index.

Software-visible registers
==========================

The block has no bus registers. Programs read the following through ``stat`` and ``par``.

.. list-table::
   :header-rows: 1

   * - Register
     - Read by
     - Bits
     - Cleared by
   * - status flags
     - ``stat rd, #0``
     - bit 0 write collision, bit 1 broadcast conflict
     - reset
   * - dropped samples
     - ``stat rd, #1``
     - 16-bit saturating count of samples dropped
     - reset
   * - skipped packets
     - ``stat rd, #2``
     - 16-bit saturating count of unknown or cut packets
     - reset
   * - bank-conflict freezes
     - ``stat rd, #4``
     - 16-bit saturating count of one-cycle conflict freezes
     - reset
   * - sample index
     - ``stat rd, #3``
     - bits 15:0 of the sample index
     - reset, restart
   * - parameters
     - ``par rd, #k``
     - sixteen 16-bit values written by parameter packets
     - reset

Where requests meet
===================

Every place where two requests meet on one resource has the outcome below, or the order is stated to be free.

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - Two or more writes to one vector register file in one cycle (a V3 result, returning load data, V1, V2, S2)
     - the oldest bundle wins (V3, then load data, then V1, V2, S2); the others are dropped; status bit 0 is set
   * - Both scalar slots write one scalar register
     - S2 wins; no flag
   * - Two readers of one broadcast port name different registers
     - the first reader in slot order chooses the register for all; status bit 1 is set
   * - A register read and a result due in the same cycle
     - the forwarding multiplexer gives the new result
   * - A register read before a result is due (inside its latency)
     - the old contents
   * - Load and store to one bank in one bundle
     - one-cycle freeze; the load reads the old word, then the store writes
   * - Load and store to different banks in one bundle
     - both in the same cycle
   * - Store, then a load of the same address in any later bundle
     - the load reads the stored vector
   * - Program packet while the core runs, waits for samples or waits on a full report path
     - the core is stopped and flushed; the write proceeds; the header's restart bit decides whether it restarts
       at address 0
   * - Program header taken right behind the last word of a program packet whose restart bit is set (decoded in
       the cycle after that packet's last payload word)
     - the restart is cancelled; the core stays stopped and the new packet is written, and its own restart bit
       decides whether the core restarts
   * - Program packet and a ``pinld`` waiting in EX
     - the ``pinld`` is flushed and takes no samples
   * - Program packet and a ``report`` in EX
     - the report is flushed and pushes nothing; words already in the report path are kept
   * - Samples while the core is stopped
     - dropped and counted; ``in_ready`` stays high
   * - Sample word with the queue full while the core runs
     - ``in_ready`` falls and the word waits, for at most 64 cycles without a ``pinld``; then samples that find the
       queue full are dropped and counted
   * - Sample push and ``pinld`` pop at one edge
     - both take effect; the freeze of a later ``pinld`` counts the push from the next cycle
   * - Report push and word transfer at one edge
     - both take effect; a word pushed when no earlier word stays in the path is on ``rpt_data`` from the edge at
       which its bundle leaves EX
   * - ``trig`` with ``rpt_ready`` low, a full report path, another ``trig``, a freeze, a reset or a program
       packet
     - as the table in the specification, Report stream, gives
   * - Parameter write and ``par`` of that parameter in one cycle
     - ``par`` reads the old value
   * - Parameter write and ``par`` of another parameter
     - independent
   * - Unknown packet kind
     - its payload is skipped by its length and the packet is counted
   * - Header (``in_first`` high) while payload is still expected
     - the earlier packet ends there and is counted as skipped
   * - Reset while a word is being taken
     - the word taken at the first edge that samples ``rst_n`` low is discarded
   * - Reset while a report word waits
     - the word is lost; ``rpt_valid`` is low from that edge
   * - Reset in the middle of an input packet
     - words are discarded until the next header
   * - Two taken branches in consecutive bundles
     - each redirects fetch after its own two delay slots
   * - Bundle fetch and program write
     - cannot meet; program writes happen only while the core is stopped
