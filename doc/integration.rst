=============================
Misima-SYNC integration notes
=============================

``misima_sync`` is the packet-detection and coarse-timing processor of one receive chain of the modem. It is
hardened as one flat ASAP7 macro that runs at 900 MHz at the SS corner, or at 1.0 GHz in its faster grade (Speed
grades), and in a power recovery whose SRAM clocks stop while idle (Low-power site). It takes samples and configuration packets on a 64-bit stream on its west edge, and sends detection reports
and a start-of-packet trigger on its east edge. The chip has two copies, one for each receive chain, and they share
nothing. Each copy has its own clock, reset, streams, scan ports, supply straps and monitor keep-out, so you can
clock, reset and test each one alone.

What is seen at the ports is specified in the interface description (Misima-SYNC interface), and the function
behind them in the Misima-SYNC specification. Every figure that comes from the layout is taken from run 14, the
sign-off run of the released design on a clean build, and each table that holds one names its source.

Placing the block
=================

The macro is ``misima_sync``, of LEF class ``BLOCK``. Its outline is 152.28 x 101.52 um (15,459.5 um2), fixed at
RTL freeze and derived in the Floorplan and clocking section of the specification. The origin is the south-west
corner, and every position in these notes is measured from it with the block in R0. The ``area`` attribute of the
Liberty views is the outline's area, so an area roll-up from them counts the whole block (see Liberty views).

You can place the block in R0, MY, MX or R180, since each keeps the layers' preferred directions. Never rotate it by
90 degrees, because its M4 and M5 pins and its M8 and M9 straps would then run against the kit's routing
directions. The abstract states these four orientations as ``SYMMETRY X Y``, so a placer that reads it keeps to
them, and the abstract check (``scripts/check_lef.py``) fails on any other symmetry or none. The kit's M4 and M5
tracks lie at 0.012 um plus multiples of 0.048 um. In R0 and MY every pin stays on them when the placed block's
lower-left corner lies on a multiple of 0.048 um. MX and R180 move the M4 pins by half a track, so the corner's y
must then be an odd multiple of 0.024 um. MY puts the input stream on the east edge and the keep-out in the
north-west corner. The chip's M9 straps must also meet the block's own (see Power), which ties the corner's x to
your M9 grid.

