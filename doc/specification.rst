.. ============================================================================
.. specification.rst  Function, arithmetic and implementation of Seagull-DWF
.. ============================================================================

=========================
Seagull-DWF specification
=========================

1. The block
============

Seagull-DWF applies the Wilson hopping term to every fifth-dimension slice of
a streamed four-dimensional sub-lattice, then applies the inverse of the
Möbius domain-wall fifth-dimension operator to each site's stack of 16
slices. Sixteen blocks sit beside the solver sequencer of a lattice QCD
accelerator. The block is built in ASAP7 at 1.06 GHz (943 ps) as two levels.
The tile ``dwf_tile`` is hardened once and placed eight times. The top
``dwf_top`` holds the eight tiles, 25 SRAM macros, the permutation network,
the ingress and egress feeders, the scheduler, the coefficient table and the
control ring node.

A group is eight sites, one in each tile, processed in lockstep. For each of
the 16 slices and each of the eight directions, every tile receives one
neighbour spinor through the network, projects it to a half spinor,
multiplies both spin components by a 3 x 3 complex link matrix, reconstructs
the full spinor and accumulates it exactly. At the end of each slice the sum
is rounded to the spinor format and written to the tile's scratch memory.
Once a site's 16 slices are complete, the tile's sweep unit applies the LU
inverse of the fifth-dimension operator as a forward and a backward sweep,
and the drain sends the results to the egress.

The ports, packets, registers and ordering rules are given in the interface
document (Seagull-DWF block interface). This document gives the arithmetic,
the implementation and its budgets.

The table below lists the fixed names.

=================================== ==============================================
Kind                                Names
=================================== ==============================================
Levels                              ``dwf_top``, ``dwf_tile``
Clocks                              ``core_clk``, ``ring_clk``
Resets (active low)                 ``core_rst_n``, ``ring_rst_n``
Modes                               ``func``, ``shift``
Top port prefixes                   ``ingress_``, ``egress_``, ``seq_``, ``ring_``,
                                    ``scan_``, and ``test_mode``
Size parameter                      ``MULTIPLIERS``, real 16 x 16 multipliers of one
                                    tile's hop unit (4, 6 or 8)
Wrappers                            ``sram_256x128``, ``sram_256x64``,
                                    ``sram_64x28``, ``clock_gate``, ``sync_cell``
=================================== ==============================================

2. Formats and arithmetic
=========================

2.1 Values
----------

All values share one unit, which the host chooses and the block never needs.
A spinor component with mantissa *m* and exponent *e* has the value
m x 2\ :sup:`e`. A link value *u* has the value u x 2\ :sup:`-15` and a
coefficient *c* the value c x 2\ :sup:`-26`. Every rounding in the block is
round to nearest with ties to even, written RNE below. Every sum is exact
unless this section names a rounding.

2.2 Repacking
-------------

A spinor is formed from 24 exact values V\ :sub:`k` by one rule, both for the
hop result and for the swept results. The exponent E is the smallest integer
from 0 to 255 for which every RNE(V\ :sub:`k` / 2\ :sup:`E`) lies in
[-16384, 16383]. Where no such integer exists, E is 255. The mantissas are
m\ :sub:`k` = clamp(RNE(V\ :sub:`k` / 2\ :sup:`E`), -16384, 16383). A spinor of
zeros has exponent 0. Saturation can only occur at exponent 255, and values
below 2\ :sup:`-1` flush to zero at exponent 0.

2.3 Hop
-------

Directions are numbered *d* = 0 to 7 for +x, -x, +y, -y, +z, -z, +t and -t.
The gamma matrices are those of the chiral basis, in which the upper half
(spins 0 and 1) and the lower half (spins 2 and 3) are the chiral projections.
A forward direction applies (1 - gamma) and a backward one (1 + gamma). For
each upper spin *s* the projection pairs it with a lower spin *p* and a phase
*f* from the table below.

