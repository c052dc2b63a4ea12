.. ============================================================================
.. 021-repack-limit-and-scan-enable.rst  Repacking at -16384, scan_en timed in shift
.. ============================================================================

=========================================================================
021 Repacking at -16384, scan_en timed in the shift mode, tile rebuilt
=========================================================================

Two faults are mended in this run. The repacking logic, shared by the
hop's repacking of X and the sweep's of Y and W, tested each candidate
exponent on the floored quotient, so a component whose window floors to
-16385 but rounds to -16384 at the smallest exponent was taken as out of
range and the whole spinor was rounded one exponent too high. Both
levels' shift SDCs held ``scan_en`` at 1 by case analysis, so no SE pin of
a scan flip-flop and no test enable of a clock gate had a setup or hold
check in any sign-off mode. The RTL change reaches the tile, so the tile
is built again from synthesis and the top from its netlist.

Changes
=======

The changes are listed in the table below.

================================== ============================================================
File                               Change
================================== ============================================================
``rtl/repack.sv``                  ``fits`` tests the rounded quotient (floored quotient plus
                                   the round-up bit) against [-16384, 16383].
``model/gen_cases.py``             New case ``repack_limit`` (below).
``tb/dwf_top_tb.sv``               The ``exponents`` run follows its own pass with a pass of
                                   ``repack_limit`` at ordinary timing (no stall, egress
                                   always ready). The design check allows 12 runs, so the case
                                   joins an existing run instead of a thirteenth.
``constraints/*.shift.sdc``        ``scan_en`` left free in the shift mode (``test_mode`` stays
                                   at 1 at the top), so the enable is timed at 10 ns with its
                                   5 ns port budget at both corners.
``flow/*/flow.sdc``                The comment says what the shift mode now times.
``scripts/scan_enable_timing.tcl`` Every SE pin must carry a setup and a hold check in the
                                   shift mode and meet both (``make check-scan-enable-tile``,
                                   in CI, and ``check-scan-enable-top``).
================================== ============================================================

Repacking at -16384
===================

The case ``repack_limit`` loads a table with r = 1 alone and one group in
which every tile reads its own bank in every direction. The +t and -t
links have U[0][0] = -32768, U[0][1] = -1 and U[1][1] = 12, and every
neighbour has components 0 and 2 at 8192 and 4096 with exponent 53, so the
lower half cancels and the upper half doubles: component 0 of every hop
result is -16384.25 x 2\ :sup:`53` and component 2 is 3 x 2\ :sup:`53`.
The model gives word 0 = ``0x50000000C0004000`` and word 1 =
``0x3000000000000000`` in every one of the 128 site-slices, and the
generator checks these words itself.

The bench's ``exponents`` run on the RTL before and after the change
(``tests/run_bench.sh +test=exponents``, the design files given by
``BENCH_DESIGN`` for the copy before):

============ ========= ==================================================================
RTL          Verdict   First lines
============ ========= ==================================================================
before       FAIL      ``egress word 0 (group 0, slice 15, tile 0, word 0): got
                       1/5000000100004000, expected 1/50000000c0004000``, 12 failures
after        PASS      both cases of the run, 3,840 and 768 words
============ ========= ==================================================================

``make bench``: the tile's lock, design and bench pass, and the top's lock,
design 14 of 14, bench 16 of 16 (79 s) and coverage 3 of 3 (109 s) pass.
``make model-test`` passes 26 tests, one of them the same pair of values
through the model's repacking.

scan_en in the shift mode
=========================

``scripts/scan_enable_timing.tcl`` collects the SE pin of every scan
flip-flop and clock gate, reads each pin's setup and hold slack under a
given SDC and fails when any pin has no check or misses one. On the
tile's databases of this run (20,567 SE pins; placement estimate, ideal
clocks):

==================== ================ ============== ================ ================
Database             Shift SDC        Unchecked      Worst setup, SS  Worst hold, FF
==================== ================ ============== ================ ================
``2_floorplan``      before           20,567 (FAIL)  -                -
``2_floorplan``      this run         0              -38,297 ps       +10,941 ps
``3_place``          before           20,567 (FAIL)  -                -
``3_place``          this run         0              +902.5 ps        +40.0 ps (PASS)
==================== ================ ============== ================ ================

The floorplan has no buffer on the enable yet, so its miss is expected and
shows only that the check reads the figures. On the placed tile the worst
setup path runs from the port through 34 buffers in series (4.0 ns at SS)
to ``u_hop.g_ring[1].u_ring.g_position[8].content[88]``: placement's
repair buffers the enable for load and slew only, since the flow leaves
its setup untimed at the functional period, and builds a chain rather than
a tree. The 10 ns shift clock with 5 ns of port budget leaves 0.9 ns, and
the top adds its own distribution ahead of the tile's pin; the figure on
the finished levels is not measured yet.

``signoff run signoff/dwf_tile.toml --early`` on the placed tile with the
new shift SDC: lock, placement, exceptions 3 of 3, constrained 19 of 19
and sdc 20 of 20 pass (314 s on 2 jobs).

The top's placed database of this run (8,859 SE pins) fails the same
check in two ways. Its enable passes 46 buffers in series (5.0 ns at SS,
-92.5 ps), and 201 SE pins, those of the ring node's chain, have no hold
check: the shift SDC gave ``scan_en`` a budget against ``core_clk`` only,
so its paths to ``ring_clk`` flip-flops fell under the crossing's 943 ps
bound (-6.4 ns) and its hold false path. The shift SDC now gives the port
the same 5 ns budget against ``ring_clk``, and bounds its paths into the
other clock's flip-flops by the shift period instead of the crossing's
943 ps. A first form, with false paths for those pairings, failed
``signoff run --early`` on the top's netlist (constrained: ``ring_clk`` to
``core_clk`` unbounded at 56 clock-gate enables; exceptions: the two
false paths matched no path); with the bound, lock, constrained 19 of 19,
sdc 21 of 21 and exceptions 3 of 3 pass (92 s), and every one of the
8,859 SE pins has both checks.