Your router sees each copy only through the pins and obstructions of the abstract, and the last table under
Monitor keep-out shows how much of each layer the abstract obstructs. ``make views`` writes the hand-off views into
``build/views``.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Use
   * - Abstract
     - ``misima_sync.lef``
     - placement, pins and obstructions, the reference for the pin tables below
   * - Layout
     - ``misima_sync.gds``
     - the chip's GDS merge
   * - Timing
     - ``misima_sync_ss.lib``, ``misima_sync_tt.lib``, ``misima_sync_ff.lib``
     - chip timing at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), with the outline's area and the
       block's leakage at each corner
   * - Netlist and parasitics
     - ``misima_sync.v``, ``misima_sync_ss.spef``, ``misima_sync_tt.spef``, ``misima_sync_ff.spef``
     - flat timing through the block and chip LVS (the three SPEF files hold the same extraction)
   * - Constraints
     - ``func_ss.sdc``, ``func_tt.sdc``, ``func_ff.sdc``, ``shift_ss.sdc``, ``shift_tt.sdc``, ``shift_ff.sdc``
     - the block's two modes at each corner, with the port budgets as plain numbers (see Port budgets)
   * - Vt report
     - ``misima_sync_vt.txt``
     - the netlist's Vt mix, and its leakage at TT before and after leakage recovery
   * - Spare cells
     - ``misima_sync_spares.txt``
     - every spare cluster with its place, for metal-only changes (see Engineering changes)
   * - Kernels
     - ``kernels/*.s``, ``kernels/*.hex``, ``kernels/*.packet.hex``
     - the testbench's kernel programs, the detector of the throughput and power runs among them, as source,
       bundles and program packet
   * - Manifest
     - ``MANIFEST.txt``
     - size and SHA-256 digest of every view, and the commit that it was built from

The timing views were written with the functional constraints less their port drivers
(``build/flow/views/misima_sync_views.sdc``, which is not handed off). The handed-off constraints are generated from
the project's own, one file for each mode and corner, and read no other file.

Liberty views
=============

Each Liberty view holds one cell, ``misima_sync``, with its port arcs, its clock tree as the minimum and maximum
clock tree paths of ``clk``, and two figures for the chip's roll-ups. ``area`` is the die area of the final DEF,
152.28 x 101.52 um, so it counts the whole outline. The timing model as the layout tool writes it gives the area of
the cells and macros instead, about half of that. ``cell_leakage_power`` is the leakage of the hand-off netlist at
the view's corner, in the file's own unit (``leakage_power_unit : 1pW``). ``scripts/block_leakage.py`` sums it over
every instance of ``misima_sync.v``, from the kit's RVT, LVT and SLVT libraries of that corner and the SRAM models,
taking each cell's average leakage over its states as its library gives it. ``scripts/block_liberty.py`` writes
both figures into the view, and a comment at the head of the view names their sources.

.. list-table::
   :header-rows: 1

   * - View
     - ``area`` (um2)
     - ``cell_leakage_power`` (pW)
     - Cells (uW)
     - SRAM models (uW)
   * - SS
     - 15,459.4656
     - 908,645,247
     - 135.25
     - 773.40
   * - TT
     - 15,459.4656
     - 785,502,084
     - 12.10
     - 773.40
   * - FF
     - 15,459.4656
     - 780,591,083
     - 7.19
     - 773.40

These figures were measured on the routed design of run 14. The SRAM models have a typical view only, so their
773.4 uW is the same in every view and is an estimate (see Estimates). The view check
(``scripts/check_liberty.py``) holds ``area`` to the final DEF's die area within 0.001 um2 and
``cell_leakage_power`` to the measurement within 1 ppm. It also sums, over every instance, the lowest and the
highest leakage among the cell's states, and fails on a figure outside that range (863.7 to 960.6 uW at SS, 782.9
to 788.1 uW at TT and 778.3 to 783.2 uW at FF in run 14). The range is the tolerance, because whatever the signal
probabilities are, each cell leaks between its lowest and its highest state.

Note that the Vt report gives less, 9.50 uW for the cells at TT, because it takes each instance's leakage from the
timer's power report. The timer weights each state by the product of its pins' probabilities as if they were
independent, the output pin included, so the weights of a cell's states add up to less than one (one half for an
inverter whose input is high half the time). It also gives no power to 86 inverters fed by SRAM read data. Its
figures lie at or below the least that the states allow (9.50 uW for the cells at TT), so the views take the
libraries' average instead.

Pins
====

The signal pins sit on the west, east and south edges in bus order, and the north edge has none. The table gives
the centre of each pin along its edge, on y for the west and east edges and on x for the south edge. Each pin is
0.024 um wide and reaches 0.3 um into the block. The abstract is the reference. The table is written from the
abstract of run 14 by ``scripts/pin_table.py``, whose command stands at the head of the generated
``doc/integration_pins.rst``, so that you can write it again from a new abstract.

.. include:: integration_pins.rst
   :start-after: .. signal pins
   :end-before: .. supply pins

The west pins lie between the program memory and the scratchpad, and the east pins below the keep-out. Bring the
decimation filter's wires to the west span and the modem controller's to the east span on M4, and bring ``clk``,
``rst_n`` and the scan ports up from the south on M5. The south pins are spaced about 2 um apart and step aside
where an M5 strap of the block's grid meets the edge, so their pitch varies a little.

Power
=====

The supply pins are the block's M9 straps, 1.6 um wide, running from the south edge to the north edge. Each net
has a strap every 8.0 um and the two nets alternate, as the table shows. The chip's M9 grid joins them at both
ends, so your M9 straps must meet the block's straps in line, at the same x and width. Note that the straps reach
0.009 um past the outline at both edges (the extent in the table).

.. include:: integration_pins.rst
   :start-after: .. supply pins
   :end-before: .. obstructions

The abstract also lists small shapes of ``VDD`` and ``VSS`` on lower layers where the block's own rails and straps
end at its west, east and south edges (the last column). Connect the chip's grid on M9 only, because the IR
analysis assumed no other feed.

Static IR drop was analysed at TT with the workload's activity, with each rail fed only at the north and south ends
of every M9 strap. That is 38 points a rail, each half a strap width inside the strap's end, listed in
``flow/power_sources.txt`` and in the ``[power]`` table of ``signoff/misima_sync.toml``. The 3% limit per rail
covers the block and the chip's grid together, because their drops add.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Limit per rail, block and chip together
     - 3% of 0.7 V (21 mV)
     - specification, Power grid
   * - Drop inside the block, worse rail
     - 1.62% (11.3 mV) on ``VDD``, an estimate; 1.24% (8.7 mV) on ``VSS``
     - run 14, sign-off's IR check
   * - Left for the chip's grid, from its supply to the strap ends
     - 1.38% (about 9.7 mV)
     - 3% less the block's drop
   * - Block power at TT on the workload
     - 33.4 mW, of which 25.4 mW in the SRAM macros, an estimate
     - run 14, sign-off's power check

Your grid must hold its own drop to every strap end within the 1.38% that is left, at the north and at the south
end of every strap. A strap fed at one end only raises the block's share above the figure measured.

Monitor keep-out
================

The north-east corner of the block, 40 x 30 um from (112.28, 71.52) to (152.28, 101.52) um, is reserved for the
chip's thermal and process monitor. The layout holds no cell there and no wire or via on M1 to M7, so the monitor
can use those layers and reach them across the north and east edges. The block's M8 and M9 straps cross the corner
above it, carry ``VDD`` and ``VSS`` and are joined there by M8-to-M9 vias, so the monitor must stay on M7 and
below. The tables are written from the routed DEF of run 14.

.. include:: integration_pins.rst
   :start-after: .. keep-out
   :end-before: .. end of tables

A placer or router that reads only the abstract can use the corner only on the layers that the abstract leaves
free there. The table below gives, for each layer, the share of the outline and of the keep-out that the abstract
of run 14 obstructs. It shows 0% in the keep-out on M1 to M7, so you can place and route the monitor from the
abstract. M8 is obstructed where the block's straps cross the corner, and the M9 straps are supply pins.

.. include:: integration_pins.rst
   :start-after: .. obstructions
   :end-before: .. keep-out

Clock
=====

``clk`` is the block's only clock, with a period of 1,111 ps (900 MHz) in function and 10 ns (100 MHz) in scan
shift. The block's own tree starts at a root buffer on the ``clk`` pin and reaches 5,701 registers (the 5,641 of the
scan chains and the 60 spare flops) and the six SRAM clock pins, each SRAM balanced with the registers. The port
budgets count from the mean clock arrival at the block's registers, so balance the ``clk`` pin of each copy against
the chip's registers that talk to it by the mean insertion delay below, at each corner. The Liberty views also carry
the tree as the minimum and maximum clock tree paths of the ``clk`` pin, for tools that balance from those.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean insertion delay (ps)
     - Range over the registers (ps)
     - Skew (ps)
     - SRAM clock pins from the mean (ps)
   * - SS
     - 229.4
     - 215.8 to 245.5
     - 29.7
     - -9.3 to -0.8
   * - TT
     - 168.1
     - 159.1 to 181.7
     - 22.6
     - -7.3 to -0.7
   * - FF
     - 134.8
     - 126.5 to 147.1
     - 20.6
     - -6.9 to -0.8

These figures come from run 14, measured by ``scripts/clock_skew.tcl`` on the routed design after leakage recovery,
with the flow's extraction and against a bound of 40 ps. They are late arrivals, with the 5% OCV derate on the
clock path. Sign-off's clock check of run 14 puts the mean arrival at the 217 registers that face the ports at
210.5 ps at SS, 155.0 ps at TT and 124.6 ps at FF, and gives a skew of 25.5 ps. The port budgets
below count from that mean, so balance to these figures.

The block was closed with the margins below, set in ``constraints/func.sdc`` and ``constraints/shift.sdc``. The
jitter of the chip's clock at the ``clk`` pin must fit inside the uncertainty.

.. list-table::
   :header-rows: 1

   * - Margin
     - Value
   * - Setup uncertainty
     - 30 ps
   * - Hold uncertainty
     - 8 ps
   * - On-chip variation, cells and nets
     - 5% early and late
   * - Derate on the SRAM macros, which have typical views only
     - 10% early and late

Reset
=====

``rst_n`` is synchronous and active low, so ``clk`` must run while it is low. One rising edge that samples
``rst_n`` low resets the whole block. The registers of ``in_ready``, ``rpt_valid`` and ``rpt_trigger`` take
``rst_n`` directly, and the rest of the block takes it through one register. The testbench's ``reset`` run checks
resets of 1 and 5 cycles in mid-traffic and of 3 cycles inside a sample packet. ``rst_n`` is timed like any other
input, with the budget given under Port budgets, and it has no asynchronous path. Each copy has its own ``rst_n``,
so you can reset one receive chain while the other runs.

Number the first edge that samples ``rst_n`` low as edge 0. If ``rst_n`` stays low for N edges, ``in_ready`` is
high again at edge N + 2 and the first word can be taken there. After a one-cycle reset that is edge 3, and the
testbench saw exactly this for N = 1 and N = 5.

.. list-table::
   :header-rows: 1

   * - Port
     - While ``rst_n`` is low
     - After reset
   * - ``in_ready``
     - low from the first edge that samples ``rst_n`` low
     - high from edge N + 2 on, and stays high while the core is stopped
   * - ``in_valid``, ``in_first``, ``in_data``
     - a word taken at the first edge that samples ``rst_n`` low is discarded, and no other word is taken
     - words are discarded until the next header (``in_first`` high)
   * - ``rpt_valid``
     - low from the first edge that samples ``rst_n`` low, and a waiting report word is lost
     - low until the program pushes a report
   * - ``rpt_data``
     - not reset, and may change while ``rpt_valid`` is low
     - undefined until the first report, while ``rpt_valid`` is low (bits 33:32 are always 0)
   * - ``rpt_trigger``
     - low
     - low until the program pulses it
   * - ``rpt_ready``
     - ignored
     - takes effect only while ``rpt_valid`` is high
   * - ``scan_en``
     - held low
     - held low

After reset the core is stopped, the program memory, register files and scratchpad are undefined, and the
parameters and counters are 0. Samples that arrive before a program starts are dropped and counted, so load a
program before you send samples (see Loading a program). The full rules are in the Reset section of the
Misima-SYNC specification and in the Where requests meet section of the interface description.

Port budgets
============

The budgets below are set in ``constraints/func.sdc``. Each is the time that the chip may use outside the block,
counted from the mean clock arrival at the block's registers, with 0 ps as the minimum for hold. The block was
closed with every input driven by ``BUFx4_ASAP7_75t_R`` and every output loaded with 4 fF, so a weaker driver or a
heavier load takes time from your side. Every output comes straight from a register, and no input reaches an output
without a register between them. The one exception is ``rpt_data[33:32]``, bits 1:0 of the sample index, which are
always 0 at four lanes and are tied low by two ``TIELOx1_ASAP7_75t_R`` cells in the netlist of run 14, so the
Liberty views give them no timing arc. ``scan_en`` has no arc either, because ``func.sdc`` holds it at 0. In scan
shift every port has 4 ns, 40% of the 10 ns period.

For the chip's own timing, use the Liberty views, whose arcs hold the block's side. The view check
(``scripts/check_liberty.py``) times every port of the routed design and of the Liberty view at each corner, and
it allows the view's slack to be at most 2 ps above and 20 ps below the routed design's. The lower bound is wide
because the router's timer, which writes the views, takes a late ``OAI322xp33`` arc on the ``rpt_ready`` path
slower at SS than the sign-off timer does, and a view that reads a port worse than the block only costs you margin.
In run 14 the views stay between 0.22 ps above (setup of ``scan_in[7]`` at SS) and 15.67 ps below (setup of
``rpt_ready`` at SS).

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Outside delay, maximum
     - Logic behind the pin
   * - ``in_valid``, ``in_first``, ``in_data``
     - in
     - 400 ps
     - captured straight into the two-word input register
   * - ``in_ready``
     - out
     - 400 ps
     - a register computed from the next state of the input path, so it already counts a word taken at the same
       edge
   * - ``rpt_valid``, ``rpt_data``
     - out
     - 500 ps
     - the report register
   * - ``rpt_trigger``
     - out
     - 500 ps
     - a register, high for two cycles from the edge at which a ``trig`` bundle leaves EX (one cycle in release
       1.1)
   * - ``rpt_ready``
     - in
     - 500 ps
     - a few gates beside the east pins into the report register's load enable and the report queue's pop, which
       leaves 1,111 - 500 - 30 = 581 ps inside the block less the register's setup
   * - ``rst_n``
     - in
     - 500 ps
     - one register at the boundary, and the registers of ``in_ready``, ``rpt_valid`` and ``rpt_trigger`` directly
   * - ``scan_en``
     - in
     - 444.4 ps (40%), held low
     - the scan multiplexer of every flop and the test enable of every clock gate, through a buffer tree
   * - ``scan_in``
     - in
     - 444.4 ps (40%)
     - the first flop of each chain
   * - ``scan_out``
     - out
     - 444.4 ps (40%)
     - the last flop of each chain

``in_ready`` and ``rpt_ready`` take the budget of their edge because they belong to the same neighbour as the data.
The handshakes are described in the Handshakes section of the interface description.

Handed-off constraints
----------------------

The project's constraints count each budget from the arrival of ``clk`` at one register clock pin, the one nearest
the mean arrival at the block's registers. A procedure of the sign-off command (``at_mean_arrival``) picks that pin
in the routed design while the constraints are read, and the timer then adds the pin's arrival to every port
delay. Your timer has neither the procedure nor the routed tree behind it, so the handed-off constraints hold the
budgets as plain numbers against the clock at the ``clk`` pin, one file for each mode and corner.

``scripts/handoff_sdc.tcl`` writes them. It times the routed netlist and its SPEF at one corner under
``constraints/func.sdc`` or ``constraints/shift.sdc``, as sign-off does, and reads the early and the late arrival
at the pin that the procedure picked. It then copies the constraints line by line, leaves out the procedure, and
writes every port delay with the arrival in it: an input delay adds the arrival to its budget and an output delay
subtracts it, the early arrival for ``-min`` and the late one for ``-max``. Each file says that it is generated,
names the pin and its arrivals and sets ``clk`` propagated. Time the block with clocks propagated and take the
file of the corner that you time, since the arrivals differ from corner to corner.

.. list-table::
   :header-rows: 1

   * - File
     - Register clock pin
     - Early arrival (ps)
     - Late arrival (ps)
   * - ``func_ss.sdc``
     - ``u_operand_net.g_vector[2].operand[108]$_DFF_P_/CLK``
     - 191.644
     - 229.268
   * - ``func_tt.sdc``
     - ``u_vector_regfile_1.g_entry[0].value[15]$_DFF_P_/CLK``
     - 142.259
     - 167.655
   * - ``func_ff.sdc``
     - ``u_vector_regfile_3.g_entry[2].value[27]$_DFF_P_/CLK``
     - 114.226
     - 135.065
   * - ``shift_ss.sdc``
     - ``u_report_out.queue_count[1]$_DFF_P_/CLK``
     - 194.881
     - 234.129
   * - ``shift_tt.sdc``
     - ``spare_x14y02_sdfh_0/CLK``
     - 144.816
     - 170.729
   * - ``shift_ff.sdc``
     - ``u_stream_in.remaining[2]$_DFFE_PP_/CLK``
     - 116.423
     - 136.530

The arrivals come from the routed design of run 14. At SS, for example, the west inputs get ``-max 629.268``
(400 ps plus the late arrival) and ``-min 191.644``, and ``in_ready`` gets ``-max 170.732`` and ``-min -191.644``.

The constraints check (``scripts/check_sdc_views.py``) times the routed design once under each handed-off file and
once under the project's constraints of the same mode and corner, and compares the setup and hold slack of every
port, rise and fall. It allows them to differ by 0.01 ps. The delays are written to 0.001 ps, which rounds them by
at most 0.0005 ps. The timer keeps times in single precision, whose step is at most 0.001 ps below 16,384 ps, where
the shift mode's required times lie, so the few additions behind a slack add less than 0.003 ps. A budget that is
wrong by 0.1 ps is still caught. In run 14 no slack differed by more than 0.001 ps. The check also fails on a
file that reads another file, names the procedure or a reference pin, or gives a port delay that is not a number.

Scan
====

Every register of the design is a mux-D scan flop on one of eight chains, stitched by placement after the first
global placement. Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. The six SRAM macros and the 60 spare
flops are outside the chains (see Engineering changes). ``scan_en`` selects the scan input of every chained flop and
opens every clock gate of the design through its test enable, so every register on the chains shifts.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops each
     - From input to output
   * - 0
     - 706
     - not inverted
   * - 1 to 7
     - 705
     - inverted

Each flop shifts through its inverting output, so a chain with an odd number of flops inverts. The chains come
from run 14, traced by ``scripts/scan_chains.py`` on the routed netlist, and hold 5,641 flops in all. A full load
or unload takes 706 shift cycles, 7.06 us at 100 MHz. The shift simulation of run 14 shifted a pattern through
every chain with ``rst_n`` held high.

Shift at 100 MHz at most, with ``scan_en`` held high for the whole shift, as ``constraints/shift.sdc`` assumes.
Neither mode times ``scan_en`` itself, since each holds it constant, so change it only while ``clk`` is stopped or
in a cycle at the shift rate. The ``scan_en`` pin loads its driver with about 20 fF (19.6 fF at SS and 20.4 fF at
FF in the Liberty views of run 14), so size its driver for that load. In function ``scan_en`` must stay low.

Loading a program
=================

The block starts stopped, and everything it runs arrives in configuration packets on the input stream. A packet is
a header word with ``in_first`` high followed by its payload, and the formats are given in the Streams section of
the Misima-SYNC specification. Send the parameters first, then the program with its restart bit set, and then the
samples. The program starts at address 0 at the cycle that the Stop, flush and restart section of the specification
gives, and samples sent while the core is stopped are dropped.

The detector of the kernel guide (Misima-SYNC kernels) gives a worked sequence. It reads one parameter, the
threshold ``p0``, once at its start. ``model/asm.py tests/cases/detector.s --packet`` writes its program packet,
and ``model/gen_vectors.py`` writes all three streams into ``tests/vectors`` (``detector.param.hex``,
``detector.prog.hex`` and ``detector.samples.hex``), one word a line with ``in_first`` as bit 64.

.. list-table::
   :header-rows: 1

   * - Word
     - ``in_first``
     - ``in_data``
     - Meaning
   * - 1
     - 1
     - ``0x3000_0001_0000_0000``
     - parameter header: kind 3, one word, first parameter 0
   * - 2
     - 0
     - ``0x0000_0000_0000_4000``
     - ``p0`` = 0x4000, a threshold of 0.5
   * - 3
     - 1
     - ``0x2800_006C_0000_0000``
     - program header: kind 2, restart, 108 words, first bundle 0
   * - 4
     - 0
     - ``0x8008_0000_0000_0000``
     - bundle 0, bits 63:0
   * - 5
     - 0
     - ``0x0000_0000_1900_0418``
     - bundle 0, bits 95:64 in bits 31:0
   * - 6 to 111
     - 0
     - two words for each bundle
     - bundles 1 to 53, after which the core starts
   * - 112
     - 1
     - ``0x1000_0040_0000_0000``
     - sample header: kind 1, 64 words
   * - 113
     - 0
     - ``0x0168_FFF5_FFA3_0041``
     - samples (65, -93) in bits 31:0 and (-11, 360) in bits 63:32, real part first
   * - 114 to 176
     - 0
     - sample words
     - the other 63 words of the packet
   * - 177 on
     - 1, then 0
     - sample packets
     - 31 more packets, each a header and 64 words, the last one 16

The detector reports through ``rpt_data``. Bits 63:32 of each word hold the sample index, bits 31:16 a tag and bits
15:0 a value, as listed in the kernel guide. On the test input of 4,000 samples the first word is a heartbeat,
``0x0000_0104_0104_0000``, and the first detection is ``0x0000_027C_0101_03FE`` with a pulse on ``rpt_trigger``.

To change the threshold later, send a new parameter packet and then the program packet again with its restart bit
set, since the detector reads ``p0`` only at its start. A program packet stops and flushes a running core at any
time, as the Stop, flush and restart section of the specification describes, and the report words already
completed are kept.

Engineering changes
===================

The block carries spare cells, so that a fix found after the base layers are made can change its function by
metal masks alone. Their plan is given in the specification's floorplan section (Spare cells), and
``misima_sync_spares.txt`` lists every cluster with its grid point and the point that it was laid out around.

There are 60 clusters, 38 on the points of a 19.008 x 17.28 um grid and 22 in the middle of the grid squares that
hold the operand network and the complex multiplier. Ten grid points lie on the macros, in the keep-out or in the
strip blocked for cells beside it, and have no cluster. Each cluster holds the cells below, so the block has 840
spares, of which 720 are gates and flops and 120 are tie cells.

.. list-table::
   :header-rows: 1

   * - Cell
     - In each cluster
     - In the block
     - Farthest standard cell (um)
     - Farthest in the dense squares (um)
   * - ``NAND2x1_ASAP7_75t_R``
     - 2
     - 120
     - 18.2
     - 10.3
   * - ``NOR2x1_ASAP7_75t_R``
     - 2
     - 120
     - 18.6
     - 10.2
   * - ``INVx2_ASAP7_75t_R``
     - 2
     - 120
     - 18.8
     - 10.0
   * - ``BUFx4_ASAP7_75t_R``
     - 1
     - 60
     - 18.4
     - 10.6
   * - ``AO21x1_ASAP7_75t_R``
     - 1
     - 60
     - 19.3
     - 10.6
   * - ``AO22x1_ASAP7_75t_R``
     - 1
     - 60
     - 18.0
     - 10.3
   * - ``XOR2x1_ASAP7_75t_R``
     - 1
     - 60
     - 18.5
     - 10.3
   * - ``SDFHx1_ASAP7_75t_R``
     - 1
     - 60
     - 18.5
     - 10.6
   * - ``ICGx1_ASAP7_75t_R``
     - 1
     - 60
     - 18.6
     - 10.4
   * - ``TIELOx1_ASAP7_75t_R``
     - 2
     - 120
     - 
     - 

The distances are measured by ``scripts/check_spares.py`` on the final design of run 14, from the middle of every
standard cell to the middle of the nearest spare of each type, along the routing directions. The plan allows 21 um
and 12 um.

A metal-only change takes a spare as follows. The input's wire to the cluster's tie net is cut, and the input is
routed to its new driver, while the tie net stays whole for the other inputs. The output, which is open, is routed to
its loads. The spare flop is already on a leaf of the clock tree, with its clock balanced. Its data, scan input and
scan enable are tied low. A flop taken by a fix therefore stays outside the scan chains, unless the fix also routes a
chain through its scan input and output, and the test program must then be told the new chain length. The spare
clock gate's clock, enable and test enable are tied low. Connect its clock to the nearest leaf net of the tree, its
test enable to ``scan_en`` and its enable to the new logic, and time the new registers against the tree. A 2:1
multiplexer is an ``AO22x1`` with one of the cluster's ``INVx2`` on the select, since the kit has no multiplexer
cell.

Such a change keeps every cell, tap and filler in its place and orientation, so the base layers stay as they are and
only wires and vias on M2 to M7 change. The power grid on M5 to M9 is left alone. Sign-off's ``frozen`` check with
``keep = ["base_layers"]`` against the released ``final.def`` confirms that a changed layout is metal-only, and the
timing, DRC and LVS checks must pass again on the new wires.

Release 1.2
-----------

Release 1.2 is release 1.1 with engineering change 1 (specification, Engineering change 1), made on release 1.1's
base layers by metal and vias alone. At the port the chip sees one change: ``rpt_trigger`` is high for two cycles
for each ``trig`` where release 1.1 raised it for one (specification, Report stream), so that a receiver that
samples it at every other edge of ``clk`` sees every trigger. Every pin, the outline, the abstract, the power grid
and the port budgets are release 1.1's, and the abstract is checked equal to release 1.1's byte for byte. The
``rpt_trigger`` output still comes from the same register, inverter and port buffer. In run 15 its path kept 319.9
ps of setup slack at SS and 92.6 ps of hold slack at FF against its budgets, where release 1.1 had 332.0 and 87.4
ps, because the register's output net was routed again.

The change needs new masks of the metal and via layers below, and no others. The list comes from a comparison of
release 1.1's GDS with release 1.2's, layer by layer (``scripts/compare_gds_layers.py``), in which every base layer
was found unchanged.

.. list-table::
   :header-rows: 1

   * - Masks that change
     - Masks that stay
   * - M2, M3, M4, M5, M6 and V1, V2, V3, V4, V5
     - every base layer, M1, M7, M8, M9, V0, V6, V7, V8

Four spares of the cluster ``spare_x11y01`` are taken: ``spare_x11y01_sdfh_0`` as the held register,
``spare_x11y01_nor2_0``, ``spare_x11y01_nor2_1`` and ``spare_x11y01_inv_0``. The other 836 spares (716 gates and
flops and the 120 tie cells) are unchanged and tied as before, and ``misima_sync_spares.txt`` of release 1.2 marks
the four as taken. The square around ``spare_x11y01`` has no free ``NOR2x1`` or spare flop left, so the nearest ones
for a later change there are in the clusters at the four corners of the square, 18.1 um away along the routing
directions.

The held register is on scan chain 1, right behind the trigger register. The chains are now 706, 706 and six of
705 flops long (chains 0 and 1 at 706), and chain 1 no longer inverts. The test program must take the new length
and polarity of chain 1.

Speed grades
============

The block comes in two speed grades of one function: release 1.2 at 900 MHz and the 1.0 GHz grade (specification,
Speed grade 1.0 GHz), which is release 1.2's function laid out anew and signed off at 1.0 GHz at SS. Both grades
share one site: the grade has release 1.1's outline, pins, pin order, layers, monitor keep-out and power straps,
and its abstract is checked against release 1.1's for size, pins, their order and shapes (the obstructions may
differ). The chip can place either grade in the same site without a change to its floorplan or grid. What differs
for the chip is below; every other section of these notes holds for both, with the grade's own hand-off set
(``build/grade_1ghz/views``) in place of release 1.2's.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2, 900 MHz
     - 1.0 GHz grade
   * - Period of ``clk`` in function, at SS
     - 1,111 ps
     - 1,000 ps
   * - Period in scan shift
     - 10 ns
     - 10 ns
   * - Setup and hold uncertainty, OCV
     - 30 ps and 8 ps, 5%
     - 30 ps and 8 ps, 5%
   * - Port budgets outside the block
     - 400 ps west, 500 ps east and ``rst_n``, 444.4 ps (40%) on ``scan_*``
     - 400 ps west, 500 ps east and ``rst_n``, 400 ps (40%) on ``scan_*``
   * - Left inside the block behind ``rpt_ready``
     - about 581 ps
     - about 470 ps
   * - Clock tree at SS: mean insertion, skew
     - 229.4 ps, 29.7 ps
     - 234.9 ps, 28.3 ps
   * - Power at TT on the workload
     - 33.4 mW, 25.4 mW of it in the SRAMs
     - 36.8 mW, with the SRAM power scaled to 1.0 GHz
   * - Static IR drop at TT, ``VDD`` and ``VSS``
     - 1.62% and 1.24%
     - 1.79% and 1.38%
   * - Cell leakage at TT after the recovery, Liberty states' average (timer)
     - 12.10 uW (9.50 uW)
     - 12.87 uW (10.00 uW)
   * - Vt mix of the cells (RVT, LVT, SLVT)
     - 91.5%, 8.5%, 0% of 47,259
     - 85.8%, 14.2%, 0% of 48,397
   * - Scan chains
     - 706, 706 and six of 705 flops; chains 0 and 1 upright
     - 706, 706 and six of 705 flops; chains 0 and 1 upright

The port budgets stay in nanoseconds because the neighbours' delays do not shrink with the block's clock. The
shorter period therefore comes out of the block's side of each port, as the interface description says, and the
chip's side of every port is the same in both grades. The grade's handed-off constraints hold its own period and
its own clock arrivals; take them and the Liberty views of the grade, not release 1.2's, when the chip times the
grade. Balance ``clk`` to the grade's insertion delay below, since its tree is not release 1.2's.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean insertion delay (ps)
     - Range over the registers (ps)
     - Skew (ps)
     - SRAM clock pins from the mean (ps)
   * - SS
     - 234.9
     - 221.0 to 249.3
     - 28.3
     - -4.8 to +2.9
   * - TT
     - 171.5
     - 161.6 to 179.7
     - 18.0
     - -4.4 to -0.1
   * - FF
     - 136.8
     - 126.7 to 144.8
     - 18.1
     - -4.4 to -1.9

The grade's tree reaches the same 5,701 registers (5,642 on the chains and 59 spare flops) and the six SRAM clock
pins. The figures come from ``scripts/clock_skew.tcl`` on the grade's routed design after the leakage recovery, as
for release 1.1.

Standby costs little more. The grade has more LVT cells, so its cells leak 0.77 uW more at TT (12.87 against
12.10 uW by the Liberty states' average), and the SRAM macros' 773.4 uW, the same in both grades, dominate the
block's leakage either way. At SS the cells leak 141.9 uW against 135.2 uW. Power on the workload rises with the
clock and with the SRAM power scaled to 1.0 GHz (1.667 mW for each 128 x 64 and 256 x 32 macro, 2.778 mW for the
256 x 64 one), and the IR drop inside the block rises with it, which leaves the chip's grid 1.21% of the 3% instead
of 1.38%. The same estimates as for release 1.2 apply (Estimates).

The grade has its own 826 spare cells in 59 clusters, placed by the same plan as release 1.1's, and its own spare
list. A metal-only change to the grade is made on the grade's database, as Engineering changes describes for
release 1.1.

The figures of the grade come from run 17, the release run of release 1.3 at commit ``913dd03``, and those of
release 1.2 from run 15, which run 17 rebuilt byte for byte.

Compact site
============

The compact outline (specification, Compact outline) is release 1.2's function at 900 MHz on a smaller site, for a
chip that pays the block's area twice. It has its own abstract and a site of its own, not release 1.1's. Its pins
are release 1.1's: the same names in the same order along the same edges and on the same layers, at other places.
Its hand-off set is in ``build/compact/views``, and every other section of these notes holds for it with that set in
place of release 1.2's. The figures are from run 19.

.. list-table::
   :header-rows: 1

   * - Item
     - Compact outline
   * - Outline
     - 136.08 x 90.72 um, 12,345.2 um2; origin at the south-west corner
   * - Monitor keep-out, blocked for cells and M1 to M7
     - (96.08, 60.72) to (136.08, 90.72) um
   * - ``in_*``, west edge, M4
     - 67 pins at 0.336 um (seven M4 tracks) in bus order, ``in_valid`` at y = 44.460 um to ``in_data[63]`` at
       66.636 um
   * - ``rpt_*``, east edge, M4
     - 67 pins at 0.48 um in bus order, ``rpt_valid`` at y = 14.508 um to ``rpt_data[63]`` at 46.188 um
   * - South edge, M5
     - ``scan_in[0]`` to ``[7]`` from x = 46.044 to 60.156 um, ``scan_en`` at 64.044, ``clk`` at 67.020, ``rst_n``
       at 69.036, ``scan_out[0]`` to ``[7]`` from 76.332 to 90.060 um
   * - Supply pins
     - 17 ``VDD`` and 17 ``VSS`` M9 straps, 1.6 um wide at an 8 um pitch (``VSS`` at x = 2, 10, ... 130 um,
       ``VDD`` at 6, 14, ... 134 um), the full height

What differs for the chip against release 1.2:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - Compact outline
   * - Die area
     - 15,459.5 um2 (152.28 x 101.52 um)
     - 12,345.2 um2, 20.1% less
   * - Power at TT on the workload
     - 33.4 mW
     - 33.2 mW, 25.3 mW of it in the SRAMs
   * - Static IR drop at TT, worst rail
     - 1.62%
     - 1.47% (10.3 mV)
   * - Cell leakage at TT after the recovery, Liberty states' average (timer)
     - 12.10 uW (9.50 uW)
     - 11.77 uW (8.95 uW)
   * - Vt mix (RVT, LVT, SLVT)
     - 91.5%, 8.5%, 0% of 47,259
     - 90.1%, 9.9%, 0% of 47,806
   * - Clock tree at SS: mean insertion, skew
     - 229.4 ps, 29.7 ps
     - 218.6 ps, 22.5 ps
   * - Routing over the block
     - signals on M2 to M7, the M8 and M9 grid, M1 to M7 free over the keep-out
     - the same
   * - Spare cells
     - 840 in 60 clusters, four taken by engineering change 1
     - 714 in 51 clusters

The block's timing views, constraints and abstract differ from release 1.2's in every figure that follows from the
layout, so take the compact outline's set whole when the chip places it. The chip's grid joins the 34 M9 straps as
it joins release 1.1's 38; the rails are fed at their north and south ends, 90.72 um apart.

Two-lane site
=============

The two-lane derivative (specification, Two-lane derivative) is release 1.2's function at two lanes and 900 MHz on
a site of its own, for a handset that needs no more than the 80 MHz channel. It has its own abstract. Its pins are
release 1.1's: the same names in the same order along the same edges and on the same layers, at other places. Its
hand-off set is in ``build/lanes2/views``, and every other section of these notes holds for it with that set in
place of release 1.2's. The figures are from run 21.

.. list-table::
   :header-rows: 1

   * - Item
     - Two-lane derivative
   * - Outline
     - 116.64 x 77.76 um, 9,069.9 um2; origin at the south-west corner
   * - Monitor keep-out, blocked for cells and M1 to M7
     - (76.64, 47.76) to (116.64, 77.76) um
   * - ``in_*``, west edge, M4
     - 67 pins at 0.48 um in bus order, ``in_valid`` at y = 1.020 um to ``in_data[63]`` at 32.700 um
   * - ``rpt_*``, east edge, M4
     - 67 pins at 0.48 um in bus order, ``rpt_valid`` at y = 8.028 um to ``rpt_data[63]`` at 39.708 um
   * - South edge, M5
     - ``scan_in[0]`` to ``[7]`` from x = 24.060 to 38.556 um, ``scan_en`` at 42.060, ``clk`` at 45.036, ``rst_n``
       at 47.052, ``scan_out[0]`` to ``[7]`` from 98.220 to 112.236 um
   * - Supply pins
     - 14 ``VDD`` and 15 ``VSS`` M9 straps, 1.6 um wide at an 8 um pitch (``VSS`` at x = 2, 10, ... 114 um,
       ``VDD`` at 6, 14, ... 110 um), the full height

What differs for the chip against release 1.2 and the compact outline:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - Compact outline
     - Two-lane derivative
   * - Lanes, throughput on the workload
     - 4, 12.1 cycles a vector, 297.6 MS/s
     - 4, 12.1 cycles a vector, 297.6 MS/s
     - 2, 12.1 cycles a vector, 149.0 MS/s; at most 20 cycles a vector keeps 90 MS/s for the 80 MS/s channel
   * - Scratchpad window
     - 256 vectors of four samples, 1,024 samples
     - the same
     - 512 vectors of two samples, 1,024 samples; addresses 0 to 511
   * - Die area
     - 15,459.5 um2 (152.28 x 101.52 um)
     - 12,345.2 um2
     - 9,069.9 um2, 41.3% less than release 1.2
   * - Power at TT on the workload
     - 33.4 mW
     - 33.2 mW, 25.3 mW of it in the SRAMs
     - 24.2 mW, 19.2 mW of it in the SRAMs
   * - Static IR drop at TT, worst rail
     - 1.62%
     - 1.47% (10.3 mV)
     - 1.30% (9.1 mV)
   * - Cell leakage at TT after the recovery, Liberty states' average (timer)
     - 12.10 uW (9.50 uW)
     - 11.77 uW (8.95 uW)
     - 6.41 uW (5.11 uW)
   * - Vt mix (RVT, LVT, SLVT)
     - 91.5%, 8.5%, 0% of 47,259
     - 90.1%, 9.9%, 0% of 47,806
     - 94.2%, 5.8%, 0% of 27,175
   * - Clock tree at SS: mean insertion, skew
     - 229.4 ps, 29.7 ps
     - 218.6 ps, 22.5 ps
     - 209.1 ps, 19.4 ps
   * - Spare cells
     - 840 in 60 clusters, four taken by engineering change 1
     - 714 in 51 clusters
     - 490 in 35 clusters

The sample index grows by two, so only ``rpt_data[32]`` is tied to 0; ``rpt_data[33]`` carries the index. The
sample queue holds 8 samples, so ``in_ready`` falls after 6 sample words that the core has not taken. Load the
two-lane kernels of the hand-off set (``kernels/``): the detector, its plateau form, the directed and the conflicts
programs are the two-lane forms, and the others are the four-lane programs, in which a lane number n selects lane n
mod 2. Do not load the four-lane detector here: its delay line and taps are counted in vectors of four samples. The
detector's window is the same 1,024 samples, and its taps are 8 and 16 vectors back. The
block's views, constraints and abstract follow from its own layout, so take its set whole. The chip's grid joins the
29 M9 straps; the rails are fed at their north and south ends, 77.76 um apart.

Low-power site
==============

The power recovery (specification, Power recovery) is release 1.2's function with each SRAM macro's clock gated by
its own access, laid out anew at 900 MHz on release 1.1's outline, pins and abstract. It drops into release 1.2's
site: the outline, the pins with their order, layers and shapes, the monitor keep-out and the M9 straps are release
1.1's, and its abstract is checked against release 1.1's as the 1.0 GHz grade's is. Its port budgets, modes,
constraints, reset and ``rpt_trigger`` are release 1.2's. Its hand-off set is in ``build/lowpower/views``; every
other section of these notes holds for it with that set in place of release 1.2's. Take its set whole: its tree,
views, chains and spare list are its own. The figures are from run 22 at commit ``6e591d7``.

What differs for the chip against release 1.2:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - Power recovery
   * - SRAM clocks
     - every macro clocked on every edge of ``clk``
     - each macro clocked only in the cycles that access it, through its own clock gate; stopped while idle. In
       scan shift (``scan_en`` high) every gate passes the clock, as in release 1.2
   * - Power at TT on the workload
     - 33.4 mW, 25.4 mW of it in the SRAMs
     - 24.7 mW, 16.9 mW of it in the SRAMs
   * - Power at TT in listen mode (``rate80``)
     - 28.4 mW, 25.3 mW of it in the SRAMs
     - 15.4 mW, 12.5 mW of it in the SRAMs
   * - Static IR drop at TT on the workload, ``VDD`` and ``VSS``
     - 1.62% and 1.24%
     - 1.19% and 1.19% (8.4 and 8.3 mV of 700 mV)
   * - Cell leakage at TT after the recovery, Liberty states' average (timer)
     - 12.10 uW (9.50 uW)
     - 11.19 uW (8.78 uW); 14.33 uW before it
   * - Vt mix of the cells (RVT, LVT, SLVT)
     - 91.5%, 8.5%, 0% of 47,259
     - 91.5%, 8.5%, 0% of 48,052
   * - Clock tree at SS: mean insertion, skew
     - 229.4 ps, 29.7 ps
     - 219.8 ps, 29.4 ps; the six gated SRAM clock pins from -8.9 to +4.0 ps of the mean
   * - Scan chains
     - 706, 706 and six of 705 flops; chains 0 and 1 upright
     - eight of 693 flops, each inverting
   * - Spare cells
     - 840 in 60 clusters, four of them taken by engineering change 1
     - 868 in 62 clusters, none taken

The SRAM power in these figures includes the 10.0 mW that the requirements give for the macros (``[power]`` of the
sign-off limits), which no gate removes, so the chip sees the change only in the macros' clock power, 2.42 mW a
macro whose clock runs. The SRAM macros' 773.4 uW of leakage is the same in both. In listen mode the core is
frozen for samples about three cycles in four, and its macros stay unclocked then; the block's power follows the
kernel's access rate, not ``clk``.

The clock gates change nothing at the port. A gated macro holds its last output on idle cycles, and the
scratchpad's hold registers still cover a bank conflict, so every read that the core takes is release 1.2's. The
program memory has no hold register: the specification's case analysis, proven from reset by the project's formal
check, shows that no program write meets a valid fetch word. The test program must take the recovery's chain
lengths and polarity from its own hand-off set. Its SRAM clock pins are driven by clock gates inside the block, so
a chip-level clock check that lists the macros' clock pins as tree sinks sees them behind a gate.

Estimates
=========

The SRAM macros have typical timing and power views only. The figures below rest on them and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Why it is an estimate
     - Source
   * - IR drop of 1.62%, and so the 1.38% left for the chip
     - each SRAM's power is a fixed 1.5 mW or 2.5 mW (``[power.macro_mw]`` in ``signoff/misima_sync.limits.toml``)
       added to its typical view, and the activity comes from a simulation without cell delays
     - run 14, sign-off's IR check
   * - Power of 33.4 mW at TT, 25.4 mW of it in the SRAMs
     - the same SRAM power figures
     - run 14, sign-off's power check
   * - Leakage at TT, 773.4 uW in the SRAMs against 9.46 uW in the cells
     - the SRAMs' leakage comes from their typical views
     - run 14, ``scripts/leakage.tcl``
   * - ``cell_leakage_power`` of the Liberty views, 773.4 uW of it in the SRAMs at every corner
     - the SRAMs' leakage comes from their typical views, at SS and FF too
     - run 14, ``scripts/block_leakage.py``
   * - Minimum period of 1,106.0 ps at SS in the Liberty views
     - the SRAMs' typical delays are derated by 10% instead of being taken at SS and FF
     - run 14, the SS Liberty view
   * - Setup and hold slack of paths into and out of the SRAMs
     - the same derate
     - run 14, sign-off's timing check

The port arcs of the Liberty views do not pass through an SRAM, so they are not estimates.