=== ========= ============== ==============
d   Direction s = 0: p, f    s = 1: p, f
=== ========= ============== ==============
0   +x        3, -i          2, -i
1   -x        3, +i          2, +i
2   +y        3, +1          2, -1
3   -y        3, -1          2, +1
4   +z        2, -i          3, +i
5   -z        2, +i          3, -i
6   +t        2, -1          3, -1
7   -t        2, +1          3, +1
=== ========= ============== ==============

With complex components psi[spin][colour] = m(real) + i m(imag) of the
neighbour spinor of direction *d* (exponent e\ :sub:`d`), and its link matrix
U\ :sub:`d` with integer entries, the hop computes in integers:

1. Projection: h[s][c] = psi[s][c] + f x psi[p][c] for s = 0, 1. Each part is
   a 16-bit integer.
2. Link multiply: chi[s][a] = sum over b of U[a][b] x h[s][b]. Each part is a
   sum of six products of 16 x 16 bits, and fits in 34 bits.
3. Reconstruction: the term chi[s][a] is added to component (s, a), and
   conj(f) x chi[s][a] to component (p, a).

A term of direction *d* is worth term x 2\ :sup:`e_d - 15`. Component *k*
accumulates the exact integer A\ :sub:`k` = sum over d of
T\ :sub:`d,k` x 2\ :sup:`e_d`, so its value is A\ :sub:`k` x 2\ :sup:`-15`.
Because the magnitude of A stays below 2\ :sup:`291`, a 296-bit two's complement register holds every
sum that the format allows, whatever the spread of the eight exponents. The
slice result X\ :sub:`s` is the repacked spinor of the 24 values (section
2.2).

2.4 Sweep values
----------------

Inside the sweep every component carries its own exponent, so that no
exponent is chosen from exponents alone. A sweep value is a pair (M, F) with
a 16-bit two's complement M and an 11-bit two's complement F, worth
M x 2\ :sup:`F`. The rounding round16(V) of an exact value V is (0, 0) for
V = 0. Otherwise F = floor(log2(abs(V))) - 14 and M = RNE(V / 2\ :sup:`F`), and
where abs(M) is then 32768, F is incremented and M halved. A nonzero M therefore
has 2\ :sup:`14` <= abs(M) < 2\ :sup:`15`.

With coefficients below 2 in magnitude, F stays within -446 and 273 for any
input, so 11 bits never overflow.

2.5 LU sweep
------------

The sweep inverts the cyclic bidiagonal fifth-dimension operator of one site.
With the diagonal *d*, the coupling *c* and the mass *m*, the operator acts
on each component of the upper half as
(M psi)\ :sub:`s` = d psi\ :sub:`s` - c psi\ :sub:`s-1` for s = 1 to 15 and
(M psi)\ :sub:`0` = d psi\ :sub:`0` + mc psi\ :sub:`15`, and on each component of
the lower half as (M psi)\ :sub:`s` = d psi\ :sub:`s` - c psi\ :sub:`s+1` for
s = 0 to 14 and (M psi)\ :sub:`15` = d psi\ :sub:`15` + mc psi\ :sub:`0`. Its LU
factors are applied with four coefficients a slice, l\ :sub:`s`,
p\ :sub:`s`, q\ :sub:`s` and r\ :sub:`s` (interface document, section 2.3).
X\ :sub:`s,k` is component *k* of the hop result of slice *s*.

Forward sweep, for s = 0 to 15:

* Upper component: y\ :sub:`0` = round16(X\ :sub:`0`) and
  y\ :sub:`s` = round16(X\ :sub:`s` - l\ :sub:`s-1` y\ :sub:`s-1`).
* Lower component: y\ :sub:`s` = round16(X\ :sub:`s`) for s < 15, which is
  exact, and the corner value
  y\ :sub:`15` = round16(X\ :sub:`15` + sum over t = 0 to 14 of
  p\ :sub:`t` X\ :sub:`t`), where the sum is exact and rounded once.
