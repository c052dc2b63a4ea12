.. ============================================================================
.. 018-top-routed-signoff.rst  The top on the opened channels: route, ECO, finish, sign-off
.. ============================================================================

=====================================================================
018 The top on the opened channels: route, ECO, finish and sign-off
=====================================================================

The working folder took the top of run 017 (global route done on the
floorplan with one blockage for each tile) through its detailed route, the
slew ECO, the finish and the GDS with
``make -f flow/flow.mk top-finish top-final-image NUM_CORES=4
TILE_VIEWS_FROM=6_final``, at the commit that ends run 017. The tile is
run 014's (byte for byte, run 017), with the views written from its
finished layout, one corner a session. Thread counts as in
``flow/flow.mk``: top detailed route 12, top ECO apply 12.

Detailed route
==============

2 h 29 min on 12 threads (``5_2_route.log``), peak 24.5 GB. The
violations after each pass: 22,556, 4,589, 3,341, 280, 64, then down to 2
in the fourth pass's repeats and the stubborn-tile passes, and 0 after the
seventeenth. 1,387,781 um of wire (M2 273 mm, M3 307 mm, M4 280 mm, M5
112 mm, M6 402 mm, M7 13 mm) and 649,469 vias, against 1,413 mm for run
016's top on the old floorplan.

Slew ECO
========

The plan (``flow/common/eco_slew.tcl`` on ``5_route.odb``) found 35 nets
above 288 ps (90% of the 320 ps limit) and planned 45 buffers on 33 of
them, 19 as chains of buffers on single-load nets (the longest, the
``test_mode`` net, 521 um from its pin to its one load, a chain of six).
Two single-load nets, ``result_data[21]`` and ``result_data[325]``, have
their load 91 and 77 um from the driver, under the 100 um at which a chain
starts, and were left as they are.

The apply step inserted the 45 buffers, legalised them, released 124
neighbour nets in the same rows, and routed again on 12 threads: the first
pass over the whole top took 28 minutes and left 3,525 violations.
The second pass was at 60% of the top (2,430 violations) after 15 minutes
when the machine that held the build folder was shut down. The ECO stage
therefore wrote no stamp and no ``5_route.odb``; the finish, the GDS and
the top's ``signoff run`` did not run on this layout, and the layout was
lost with the build folder.

Rebuild from the committed files
================================

The next build folder started empty, on a new machine, at the commit that
ends run 017 with the change below. Both levels were built again from the
committed files.

``make signoff`` in parallel
----------------------------

The stage times of runs 013, 016 and 017 add up to more than ten hours
for ``make signoff`` run one stage after another: the tile about three
hours to its finish, the top about six from its synthesis to its GDS, and
each level's ``signoff run`` one to two hours. The top's synthesis,
floorplan and placement are keyed by the tile's placement alone (the
tile's outline and pins), and the tile's sign-off reads only the tile, so
``make signoff`` now runs:

1. the tile to its placement (8 threads);
2. the top to its placement on the placed tile's views (4 threads) beside
   the tile's clock tree, routes, ECO and finish (8 threads, detailed route
   10);
3. the tile's views from its finished layout, one corner a session;
4. the top from its clock tree to its GDS on those views (4 threads,
   detailed route and ECO 12) beside the tile's ``signoff run --record``
   (3 jobs);
5. the top's ``signoff run --record`` (8 jobs) and the own checks.

The stage keys are unchanged, so the results are those of the same stages
run one after another.

Tile
----

The tile was built with ``make -f flow/flow.mk tile-finish tile-final-image
NUM_CORES=8 TILE_VIEWS_FROM=6_final`` (detailed route on 10 threads), from
14:31 to 18:27 by the stage logs' times. Every figure that runs 013 and
014 give came out again: 142,244 synthesised cells, +5.05 ps setup and
+9.93 ps hold after the tree, +4.8 ps at the global route with no
overflow, the detailed route's violations after each pass 46,744, 6,305,
5,112, 180, 8 and 0 (778,418 um of wire, 1,544,631 vias, peak 43.0 GB),
and the SLVT ECO's 489 cells for +15.3 ps setup and +5.2 ps hold. The
finished tile's picture was written again byte for byte.

