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