* The stored spinor Y\ :sub:`s` is the repacked y\ :sub:`s`, which replaces
  X\ :sub:`s` in the scratch.

Backward sweep, for s = 15 down to 0:

* Slice 15, every component: w\ :sub:`15` = round16(r\ :sub:`15` Y\ :sub:`15`).
* Upper component, s < 15:
  w\ :sub:`s` = round16(r\ :sub:`s` Y\ :sub:`s` - q\ :sub:`s` Y\ :sub:`15`).
* Lower component, s < 15:
  w\ :sub:`s` = round16(r\ :sub:`s` Y\ :sub:`s` - l\ :sub:`s` w\ :sub:`s+1`).
* The result spinor W\ :sub:`s` is the repacked w\ :sub:`s`, which replaces
  Y\ :sub:`s` in the scratch and is drained to the egress.

Each difference of two products is exact and rounded once. Only the
recursions carry a rounded value from one slice to the next, and only inside
a component, so the seven-cycle recursion holds no reduction across
components. Repacking, which does reduce across components, acts on the
stored copies outside the recursion.

For the operator above, the factors give l\ :sub:`s` = -c/d,
p\ :sub:`s` = -(mc/d)(c/d)\ :sup:`s`, r\ :sub:`s` = 1/d for s < 15,
r\ :sub:`15` = 1/(d + mc(c/d)\ :sup:`15`) and
q\ :sub:`s` = mc(c/d)\ :sup:`s` r\ :sub:`s` r\ :sub:`15`. The host computes
and rounds them. The entries l\ :sub:`15`, p\ :sub:`15` and q\ :sub:`15` are
never read. The reference model checks that the sweep inverts the operator
within its rounding.

3. Throughput and latency
=========================

With N multipliers a tile spends 72/N cycles on a direction (2 x 3 x 3 x 4 =
72 real multiplies), 576/N on a site-slice and 9,216/N on a site. The eight
tiles together finish one site-slice every 72/N cycles. The parameter takes
only 4, 6 or 8, the values of the accepted range that divide 72, because 5 and
7 would leave idle multiplier cycles in every direction and miss the scaled
rate by 4% and 7%. Any other value stops elaboration.

The table below gives the rates at the three values.

============================== ========= ========= =========
Figure                         N = 4     N = 6     N = 8
============================== ========= ========= =========
Cycles a direction             18        12        9
Cycles a site-slice, block     18        12        9
Cycles a group (16 slices)     2,304     1,536     1,152
Egress load                    33%       50%       67%
============================== ========= ========= =========

In the streamed workload each group brings one stack packet (385 beats), one
link packet (145 beats) and one descriptor (4 beats), or 534 beats a group.
The stated throughput then needs an ingress rate of 534 beats in every group
time, which is 23% of the ingress cycles at N = 4, 35% at N = 6 and 46% at
N = 8.

The tile's first synthesis at the slow corner gave 139,610 cells at N = 6
and 135,289 at N = 4, and a generic count rose by 24% from N = 4 to N = 8.
``MULTIPLIERS`` is therefore built at 4, the value nearest the planned tile
size, and set in ``rtl/dwf_pkg.sv``. The tile holds about 20,500
flip-flops, of which 10,740 hold the exact hop and corner sums, so its size
exceeds the plan's estimate of 24,000 cells by far. The block then finishes
one site-slice every 18 cycles.

The fixed latencies are given below.

=========================================== ============ ===========
Path                                        Limit        Built
=========================================== ============ ===========
Bank read to tile input register            4 cycles     3 cycles
Recursion step, scratch read to swept       7 cycles     7 cycles
value registered
=========================================== ============ ===========

4. Tile
=======

4.1 Ports
---------

The tile's ports are listed below. The centre-facing edge carries the
network, commands, coefficients, result port, clock, reset and scan. The
outer edge carries the link bank and scratch memory ports, which connect to
macros at the top.