``signoff run signoff/dwf_tile.toml --record -j 6`` on that layout
(67 minutes, beside the top's tree): SIGNOFF OPEN, 25 checks passed
(drc, lvs, slack, electrical, gatesim, ir, mutants and the rest), the
cell count open as listed in ``signoff/pending``; the figures it wrote to
``runs/signoff.csv`` left the file unchanged. ``make scan-sim-tile``: two
chains of 10,277 and 10,278 flip-flops, no mismatch, SCAN SHIFT PASS in
569 s; ``make xprop-sim``: XPROP PASS in 144 s.

The detailed route took 2 h 14 min against 1 h 27 min in run 013: the top's
placements and the trial runs below ran beside it on up to 5 more threads,
which the router's 10 threads did not leave free in memory bandwidth.
``make signoff`` now runs the top's placement beside it on 4 threads
(step 2 above), which the 15 cores hold, but the trial runs came on top.

Top placement: the egress port
------------------------------

A trial tree on a scratch copy of the top's placement (the tile's views
from its clock tree, ``TILE_VIEWS_FROM=4_cts`` written to a scratch
folder, not part of the flow) put the egress output registers within
+19.4 ps of the mean clock arrival, and a global route of that tree
without repair (an OpenROAD run on the scratch copy) kept them within 9 ps
of its mean: the clock was not what made the ``egress_ready`` paths of run
017 miss. The data path was. Global placement had left the 64
``egress_data`` registers at x = 406 to 417 um, 236 to 247 um west of
their pins on the east edge, and the path from ``egress_ready`` crossed
four wire buffers (229 ps) before its first gate:

::

    425.0  425.0 v input external delay
     36.0  461.0 v wire7764/Y (BUFx16f_ASAP7_75t_R)
     44.3  505.3 v place28443/Y (BUFx6f_ASAP7_75t_SL)
     90.6  595.9 v place28442/Y (BUFx12f_ASAP7_75t_SL)
     58.6  654.5 v place28441/Y (BUFx2_ASAP7_75t_L)
     21.1  675.6 ^ _48551_/Y (NOR2x1_ASAP7_75t_R)
    ...
                 -46.8   slack (VIOLATED)      (trial tree, SS, estimate)

``flow/dwf_top/port_registers.tcl`` now moves the registers that drive
``egress_data``, ``egress_first`` and ``egress_valid`` beside their pins,
the skid entry's valid (the other register that samples ``egress_ready``
and feeds them) beside the ``egress_ready`` pin, and every cell on a path
from ``egress_ready`` or from a moved register to a moved register's
inputs, each to the mean place of the moved registers it reaches. Two
versions were tried first on the scratch copy's global placement, each
read with ideal clocks at the placement's estimate (an OpenROAD timing
run on ``3_place.odb``): the output registers with the cells from
``egress_ready`` alone left the skid entry's valid in the band, 240 um
from its pop (-215 ps); adding the registers that sample ``egress_ready``
also took the word counter's ``popped`` register to the edge, with 240 um
in the counter's carry path (-82 ps). The committed version leaves the
counter in the band.

On the top's placement that the flow then built (66 output registers, 1
of the 2 other samplers and 328 cells moved, ``FLOORPLAN CHECK PASS``),
read the same way, ideal clocks and before the tree's repair:

==================================== ============ ============
Path end                             Before       After
==================================== ============ ============
``egress_data`` outputs, worst       +83.4 ps     +242.1 ps
From ``egress_ready``, worst         +14.2 ps     -87.8 ps
Whole top, worst (scheduler)         -203.7 ps    -197.7 ps
Whole top, TNS                       -15,369 ps   -16,078 ps
==================================== ============ ============

The ``egress_ready`` path is now short in wire (the port, its logic and
the registers lie within 125 um of each other at the east edge) but its
cells are the placement's first sizes: a ``NOR2x1`` drives 11.8 fF at
185 ps of slew and a ``BUFx2`` 21.7 fF. The tree stage's repair sizes
them; its figure is below.

Top tree on the finished tile's views
-------------------------------------

The tile's views from its finished layout (``make tile-abstract
TILE_VIEWS_FROM=6_final``, one corner a session, 4 minutes) give the
insertion of run 014 (299.3 ps ``max_clock_tree_path`` at SS). The top's
tree stage (``make -f flow/flow.mk top-cts NUM_CORES=4
TILE_VIEWS_FROM=6_final``) then ran twice.