A tree for the enable
=====================

Placement's repair buffers the enable for load and slew only and strings
the buffers in series, and the top's path runs on into the tile's, so the
tile's 4.0 ns and the top's 5.0 ns would meet behind one 5 ns budget.
``flow/common/scan_enable_tree.tcl``, sourced at the start of the tree
stage's ``post_cts.tcl`` at both levels, takes out every buffer behind the
port and regroups the loads by halving their spread: 24 loads on a leaf
``BUFx4f``, four children on each ``BUFx12f`` above, and a ``BUFx12f``
beside the pin. Tried on copies of the placed databases, legalised and
read with the shift SDC (placement estimate, ideal clocks):

========= ================ ======== ================ ================
Level     Buffers taken    Levels   Setup, SS        Hold, FF
========= ================ ======== ================ ================
tile      458              6        +4,057.7 ps      +290.3 ps
top       213              6        +2,336.2 ps      +1,273.7 ps
========= ================ ======== ================ ================

The tile's worst path spends 563 ps on the wire from the pin's buffer to
the four quarters of the tile, and the top's 1.6 ns on the same wire
across the die, which the global route's repair may still buffer. At the
tile's tree stage of this run (``make check-scan-enable-tile
SCAN_STAGE=4_cts``, built tree, placement estimate) the tree takes 21,059
loads (the clock-gate clones add 492) and gives +3,889.6 ps of setup at
SS and +295.7 ps of hold at FF. The top's tree stage has not run yet: it
needs the finished tile's views.

Tile rebuild
============

The tile was built again from synthesis with the new RTL (142,980 cells,
142,244 before; 20,555 flip-flops as before): synthesis, floorplan and
placement took an hour on 8 threads. The tree stage without the enable's
tree gave +5.21 ps setup and +9.95 ps hold (3,387 hold buffers), and its
global route no overflow, 1,010,010 um of wire and +4.99 ps; its detailed
route was stopped three minutes in, when the enable's chain was found.
With the tree, the tree stage gives +4.06 ps and +9.95 ps (3,386 hold
buffers), and the global route no overflow, 1,015,449 um of wire and
+4.14 ps (19 minutes). Read by ``make -f flow/flow.mk tile-grt-report``
with the functional SDC and the tree's port budgets, the global route
gives +14.7 ps of setup at SS and -11.5 ps of hold at FF (TNS -303.3 ps,
scan inputs between neighbouring flip-flops, as in run 020's -12.1 ps),
with no pin over its slew limit. The detailed route (10 threads) ended
with no violation after 1 h 57 min: 46,742 violations after the first
pass, 5,981 after the second and 4,644 after the third, 762,503 um of
wire, peak 43.9 GB. Read routed by the ECO stage (flow's extraction, both
corners in one session), the tile missed setup by 16.3 ps with +5.9 ps of
hold; 530 SLVT swaps took setup to +15.5 ps with hold unchanged (run 014:
-11.9 to +15.3 ps), and the finish wrote the GDS, in 25 minutes for ECO and
finish together. On the finished tile with its SPEF (``make
check-scan-enable-tile SCAN_STAGE=6_final``) the enable gives +4,243.4 ps
of setup at SS and +125.8 ps of hold at FF over all 21,059 SE pins.

The top was built again on the placed tile's views: +14.2 ps of setup
with ideal clocks (the ``egress_ready`` paths), 38,086 cells of which
31,293 taps, 8,803 flip-flops, SLVT 6.9%.

Tile sign-off
=============

``signoff run signoff/dwf_tile.toml --record -j 10`` on the finished tile
of this run. The groups that ended before the run was stopped to land are
listed below.

============== ======== ==================================================
Group          Verdict  Figures
============== ======== ==================================================
lock           PASS     2 of 2
structure      PASS     6 of 6
design         PASS     14 of 14
placement      PASS     4 of 4
bench          PASS     15 of 15
crossings      PASS     4 of 4
coverage       PASS     3 of 3
equiv          PASS     5 of 5
grid           PASS     7 of 7
lvs            PASS     7 of 7
electrical     PASS     13 of 13
parasitics     PASS     3 of 3
slack          PASS     30 of 30: func +15.5 ps setup (SS), +7.0 ps hold
                        (FF); shift +4,243.4 ps setup at SS, on the
                        ``scan_en`` paths now that the enable is timed
corners        PASS     11 of 11
exceptions     PASS     3 of 3
constrained    PASS     19 of 19
sdc            PASS     20 of 20
rtl            PASS     6 of 6
drc            PASS     3 of 3
routing        PASS     6 of 6
gatesim        PASS     24 of 24
size           OPEN     130,660 cells against 72,000 (pending row)
clocks         FAIL     8 of 10: clock slew at TT 62.27 ps against 60 ps at
                        3 of 20,555 register clock pins
                        (``u_hop.g_ring[1].u_ring.term_value[265]`` and two
                        more), in both modes; listed in ``signoff/pending``
============== ======== ==================================================

The shift mode's worst setup path is the enable's, at the figure that
``scan_enable_timing.tcl`` gave on the same database. Run 014's tile met
the clock slew limit; this tree leaves three pins 2.3 ps over it at TT,
which a larger leaf buffer in the tree stage or the ECO can take up.
Mutants, drop and power had not ended after 56 minutes and were stopped
with the run, so ``runs/signoff.csv`` was not written.