=============== ==== ====== ==========================================================
Port            Dir  Width  Function
=============== ==== ====== ==========================================================
core_clk        in   1      Core clock
core_rst_n      in   1      Synchronous reset from the top's synchroniser
scan_en         in   1      Scan shift enable, also the test enable of clock gates
scan_in         in   2      Scan chain inputs
scan_out        out  2      Scan chain outputs
cmd_valid       in   1      Direction command
cmd_direction   in   3      Direction *d*
cmd_slice       in   4      Slice *s*
cmd_link_slot   in   3      Link slot of this tile's site
net_data        in   128    Neighbour spinor word from the network
net_valid       in   1      Network word valid
coef_valid      in   1      Coefficient copy valid
coef_index      in   6      Coefficient table entry
coef_data       in   28     Coefficient value
link_ce         out  1      Link bank read
link_addr       out  8      Link bank address
link_rdata      in   64     Link bank read data
scratch_ce      out  1      Scratch access
scratch_we      out  1      Scratch write
scratch_addr    out  8      Scratch address
scratch_wdata   out  64     Scratch write data
scratch_rdata   in   64     Scratch read data
result_data     out  64     Result word
result_valid    out  1      Result word valid
result_ready    in   1      Result word taken
stack_free      out  1      The stack that the next site will use is drained
=============== ==== ====== ==========================================================

At the tile's pins a direction command is present in cycle *c*, and the three
words of its neighbour spinor in cycles c + 2, c + 3 and c + 4 with
``net_valid`` high. Commands come in order: directions 0 to 7 of slice 0, then
of slice 1, and so on to slice 15, at least 72/N cycles apart. Direction 0 of
slice 0 starts a new site. Both memory ports follow the macro's timing: the
read data of an access in cycle *c* is at the pins in cycle c + 1. The top's
multiplexer gives the tile's link reads priority over ingress writes, so a
tile read is never delayed.

The tile's port budgets are derived from the top's paths, counted from the
mean clock arrival at the registers, as below. The SRAM figures rest on the
macros' single timing model (218 ps from clock to read data, 50 ps of setup
at every corner), so they are estimates.

======================================= ======== ==================================================
Ports                                   Budget   Basis
======================================= ======== ==================================================
Centre inputs (``cmd_*``, ``net_*``,    330 ps   Top register clock to output (about 60 ps) and the
``coef_*``, ``result_ready``, reset              buffered wire from the band to the tile's edge
and scan)                                        (about 270 ps)
Centre outputs (``result_*``,           270 ps   Wire from the tile's edge to a band register and
``stack_free``, ``scan_out``)                    its setup, with margin
SRAM read data (``link_rdata``,         440 ps   Macro clock to read data (218 ps) and the wire
``scratch_rdata``)                               across the macro channel (about 220 ps)
SRAM controls and write data            400 ps   Wire and hold buffers in the macro channel
                                                 (about 200 ps), the link-port multiplexer
                                                 (about 50 ps), the macro's setup (50 ps) and
                                                 margin for uncertainty and derates
======================================= ======== ==================================================

4.2 Hop unit
------------

The hop unit takes the neighbour's three words into an input register and
projects them to 12 half-spinor values of 16 bits. Meanwhile it reads the
direction's link matrix, values 18d to 18d + 17 of its link set, as five
words from address 36 x slot + floor(18d/4). Both are double-buffered, so
one direction is loaded while the previous one is multiplied.

The N multipliers of 16 x 16 bits form the 72 products of a direction in
72/N cycles. Each group of six products gives one half-spinor value
chi (one part of one colour of one spin), which updates one upper and one
lower component. The 24 accumulators are 296-bit registers in two rotating
rings of 12, one for each half, so that no wide register-file port is built.
The upper ring takes its values in order and the lower ring takes them
through a small buffer that applies the direction's pairing and phase. Each
ring has N/6 update lanes rounded up (one at N = 4 and 6, two at N = 8),
each a shifter that places a 34-bit term at its neighbour's exponent and a
296-bit adder split over two ring stages. The first direction of a slice
adds to zero, so no clearing cycle is needed.

