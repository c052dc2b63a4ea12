.. ============================================================================
.. 023-tile-signoff-top-route.rst  Rebuilt tile signed off, top routed on it
.. ============================================================================

=========================================================
023 The rebuilt tile's sign-off, and the top on its views
=========================================================

Run 022 left the tile rebuilt from its tree stage (wide clock leaves
split) and routed without a violation, its ECO stopped before the apply
step. This run ends the tile, signs it off, and takes the top from its
tree stage on the finished tile's views with run 022's recipe.

Tile: ECO, finish and sign-off
==============================

``make -f flow/flow.mk tile-eco tile-finish tile-final-image tile-abstract
NUM_CORES=4 TILE_VIEWS_FROM=6_final`` (about 35 minutes): the ECO applied
run 022's plan of 302 SLVT swaps (293 in its first round, 9 in its
second, none kept back for hold); the finish, the GDS, the picture and the
three views, one corner a session, followed.

``signoff run signoff/dwf_tile.toml --record -j 8`` on that tile (66
minutes):

=========== ======== ========================================================
Group       Verdict  Figures
=========== ======== ========================================================
slack       PASS     +15.9 ps setup (SS), +4.7 ps hold (FF); shift mode the
                     same hold, +4,233.7 ps setup
electrical  PASS     worst slew 273.7 ps at TT against 320 ps
power       PASS     54.39 mW
ir, drc,    PASS     drc on 76 of 378 windows (the command's draw)
lvs, grid
mutants     PASS     2 of 2; survivors 22 (all) and 93 (control)
clocks      FAIL     only the pending row for the TT slew, under which
                     nothing fails any more
size        OPEN     130,660 cells without buffers and ties, 72,000 allowed
=========== ======== ========================================================

Every other group passed. The clock slew at TT that failed on run 021's
tile (three pins at 62.27 ps) is met on the tile whose wide leaves are
split, so the row ``dwf_tile:clocks:slew/*/TT`` leaves ``signoff/pending``.
The run wrote its figures to ``runs/signoff.csv``. With the row gone,
``signoff run signoff/dwf_tile.toml --only clocks --record -j 3 --out
build/signoff/tile_clocks`` passed the clock group, 10 of 10 items (2,311
s): clock slew at TT 48.1 ps (``u_sweep.u_corner.upper_value[71]``), port
registers within 20.6 ps (SS) of the mean arrival of 314.1 ps. Its record
check gave ERROR, since the clock group's figures are not recorded ("the
checks that ran gave no figure"), so the full run's figures stand.

The tile's own checks on the finished tile:

========================================= ==================================
Check                                     Result
========================================= ==================================
``make check-scan-enable-tile``           21,059 SE pins, all checked;
with ``SCAN_STAGE=6_final``               +4,233.7 ps setup (SS), +130.3 ps
                                          hold (FF)
``make scan-sim-tile``                    2 chains of 10,277 and 10,278, no
                                          mismatch, 586 s
========================================= ==================================

Top: tree and global route
==========================

``make -f flow/flow.mk top-cts top-grt NUM_CORES=4 TILE_VIEWS_FROM=6_final``.
The tree stage (about 14 minutes) gave the trial's figures of run 022:
20 leaf nets split before the balance (39 drivers), the common repair at
the 25 ps margin stopped at -71.01 ps, the second repair inserted 4,280
buffers for 2,684 endpoints, and the stage ended at +4.07 ps setup and
+23.18 ps hold in the flow's terms.

The global route (50 minutes) found no overflow (1,485,948 um before
repair). The slew repair inserted 816 buffers on 528 nets in 1,419 s; the
setup repair over the worst 5% of TNS and the hold repair to 10 ps took
603 s together and inserted 126 hold buffers.

A fault of the global route report
----------------------------------

``make top-grt-report`` first read -72.3 ps of setup (``seq_done``) and
-120.7 ps of hold (``seq_stall`` and ``seq_start`` at their sample
registers, SRAM write data) where the flow's own report had met both.
The paths showed the clock trunk's buffers at 18 to 21 ps each against 39
to 45 ps at the tree stage, and the report's log held:

::

    [WARNING GRT-0008] The read_guides command does not allow parasitics estimation from the guides file.

``report_net`` on the trunk's nets then read a wire capacitance of 0.000.
The script loaded ``route.guide`` over the guides that the database
already holds, which left every net without wire parasitics; the register
tree's mean arrival came out 525.5 ps at SS (793.9 ps at the tree stage)
while the pin-corner chain of buffers, driven by short nets, held its
753 ps. Without ``read_guides`` the same nets read 13.6 to 16.8 fF of
wire and the report reads:

============================ ============ ==========
Figure (functional SDC)      With guides  Without
============================ ============ ==========
Setup, SS                    -72.3 ps     -2.5 ps
Setup TNS, SS                -72.3 ps     -5.4 ps
Hold, FF                     -120.7 ps    +10.0 ps
Hold TNS, FF                 -5,752.4 ps  0
Pins over the slew limit     0            3
============================ ============ ==========

The setup misses are three ``ingress_valid`` endpoints (-2.5, -1.3 and
-1.1 ps) and ``seq_start`` (-0.5 ps); the slew misses are three wire and
placement buffers' inputs at 324.9 to 369.7 ps against 320 ps. Run 020's
global route row for the tile (+5.9 ps, -12.1 ps of hold), the only
earlier figure that this script gave, was read without wire parasitics
and does not stand.

Top: detailed route
===================

``make -f flow/flow.mk top-route TILE_VIEWS_FROM=6_final`` (12 threads)
ended with no violation after 12 passes (19,915, 3,539, 2,978, 211, 65,
18, 17, 17, 1, 1, 1 and 0), 1,357,186 um of wire, 2 h 22 min, peak 20.9
GB (run 019: 15 passes, 1,379 mm, 2 h 2 min, 23.7 GB).

Top: ECO
========

``make -f flow/flow.mk top-eco TILE_VIEWS_FROM=6_final``. The planning
sessions read the routed top extracted (the flow's extraction, both
corners in one session):

================= ==========================================================
Session           Result
================= ==========================================================
``eco_vt.tcl``    flow's SDC: +23.3 ps setup, -21.6 ps hold; no path within
                  15 ps of setup, so no SLVT swap
``eco_slew.tcl``  34 buffers planned on 23 nets, 19 of them chains (single
                  loads 136 to 183 um from their drivers)
``eco_skew.tcl``  functional SDC: no register needs a later clock; 19 cells
                  on hold paths under 5 ps took slower twins in three
                  rounds, after which hold read -8.8 ps
                  (``g_bank[3].u_spinor_bank.u_macro/addr_in[2]``); 47 data
                  pins under 5 ps got 50 delay buffers (two and three on
                  the worst two pins, one on each of the rest), and the
                  session then read +5.5 ps setup and +5.0
                  ps hold with the new nets unextracted
================= ==========================================================

Most of the hold pins are one spinor bank's address and write data pins
(``g_bank[3]``) and tile 4's link buffer registers, a few ps under the
margin. The apply step (12 threads) gave the 19 twins, inserted the 84
buffers and routed them with 342 neighbour nets again.

The apply step's route took 29 minutes for its first pass over the whole
top (3,861 violations; run 019: 5,820 after 32 minutes) and left 2,013
after its second. Early in the third pass the router stopped on a pin
that the ECO had not touched:

::

    [ERROR DRT-1231] Pin u_ring_node.read_value\[19\]$_SDFFCE_PN0P_/SI does not have access point
    eco_slew_apply: attempt 1 stopped at u_ring_node.read_value\[19\]$_SDFFCE_PN0P_/SI, 5 nets routed again

The step routed that cell's nets again and started the route anew from
its first pass, which was at 30% (3,387 violations) when the stage was
stopped to land this record, 1 h 18 min after the apply step began. The
ECO stage wrote no stamp; the routed top (``5_3_fillcell.odb``, stamp
``route-a74a45e34bb338e1``) stays in the build folder, and the stage
starts again from there.

Still open
==========

* The top's ECO route to its end, then its finish, GDS, final picture,
  ``signoff run``, flat timing, bank-to-tile slacks and scan shift.
* A pin without access found in a late pass restarts the ECO's whole
  route, as in run 019 (a ring node register's scan input here, a queue
  register's scan enable there). Neither pin was touched by the ECO.
  OpenROAD's ``pin_access``, run ahead of the route, would show such pins
  before the first pass; that has not been tried.
* The hold plan's figures are read with the new nets unextracted.
* The tile's clock latency (mean 314.1 ps at SS against 265 ps) and skew
  (51.1 ps against 40 ps) are open, as is the block's clock latency.
