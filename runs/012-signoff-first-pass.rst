.. ============================================================================
.. 012-signoff-first-pass.rst  Tile sign-off, its views, the top to GDS
.. ============================================================================

=======================================================
012 Tile sign-off and views, the top on the final views
=======================================================

Tile: hand-off views from the finished layout
=============================================

``make -f flow/flow.mk tile-abstract TILE_VIEWS_FROM=6_final NUM_CORES=4``
wrote the tile's LEF and its slow, fast and typical Liberty views from
``6_final.odb`` of run 011, one corner a session, each with its own OpenRCX
extraction and the functional SDC without a driving cell
(``flow/common/write_abstract.tcl``). The views give this clock insertion
from the tile's ``core_clk`` pin to its flip-flops:

===================== ========= =========
Corner                Minimum   Maximum
===================== ========= =========
SS                    244.4 ps  320.0 ps
FF                    168.1 ps  214.3 ps
===================== ========= =========

Tile: first full sign-off run
=============================

``signoff run signoff/dwf_tile.toml -j 6`` ran every check on the finished
tile in 58 minutes. The verdict was SIGNOFF FAIL, with 23 checks passed:

============ ======= ===================================================
Check        Result  Figure or note
============ ======= ===================================================
slack        PASS    30 of 30 items, setup +0.9 ps, hold +6.6 ps
equiv        PASS    5 of 5, the cloned clock gates included
rtl          PASS    6 of 6, 134 of 62,196 points by 20,000 random cycles
gatesim      PASS    24 of 24
drc          PASS    on 76 of the die's 378 windows
lvs          PASS    7 of 7 (metal and vias traced to the cells' pins)
grid, ir     PASS    static drop with ideal supplies on the M5 pins
power        PASS    54.2 mW
clocks       PASS    10 of 10
electrical   FAIL    slew: 38 pins at SS and TT, 63 at FF over 0.32 ns
mutants      FAIL    25 of 30 caught over all modules (26 needed)
size         OPEN    142,244 cells against 72,000 (pending row)
record       ERROR   no row for the tile in ``runs/signoff.csv`` yet
============ ======= ===================================================

The slew misses are on nine wide nets. The worst, a ``BUFx10`` with 80
loads in a box of 30 x 13 um, has 75 ps at its output and 350 ps at its
far loads at SS (0.370 ns at FF): its 16 fF of wire on M2 and M3 carry
about 230 ps of wire delay, which the global route's estimate did not
show, so repair at global route left the net alone.

With two groups added to the ``exponents`` case (commit 0555531,
``runs/mutants.rst``, section 5), ``signoff run signoff/dwf_tile.toml -j 6
--record`` ran again in 68 minutes and gave SIGNOFF OPEN: 24 checks
passed, mutants 29 of 30 over all modules and 19 of 20 in control logic,
and only ``size`` and the slew items of ``electrical`` failed, both listed
in ``signoff/pending``. It wrote the tile's row of ``runs/signoff.csv``:

::

    SIGNOFF OPEN dwf_tile (not signed off): 24 passed; open: size, electrical; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    figures: synth_cells=1.4224e+05 die_area_um2=34032 core_area_um2=33173 cell_area_um2=20099 wire_length_um=7.783e+05 power_mw=54.167 period_ns=0.943 setup_slack_ns=0.000878 hold_slack_ns=0.00664 timed_endpoints=83528

The scan shift simulation of the final tile netlist (``make
scan-sim-tile``) flushed both chains, 10,277 and 10,278 flip-flops long,
with no mismatch, and the four-state simulation of the RTL (``make
xprop-sim``) passed.

The project's layout scripts, on the finished tile and the top after its
tree (the top has no final database), gave an SLVT share of 8.0% of the
tile's 146,594 logic cells and 6.3% of the top's 49,817
(``scripts/vt_share.py``), and tile-to-tile channels of 10.06 to 10.10 um
and tile-to-SRAM channels of 4.06 um (``scripts/layout_figures.py``).

Tile: slew ECO
==============

``flow/common/eco_slew.tcl`` is the ECO for such nets on a routed
database: it extracts the layout, finds the pins within 10% of the limit
and splits each net into groups of at most 16 loads, halved across the
longer side of their box, with a ``BUFx6f`` at each group's centre, then
legalises, refills, routes the new and split nets and extracts again. On
the tile it found the nine nets and placed 42 buffers. Its detailed route,
which loads and checks the whole tile, was killed for memory twice, at
22.0 GB and then at 43.5 GB after 15 minutes, 20% through its first pass
(4 threads, 47 GB machine). A full detailed route of the tile alone peaked
at 41.4 GB in run 011, so the ECO needs the machine to itself, and it is
not part of the tile's flow. The tile's slew misses stand in
``signoff/pending``, and the tile's next route is to keep a slew margin at
global route, as the top now does (``SLEW_MARGIN = 20`` in
``flow/dwf_top/late.mk``). The same ECO stage runs at the top
(``make -f flow/flow.mk top-eco``), where the route is small.

Top: egress registers on enables
================================

In run 011 the top's worst setup paths after the tree were the enables of
the egress port's clock gates (-191.2 ps) and of the egress store's
(-48.7 ps), because a gate's clock pin is clocked earlier than the
registers from whose mean the port budgets count. The egress output
register, the three store entries and the port's output register now load
through their enables on the free clock (commit 5eb1945). The top's bench
and coverage pass on it, and the mutant draw over all modules again
catches 23 of 30, with the same survivors as before (``runs/mutants.rst``).

Top: clock tree on the final views
==================================

The top was synthesised, placed and given its tree again on the new RTL
and the tile's final views (``make -f flow/flow.mk top-grt
TILE_VIEWS_FROM=6_final NUM_CORES=4``):