After the last direction of a slice each accumulator passes a snapshot stage,
which keeps its leading bit position, 18 bits below and including its sign
boundary, and a sticky bit for the rest. That is enough to round it exactly
at any exponent that the repacking can choose, so the rings can start the
next slice at once. The repacking finds the shared exponent from the 24
snapshots, rounds and saturates, and writes the six words of X\ :sub:`s` to
the scratch.

The 7,104 accumulator flip-flops are the bulk of the tile.

4.3 Sweep unit
--------------

The sweep unit applies section 2.5 to the stack that the hop has finished,
while the hop fills the other one. It has four multipliers of 28 x 16 bits,
which are not counted in ``MULTIPLIERS``. A recursion step is pipelined as
scratch read, data register, two multiply stages, subtract and round, and
the registered swept value, which is seven cycles from the read. The twelve
components of a half are independent recursions, so they fill the pipeline
between the steps of any one component.

The corner sum of the forward sweep is accumulated exactly for each of the 12
lower components, in 303-bit registers (a 43-bit product at any of 256
exponents, and 15 terms), and rounded once at slice 15.

The coefficients are read from the tile's own copy in the scratch (section
4.4).

4.4 Scratch map
---------------

Each tile has one 256 x 64 scratch macro, mapped as below. A spinor takes
six words in the layout of the egress (interface document, section 2.1).

=========== ==================================================================
Words       Content
=========== ==================================================================
0 to 95     stack 0: slice *s* in words 6s to 6s + 5
96 to 191   stack 1: slice *s* in words 96 + 6s to 96 + 6s + 5
192 to 255  coefficient copy: entry *i* in word 192 + *i*, bits 27:0
=========== ==================================================================

Sites alternate between the two stacks. A stack passes from hop to sweep to
drain and is then free. ``stack_free`` is high when the stack that the next
site will use is free.

4.5 Drain
---------

The drain reads W\ :sub:`s` for s = 15 down to 0, six words each, and offers
them on the result port. The egress takes six words from each tile in turn,
so a held egress holds only the drains.

5. Top
======

The top's units are listed below.

============== =================================================================
Unit           Function
============== =================================================================
ingress        Parses packets, keeps the slot states and use counts, writes
               the spinor and link banks through two-beat buffers, and queues
               descriptors and end of pass markers
scheduler      Runs one group at a time, issues bank reads, network selects
               and direction commands with fixed latency, releases slots,
               copies the coefficient table at the start of a pass, and
               reports the pass state
network        8 x 8 crossbar of 128-bit words from the banks to the tiles
egress         Takes six words from each tile in turn into a store of
               three words and an output register
egress_port    Output register and one skid entry at the east edge, the
               only logic that ``egress_ready`` reaches, and the group count
               of words taken at the port
ring_node      Byte-wide ring node on ``ring_clk`` with the registers, the
               coefficient write crossing and the status crossing
============== =================================================================

The bank-to-tile path has the bank read at edge 0, the bank output register
at edge 1, the crossbar output register at the centre at edge 2 and the tile
input register at edge 3, which is 3 of the 4 cycles allowed. The same path
serves all 64 bank-to-tile routes.

The scheduler issues directions back to back at one every 72/N cycles, also
across slice and group boundaries, while the next group is ready and
``seq_stall`` is low.

The memories are listed below.

============== ================== ===== ========================================
Memory         Macro              Count Use
============== ================== ===== ========================================
Spinor banks   fakeram_256x128    8     5 stack slots of 48 words
Link banks     fakeram_256x64     8     7 link sets of 36 words
Tile scratch   fakeram_256x64     8     2 site stacks and the coefficient copy
Coefficients   fakeram7_64x28     1     16 slices x 4 coefficients
============== ================== ===== ========================================

