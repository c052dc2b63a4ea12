.. ============================================================================
.. 007-tile-clock-tree-and-top-ports.rst  Tile to global route, top ports
.. ============================================================================

=============================================
007 Tile to global route, and the top's ports
=============================================

The RTL of commit 5aa3a6a (one-hot sweep operand select, ``egress_port``,
``seq_done`` output register, two reset registers for each tile) was taken
through the tile's new stages: clock tree (stock builder, BUFx12 LVT, clock
wires estimated on M5), the flow SDC read again with the tree built, setup
and hold repair, then global route with its own repair.

Tile
====

================ ======== ========= ======== ======== ==========
Stage            WNS (ps) TNS (ps)  Hold     Overflow Cells
================ ======== ========= ======== ======== ==========
Placement        -45.6    -410.8    -        -        138,562
Clock tree       +5.1     0         +9.6     -        146,020
Global route     +5.0     0         +10.0    0        146,333
================ ======== ========= ======== ======== ==========

The repair after the tree put in 3,775 hold buffers, most of them on scan
inputs, since the flow SDC leaves ``scan_en`` free. Global routing used
36% of the resources on M2 to M5 with no overflow, and found no antenna
violation.

The clock tree misses the specification's split of the latency budget. At
the slow corner every flip-flop's clock arrives between 380 and 452 ps
(20,555 flip-flops: 116 below 400 ps, 205 above 440 ps), against 265 ps
allowed inside the tile, and the spread of 72 ps is above the 40 ps
allowed. The builder puts the twelve clock gates on a tree of their own
(``core_clk`` for macros, 12 sinks) and hangs up to 3,333 registers below a
gate, then delays the free registers' tree to match the gated branches.

An experiment on a copy of the placed tile split each gate with more than
32 registers into clones that drive a local group (492 clones,
``flow/common/clone_clock_gates.tcl``). The builder then gave 360 to 440 ps,
20 ps less at both ends and the same spread, so the depth of the register
tree and the delay added to match it dominate. The clones are not in the
flow.

Top
===

With the same RTL the top's placement on the tile's placed views gave a
worst slack of -243.1 ps (``seq_done`` output register to its pin) and
-223.0 ps (``egress_ready`` to the egress port's word count). The new
registers were placed beside their fan-in in the centre band, at
(262, 314) um for a pin at (19, 0) um, and the egress port unit at x = 376
um for pins on the east edge at x = 653 um. The placer has no pull towards
a pin strong enough to move a register across the die.

Fix
===

A first fix put the egress port unit and the sequencer's registers in
exclusive regions beside their pins before global placement. Global
placement then stopped at once:

::

    [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

The regions were dropped. Instead, ``egress_ready`` now reaches only four
registers in ``egress_port`` (the output register's valid, the skid
entry's valid, the output clock gate's enable and a register that marks a
word taken); the word count runs a cycle later from that register. After
global placement, ``flow/dwf_top/port_registers.tcl`` moves the
``seq_done`` output register to the row beside its pin, so that the long
wire is on its input, which has the whole period. Both are in the next
run.