::

    [INFO FLW-0958] clock_balance: gates, round 0, free registers at 684.7 ps, 674 gates' registers from +31.2 to +157.1 ps of them, 0 buffers ahead of gates
    [INFO FLW-0955] clock_balance: round 0, tiles' flip-flops 807.6 ps (798.4 to 817.4), top registers 759.3 ps (661.0 to 851.9), difference +48.3 ps
    [INFO FLW-0955] clock_balance: round 1, tiles' flip-flops 807.6 ps (798.4 to 817.4), top registers 806.3 ps (663.7 to 899.0), difference +1.3 ps
    worst slack max -22.45
    worst slack min 1.81

The worst setup path after the tree is ``seq_stall`` into the
scheduler's sample register (-22.5 ps): the port's 515 ps outside, 75 ps
of clock derate that the reference pin does not share, and 263 ps of wire
and gates from the south edge. The egress paths are within 2 ps.

A trial in a scratch folder moved the clock pins of late clock gates up
the tree, to the net ahead of their leaf buffer or higher, by the time the
arrivals gave. It made the spread worse: the gated registers went from
+31 to +157 ps of the free ones to -16 to +695 ps, because the net higher
up is driven from far away and the gate's new branch is a long wire. It is
not in the flow.

Top: global route, stopped
==========================

The flow's global-route stage on that tree (``make -f flow/flow.mk
top-grt``, 4 threads) routed without overflow after 18 extra iterations
(M2 15.7%, M3 12.3%, M4 14.3%, M5 7.8%, M6 10.8%, M7 1.3% of their
resources, 1,639 mm), then spent 42 minutes in ``repair_design`` with the
20% slew margin (1,438 buffers on 951 nets, one detailed placement moving
a buffer 255 um). Setup repair ended at -284.4 ps with 177 endpoints left.
Hold repair found 2,377 endpoints; after 75 minutes and 1,570 iterations
its total was down from -29,649 ps to -1,889 ps, with the worst at
-61.5 ps on the egress port's skid entry, and it had nearly stopped
gaining. The stage was stopped there, so the top has no global-route
database and was not routed in this run.