6. Clocks, resets and modes
===========================

``core_clk`` runs at 943 ps and ``ring_clk`` at 10 ns, asynchronous to each
other. In the ``shift`` mode both run at 10 ns with ``test_mode`` high.
``scan_en`` is left free in that mode, because it changes between shift
and capture, so its paths to the scan flip-flops and clock gates are timed
there with the 5 ns budget of the test ports.

Each domain has a reset synchroniser of two flip-flops. Every other register
is reset synchronously, because the kit has no scan flip-flop with an
asynchronous reset. ``test_mode`` bypasses the synchronisers, and
``scan_en`` drives the test enable of every clock gate. The reset behaviour
and the minimum reset lengths are given in the interface document (section
7). The core's minimum of eight cycles covers the two synchroniser stages,
two stages of reset distribution to each tile and the one cycle that
clears every register. Each tile has its own pair of distribution
registers, one placed on the way from the synchroniser and one at the
tile, so that no reset wire crosses the die in one cycle. ``seq_done``
leaves through an output register at the south edge, one cycle after the
scheduler sees the last word of the pass taken at the egress port. The ring's four cycles also hold the handshake request low long
enough for the core to drop its acknowledge.

The crossings between the domains are listed below.

==================== ============ ===================================================
Signal               Direction    Scheme
==================== ============ ===================================================
Coefficient request  ring to core ``sync_cell`` of two stages
Coefficient data     ring to core held data qualified by the request, never reset,
                                  loaded only while request and returned acknowledge are low
Acknowledge          core to ring ``sync_cell``
Status bits          core to ring ``sync_cell`` each, bits that change slowly
Ring ready           ring to core ``sync_cell``
==================== ============ ===================================================

Every scan chain holds flip-flops of one clock domain, so no lockup latch is
needed. There are 20 chains: two in each tile, three for the top's core
domain and one for the ring domain.

7. Floorplan
============

The tile is a 1:2 rectangle at 58% utilisation of the scan-inserted netlist
and taps. It routes on M1 to M5 and its supply pins are on M5. The eight
copies are mirrored (R0, MX, MY, R180) so that the same edges face the same
ways. With about 19,000 um2 of cells at four multipliers the tile's outline is
130.4 x 260.9 um (runs 007 and 009), twice the plan's first estimate in
each direction. The floorplan script derives the top's square die from the
tile outline, the macro blocks of about 50 um and the band, which gives
653.2 um on a side.

The top is square and follows the data flow from west to east and from the
centre out. Four tiles stand in a north row and four in a south row, with
plain channels of 12 um or less between them. The centre band between the
rows holds the ingress at its west end, four spinor banks, the network,
scheduler and coefficient table at the centre, four more banks and the
egress at its east end. Each bank's pins face the centre. At each end of
each tile row stands a block of four 256 x 64 macros, the link and scratch
macros of the two nearest tiles, as two pairs stacked 86 um tall and facing
each other across a 12 um channel that holds their hold buffers and the
link-port multiplexers. The two macros of a pair stand 2 um apart, because
their read data pins lie at the corners and abutted macros leave the router
no legal way into them. Top signals route on M1 to M7 and cross the tiles on
M6 and M7. M8 and M9 carry the power mesh. Top cells are placed only in the
band and the macro columns.

8. Clock and power
==================

The clock enters at the southwest corner. A trunk on M6 and M7 runs up the
west macro column to the band and along it, with a tap for each tile's clock
pin and for the band's register groups. The latency budget of 595 ps to any
flip-flop is split as 330 ps from the pin to a tile's clock pin and 265 ps
inside the tile, and the skew budget of 100 ps as 40 ps inside a tile and
60 ps between the tiles' pins and the top's register groups.

