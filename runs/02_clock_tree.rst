==================================
Run 02: clock tree and SRAM clocks
==================================

The clock tree was built on the placed design of run 01 (commit ``009f9e7``) with a BUFx12-class LVT tree, clock
wires estimated on M5, a skew bound of 40 ps and a double width and spacing rule on the trunk. The SRAM clock pins
were taken off the clock before the tree was built, so that the builder made no separate macro tree.

SRAM clock pins
===============

The first try hung each SRAM clock pin on the nearest ungated leaf net of the register tree. Only 12 such leaves
exist, because most registers sit behind clock gates, and the nearest one lay 50 to 68 um from the scratchpad
pins. The SRAMs were then clocked well after the registers, which costs hold margin at their inputs and setup
time after their read::

  register mean latency                       190.0 ps (SS, placement estimate)
  u_scratchpad.u_bank1_high.u_macro/clk       281.0 ps

Each SRAM now gets its own BUFx6f beside its clock pin. Up to 12 ungated clock nets nearest the pin are tried
as its input, and the one whose latency at the pin comes nearest the registers' mean is kept, with each micron of
input wire priced at 0.25 ps.

.. list-table::
   :header-rows: 1

   * - SRAM latency less the register mean
     - Leaf net
     - Own buffer, placement
     - Own buffer, routed (SS)
   * - Program memory, two macros
     - +21, +43 ps
     - +0.5, +2.3 ps
     - -4.2, -3.8 ps
   * - Scratchpad, four macros
     - +59 to +91 ps
     - +1.2 to +12.3 ps
     - -11.2 to -0.2 ps

Root on the clk pin
===================

The builder places its root buffer near the middle of the registers, 28 to 47 um north of the clk pin. Moving
that buffer onto the pin after the tree was built raised the routed skew at SS from 20.1 to 31.2 ps, because the
first-level wires then differ in length. A BUFx16f is now inserted on the pin ahead of the builder's root, so
every register gains the same 9 ps and the skew stays at 20.6 ps.

Result
======

On the corrected floorplan of run 04, routed and extracted:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion delay (mean)
     - Skew between registers
   * - SS
     - 223.5 ps
     - 20.6 ps
   * - TT
     - 163.3 ps
     - 19.8 ps
   * - FF
     - 130.3 ps
     - 20.0 ps

Not checked
===========

The clock slew limit at TT and sign-off's port-register skew were not measured here. The tree builder reports
the clock gates 139 ps ahead of their last register, so the gate enables carry the worst setup paths after the
tree (-71 ps before repair, +23.8 ps after).