A global route of the same tree in a scratch folder, timed before any
repair, shows the causes:

::

    worst slack max -284.4
    worst slack min -111.5
    setup violating endpoints: 443
    hold violating endpoints: 1316

    g_tile[1].u_tile/link_rdata[10] (dwf_tile)              -284.4
    g_tile[5].u_tile/link_rdata[32] (dwf_tile)              -251.7
    g_tile[2].u_scratch.u_macro/wd_in[34] (fakeram_256x64)  -222.6
    g_tile[6].u_tile/link_rdata[15] (dwf_tile)              -219.8
    g_tile[1].u_scratch.u_macro/wd_in[49] (fakeram_256x64)  -192.1

* The nets between the inner tiles and their link and scratch SRAMs
  cross an outer tile, where only M6 runs across and no repeater can be
  placed. The link SRAM of tile 1 drives ``link_rdata[10]`` from x = 17.8
  um to the tile's pin at x = 191.2 um with no buffer; the global route
  gives the net 113 fF, and the SRAM's output takes 240 ps and the wire
  721 ps, against a placement estimate that passed. Tile 2 drives
  ``scratch_wdata[34]`` 164 um across the outer tile to the first buffer
  (94 fF, 578 ps at the tile's output). The placement moves repeaters
  that land over a tile to its edge (``evacuate_blockages.tcl``), so the
  crossing stays one unbuffered wire. The global router's congestion
  reports show where the length comes from: over the outer tiles M6 has
  about 3 tracks a gcell left for these buses, and after 5 iterations 4,895
  gcells overflowed, nearly all with the link and scratch nets of tiles 1,
  2, 5 and 6 (401 after 10, 3 after 15), so the router cleared them by
  detours. The floorplan needs repeater sites
  or a channel on these crossings, or the inner tiles' SRAMs nearer to
  them, before the top can close.
* Hold: registers behind clock gates are clocked 31 to 157 ps after the
  free ones, and the global route's clock parasitics widen that, so paths
  from free registers into gated ones (the skid entry, the scan inputs of
  the network's registers) need hold buffers by the thousand, which the
  flow's repair at global route inserts one incremental route at a time.

A second scratch global route of the same tree with no reserve on M6 and
M7 (``set_global_routing_layer_adjustment`` 0.0 on both; the platform
reserves 25%) cleared the detours in 6 extra iterations and 2 minutes
instead of 18 and 12:

::

    M6             7322786        720077            9.83%             0 /  0 /  0
    M7            11623861         35749            0.31%             0 /  0 /  0
    Total         34722793       2390540            6.88%             0 /  0 /  0
    worst slack max -74.3
    worst slack min -40.0
    setup violating endpoints: 110
    hold violating endpoints: 162

The worst setup paths are then the egress output register (-74.3 ps), the
spinor banks' write data (-56.3 ps), ``seq_stall`` (-50.2 ps) and the
scratch SRAMs' address and write enable (-50.0 ps), all before repair.
``flow/dwf_top/late.mk`` now sets this for the top's global route
(``DWF_GRT_ADJUST``). The flow's clock-tree stage then ran again (its key
had changed) and gave the same -22.45 ps and +1.81 ps, and its global
route (``make -f flow/flow.mk top-grt TILE_VIEWS_FROM=6_final
NUM_CORES=4``, 44 minutes) ended with no overflow and no antenna
violation: ``repair_design`` took 12 minutes instead of 42, setup repair
left -25.6 ps on 3 endpoints (``u_scheduler.start_sample``, a
``seq_start`` port register, with -42.4 ps in all), and hold repair
inserted 1,038 buffers and ended at +10.0 ps. This is the top's
global-route database for the next detailed route.

What stays open from this run, in the order of the next steps: the top's
detailed route, ECO, GDS and sign-off run from this global route, the
``seq_start`` and ``seq_stall`` port paths (-25.6 ps), and the gated
registers' skew.