The static drop of 3% a rail is split as 1.0% inside the tile and 2.0% at
the top. The top's M8 and M9 mesh is fed from bumps on a 50 um pitch for
each rail, at VDD (6.28 + 50i, 6.28 + 50j) um and VSS (28.08 + 50i,
28.08 + 50j) um from the die's origin, each on a crossing of its own rail's
M8 and M9 straps, for every site inside the die. The drop analysis takes
these sites as the feed points. The SRAMs are taken at 2.0 mW (256 x 128), 1.2 mW (256 x 64) and
0.3 mW (64 x 28). At most 32% of the cells of each level are SLVT.

9. Verification
===============

9.1 Reference model
-------------------

The reference model (``model/dwf_model.py``) is a bit-exact Python
description of the block, written from section 2 and the interface document.
It uses only Python integers and exact fractions, so every sum that this
document calls exact is exact in the model. It covers the spinor, link and
coefficient layouts, repacking, the hop as the integer A\ :sub:`k`, round16,
the LU sweep and the coefficients from (d, c, m) rounded to Q2.26. At block
level it parses packets, keeps the slot states, use counts and the two-entry
queue, and runs groups in descriptor order. Every ordering rule of the
interface is deterministic, so the model gives the exact egress sequence and
``packet_error`` for any timing of the ports. A stream that would stop the
ingress is reported as a deadlock.

The model tests (``tests/model/test_model.py``) check the model against
independent arithmetic: the hop against the chiral-basis gamma matrices,
repacking and round16 at their edges, the sweep against the operator of
section 2.5 within the propagated rounding error, the -0.6 recursion against
exact arithmetic, and the corner products 2\ :sup:`20`, 3 and -2\ :sup:`20`.

9.2 Cases
---------

The testbench reads cases that ``model/gen_cases.py`` generates from fixed
seeds into ``tests/cases``. They are listed below.

================ ===================================================================
Case             Content
================ ===================================================================
traffic          Random stacks and link sets, two groups with random permutations
workload         2 x 2 x 2 cross-section streamed along t, eight groups, full reuse
exponents        Exponent spreads of 0 to 255, rounding ties, flush, saturation,
                 cancellation, the corner correction and sums with a lone
                 sign boundary
reuse            Descriptors ahead of their data, use counts of 2 and 3, multicast
errors           Dropped and cut-short packets around one valid group
sweep_precision  Coefficient -0.6 with slice values at 0.9 of full scale
single           One group, with a second coefficient table to tell a complete
                 coefficient write from one that did not happen
================ ===================================================================

9.3 Testbench
-------------

The self-checking testbench (``tb/dwf_top_tb.sv``) was written from this
document and the interface document. Every run compares every egress word and
``egress_first`` flag with the model's expected stream, waits for
``seq_done`` and has a watchdog. The runs are listed below.

=============== ===========================================================================
Run             Content
=============== ===========================================================================
traffic         Ordinary traffic with random ingress pauses and egress back-pressure
workload        Sustained workload; prints ``FIGURE site_slice_cycles`` and
                ``FIGURE tile_multipliers`` and gives the activity for power
exponents       Exponent spreads, ties, cancelling directions, saturation and flush
reuse           Descriptors ahead of data, stack reuse, pauses inside stack rows and a
                long-held egress
stall           ``seq_stall`` raised and lowered at random during traffic
core_reset      Core reset in mid-packet at its minimum length, leftover packets of
                the aborted pass, a transfer in the first cycle after the reset
ring_reset      Ring reset during a pass, a frame in the first cycle after it, and a
                ring reset in each ring cycle of a coefficient transfer
both_resets     Both resets together at their minimum lengths from a random state
coef            Coefficient writes during a pass, a write just before ``seq_start``,
                status bits, ring forwarding and cut frames
errors          Dropped packets and ``packet_error``
precision       The -0.6 sweep case
bank_buffers    Stack packets cut after their first beat against bank reads, and a
                spinor bank's write buffer filled to its last entry
=============== ===========================================================================

The steady-state rate is measured from the first egress word of group 1 to
that of group 6, divided by the 640 site-slices in between.