First, with the common step's hang of the SRAMs: the balance put the
tiles' flip-flops at 823.0 ps and the top's registers at 820.2 ps (round
1), the 711 port registers within -9.9 to +18.7 ps of the mean at SS. The
spinor banks ``g_bank[4]`` and ``g_bank[5]`` were hung on one leaf net,
40 and 48 um from its ``BUFx12``, whose 13 loads came to 72.5 fF (135 ps
of slew at the banks' clock pins at FF). Their clocks came 156 ps after
the write buffers' registers, hold repair found 4,879 endpoints, worst
-128.4 ps at ``g_bank[4].u_spinor_bank.u_macro/wd_in[71]`` (FF), and
stopped at its ceiling of buffers (RSZ-0060, 14,620 inserted); setup
repair had ended at -64.5 ps. An OpenROAD run of the stage on a scratch
copy, stopped before the repair, gave the path above.

``flow/dwf_top/post_cts.tcl`` now gives each of the nine SRAMs that the
tree leaves out a twin of the nearest leaf's driver, on that driver's own
input, beside its clock pin. The second run (14 minutes):

::

    [INFO RSZ-0094] Found 651 endpoints with setup violations.
        final | ... |  -64.525 | ... | u_scheduler.current_valid$_SDFFE_PN0P_/D
    [INFO RSZ-0046] Found 4872 endpoints with hold violations.
        0 | ... | -88.188 | -97346.727 | g_bank[6].u_spinor_bank.u_macro/wd_in[2]
    [INFO RSZ-0032] Inserted 13414 hold buffers.
    worst slack max -80.18
    worst slack min -0.13

Read from ``4_cts.odb`` with the placement's estimate (an OpenROAD timing
run, SS for setup, FF for hold):

=============================================== ===========
Path end                                        Slack
=============================================== ===========
Worst setup, ``u_scheduler.link_timer[2]``      -80.2 ps
From ``egress_ready``, ``egress_data[44]``      -1.4 ps
``egress_data`` outputs, worst                  +242.5 ps
Worst hold, scan inputs in the ingress          -0.1 ps
=============================================== ===========

The worst setup paths (the scheduler's link and spinor timers and its
current valid, -53.9 to -80.2 ps) start at the ``seq_stall`` sample
register, which stands beside its pin at the die's south-west corner, and
cross a 163.6 ps wire buffer into the band. Its clock comes off the
trunk's first buffer through the pin corner's chain, so that launch and
capture share one buffer: the 5% late and early derates on about 770 ps
of clock cost the path 86 ps, of which 5 ps come back as reconvergence
pessimism. Run 017's tree ended at -2.2 ps; the two placements differ in
the egress port alone, and why the sample register's wire came to 164 ps
on this one has not been traced. The hold repair's 13,414 buffers are
about as many as run 016's tree took (13,613) and went mostly to the
spinor banks' write data, whose clocks still come up to 88 ps too late for
hold at FF before repair; hold ends at -0.13 ps, where runs 016 and 017
stopped at -37.7 and -31.4 ps against the flow's ingress margin.

The global route, detailed route, ECO, finish and the top's ``signoff
run`` were not run on this tree.
The egress move taken back
--------------------------

To tell the two changes apart, the placement was built again with the
previous ``port_registers.tcl`` (egress port where global placement puts
it) and the tree with the SRAM twins, in a scratch folder with the flow's
ORFS targets (``do-3_3_place_gp`` to ``do-3_place.sdc``, then
``do-cts``, 4 threads, the finished tile's views):

::

    [INFO RSZ-0094] Found 596 endpoints with setup violations.
    [INFO RSZ-0046] Found 4681 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 167 hold buffers.
    worst slack max -2.14
    worst slack min -20.93

The worst setup path is again the ``egress_ready`` one
(``u_egress_port.egress_data[36]``, -2.1 ps), and the scheduler's timers
are not among the worst; 167 hold buffers instead of 13,414. Moving the
egress port's 395 cells, though none of them lies near the scheduler or
the spinor banks, changed the tree that the builder made over all the
top's registers, and that tree cost 78 ps of setup and 13,000 hold
buffers: the move is taken back, and the egress port's output paths
(+83.4 ps at placement with ideal clocks) and its ``egress_ready`` path
stay as they were. The SRAM twins stay.

The placement and tree stages of that trial are those of the committed
files (the placement's key is that of this run's first top placement), so
they were copied into the build folder under their stage keys; the
placement picture is drawn from it. The global route onward was not run.
