.. ============================================================================
.. 010-clock-trees.rst  Tile clock latency, and the top's first tree
.. ============================================================================

================================================
010 Tile clock latency, and the top's first tree
================================================

Tile
====

The tile's tree of run 007 gave 380 to 452 ps at the slow corner. Three
trees were built on a copy of the same placed tile, without repair, and
each flip-flop's clock arrival at SS was binned by 20 ps:

============================== ========= ========= ==================
Tree                           Earliest  Latest    Most flip-flops
============================== ========= ========= ==================
LVT BUFx12, gates whole (007)  380 ps    452 ps    420 to 440 ps
LVT, gates cloned to 32 sinks  360 ps    440 ps    380 to 400 ps
SLVT BUFx12, gates whole       340 ps    400 ps    360 to 380 ps
SLVT, gates cloned to 32 sinks 320 ps    380 ps    340 to 360 ps
============================== ========= ========= ==================

Cloning (``flow/common/clone_clock_gates.tcl``) splits each clock gate that
drives more than 32 registers into clones with the gate's own clock,
enable and test enable, each driving a local group, so that no deep tree
hangs below a gate. It put in 492 clones. The SLVT buffers shorten every
stage. Both are now in the tile's flow (``flow/dwf_tile/late.mk``). The
result is still above the 265 ps that the specification allows inside the
tile, because the free registers' tree is itself six to seven levels deep.
Whether the sign-off equivalence check accepts the cloned gates has not
been run.

The tile's clock-tree stage was then run again with both. After repair
every flip-flop's clock arrives between 320 and 380 ps at SS (828 below
340 ps, 7,012 at 360 ps or more), setup slack is +5.1 ps and hold slack
+9.9 ps, with 3,615 hold buffers:

::

    [INFO FLW-0932] clone_clock_gates: 492 clones added
    [INFO RSZ-0032] Inserted 3615 hold buffers.
    worst slack max 5.05
    worst slack min 9.93

Global route with its repair then gave +5.0 ps of setup and +10.0 ps of
hold slack, with 235 more hold buffers, no overflow (36.6% of the
resources on M2 to M5) and no antenna violation. This is the database that
the tile's detailed route is to start from.

Top
===

The top of run 009 was given a clock tree on the tile's views from its
clock tree (``TILE_VIEWS_FROM=4_cts``, insertion delay 393 ps at SS and
253 ps at FF). The SRAM clock pins were taken off before the tree and hung
on the nearest register leaf after it. The eight spinor banks found a leaf
within 13 um, but the 16 link and scratch SRAMs in the corner columns have
no top registers near them, and were hung on leaves 83 to 264 um away:

::

    [INFO FLW-0924] post_cts: g_tile\[2\].u_scratch.u_macro/clk on clknet_leaf_99_core_clk_regs, 263.994 um from its driver

Note that a picture of the placed top was made while these views were
being written, and its make rebuilt the placed views into the same folder
at the same time, so the views that this tree read may mix the two
sources. The trial is an indication only, and the views were marked
out of date.

Repair then stopped with setup at -798.8 ps (tile 2's scratch read data)
and hold at -847.6 ps (tile 7's scratch write data), after 11,459 hold
buffers:

::

    [ERROR RSZ-0060] Max buffer count reached.

A second trial used the tile's views from its new tree (insertion delay
320 ps at SS and 218 ps at FF), written into a separate folder one corner
at a time, and put a copy of the nearest leaf buffer beside each corner
SRAM block, driven from that leaf buffer's own input, in place of the long
wire at the leaf's end. Repair stopped the same way, at -658.2 ps of setup
(tile 6's scratch read data) and -726.0 ps of hold (tile 7's scratch write
data), with 7,332 hold endpoints found. The copies' inputs come from the
same far branch, so the long wire only moved one level up. The script of
this trial was not kept in the flow.

Next
====

The corner SRAMs need a clock of their own that arrives with the tile's
registers, whose port budgets their pins are timed against: a clock buffer
for each SRAM block placed beside it, driven from the tree at the depth
that matches the tile's insertion delay, or the plan's designed trunk with
taps for the SRAM blocks. The top's tree is to be tried again on the
finished tile's views.
