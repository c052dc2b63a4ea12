.. ============================================================================
.. 017-channels.rst  Nets across the tiles, and the channels opened for them
.. ============================================================================

==================================================
017 Nets across the tiles: the channels opened
==================================================

Two build folders took part. The clean clone of ``make signoff`` (its own
folder, commit "Tile views carry a 320 ps slew limit on their pins") ran
the tile's views again from its finished layout, its whole tile sign-off
run, and the top from its clock tree on the new views. The working folder
then built the top again from its floorplan with the fix of this run.
Thread counts as in ``flow/flow.mk``: tile stages 8, top stages 4, top
detailed route 12, ECO 4.

Clean clone: tile views and tile sign-off
=========================================

``make tile-abstract`` from the finished tile (``6_final``) wrote the LEF
and the slow, fast and typical views, each in a session of its own, in 12
minutes; each view now carries ``default_max_transition : 320``.

``signoff run signoff/dwf_tile.toml --record -j 6`` (56 minutes): SIGNOFF
OPEN, 24 checks passed, the cell count open as listed in ``signoff/pending``.
The 14 figures it wrote to ``runs/signoff.csv`` are those already there
(the file is unchanged), as the tile's layout is byte for byte run 014's.

``make xprop-sim`` (the four-state reset check of the RTL): XPROP PASS,
111 s. ``make scan-sim-tile`` on the finished tile's netlist: two chains
of 10,277 and 10,278 flip-flops, 257 and 256 bits through them, no mismatch,
SCAN SHIFT PASS in 386 s.

Clean clone: top on the new views
=================================

Tree: 13.6 minutes, -5.87 ps setup and -37.73 ps hold against the flow's
ingress margin after repair, the figures of run 016's tree.

Global route: 1 h 45 min, no overflow. With the tiles' pins now under a
slew limit, ``repair_design`` found 1,078 slew violations (938 in run 016)
and inserted 2,123 buffers on 1,047 nets (789 on 683), in 2,084 s (724).
Setup after repair -10.3 ps (``g_tile[1].u_scratch.u_macro/wd_in[56]``);
hold repair ran 59 minutes and stopped at -30.5 ps against the flow's
margin.

An OpenROAD timing run on the stage's ``5_1_grt.odb`` with the global route's
estimate (run by hand, not part of the flow) then found:

::

    PROBE slew pins over 320: 170
    worst slack max -11.99
    worst slack min -30.17

worst 3.13 ns. Traced back to the drivers that are not repair buffers:

=========================================== =====
Pins over 320 ps, by the net's source        Pins
=========================================== =====
inner tiles' ``scratch_wdata`` (the tiles'   137
own output pins and the buffers behind them)
inner tiles' ``scratch_addr``, ``scratch_we``  5
scan: ``scan_in`` ports, tiles' ``scan_in``   18
and ``scan_out`` pins
``test_mode`` and ``core_rst_n`` buffers      6
``scan_out`` ports                            2
``link_ce``, ``net_data[75]`` of tile 0       2
=========================================== =====

Cause. The floorplan put one placement blockage over each whole tile row,
channels included, and ``post_macro_place.tcl`` cut the rows under it. A
repair buffer that lands over a row is moved by ``evacuate_blockages.tcl``
to the nearest edge of that blockage, which for a net across a tile is the
end of the row or the band. Tile 2's ``scratch_wdata[56]`` pin stands on
the tile's east side at (462.0, 535.1) um, facing the channel to tile 3;
its SRAM is in the east column at (625.5, 536.0). Its first buffer was
moved down to the band at (470.0, 388.0), so the net ran 147 um down and
155 um east and 148 um back up, from a tile output. The scan nets from the
southwest pins to the east tiles had their buffers moved to the two ends
of the south row, leaving one 558 um wire along the die's south edge.

Two remedies were tried by hand on that ``5_1_grt.odb`` and dropped:

* a second ``repair_design`` after the stage's repair, then legalisation
  and an incremental global route: 103 pins left over the limit, setup
  -244.9 ps, since the new buffers over the tiles were legalised far away;
* a script that gives each single-load net over the limit a chain of
  buffers every 80 um along a path through the columns and the band: 181
  pins left, setup -237.7 ps. That script was wrong, as found later in
  this run: ``insert_buffer`` with one load pin gives the new buffer a
  name of its own (``-buffer_name`` is only a stem) and returns it, so
  each chain's second and later inserts found no load pin by the name
  asked for. Its figures therefore say nothing of the approach. The
  detour from the tiles' side pins, which face the closed channels, stands
  either way.

Fix: one blockage for each tile and its 2 um halo (``flow/floorplan.py``);
the channels keep their rows. The floorplan check's keep-out item now
looks for cells over each tile ("Measurement scripts on bad input",
section 4, shows it failing on a placement with one buffer moved onto a
tile). The blockage of each tile is drawn from the unsnapped slot
position: its edges lie up to 0.024 um from the snapped tile outline plus
its halo, less than a site, and the halo check finds no row inside a halo.

``flow/floorplan.py`` and ``evacuate_blockages.tcl`` also key the tile's
floorplan and placement, whose code paths the fix leaves alone. The tile's
floorplan and placement were built again with the new files (8 threads, a
scratch folder): ``2_floorplan.odb`` and ``3_place.odb`` are byte for byte
the previous ones (MD5), so in the working folder the tile's later stages
and views were kept and their stamps renamed to the new keys, as was the
top's synthesis, whose key follows the tile's placement. The working
folder's views are the clean clone's files (same MD5).

Working folder: top on the new floorplan
========================================

Floorplan: 12,857 rows (7,013 before); each tile channel holds 966 rows of
6.05 um with 1,932 taps, M1 and M2 rails and one M5 strap of each supply.
``make top-check``: FLOORPLAN CHECK PASS, 8 placement blockages, no cell
over a tile, no row inside a halo. Placement: ``evacuate_blockages.tcl``
moved 1,322 cells (606 before).

Tree: -2.2 ps setup, hold -31.4 ps against the flow's ingress margin. Port
registers -9.5 to +16.9 ps from the mean at SS and -5.8 to +18.1 ps at FF,
none moved. The registers behind one network clock gate clone
(``u_network.g_bank_word[5].u_gate.u_icg_clone3``) came up to +146.1 ps
from the mean, +111.4 ps after their cells went to SLVT; they are no port
registers, and their effect on setup and hold is read at global route.

Global route: 60 minutes (1 h 45 min in the clean clone on the old
floorplan), no overflow (M2 14.2%, M3 11.3%, M4 13.2%, M5 5.1%, M6 9.6%,
M7 0.3% of capacity), 1,493 mm of wire. ``repair_design`` found 322 slew
violations (1,078 on the old floorplan) and inserted 468 buffers on 320
nets in 466 s (2,123 on 1,047 in 2,084 s). Hold repair met the flow's
margin: +10.0 ps with 159 hold buffers in 40 minutes, where on the old
floorplan it had stopped at -30.5 ps after an hour; the ingress paths now
hold against the flow's -47 ps minimum input delay too. Setup repair stopped at
-39.2 ps on ``u_egress_port.egress_data[36]``.

The same timing run as above, on this ``5_1_grt.odb``:

::

    worst slack max -39.84
    worst slack min 7.16
    PROBE slew pins over 320: 15

(the flow's SDC, so hold against its ingress margin.) The worst setup path
runs from the ``egress_ready`` pin (east edge, 425 ps input delay after the
mean register arrival) through two buffers of 122 and 44 ps into the enable
logic of the egress data registers, whose clock comes earlier than the
reference register's (``u_ingress.g_collect[2].beat_data[99]``, 907.6 ps
in this estimate). It was not traced further.

Of the 15 pins over the slew limit, six lie on ``test_mode``: the port sits
at the die's south edge (20.4, 0) um and drives one gate in the band at
(219.3, 321.8) um, 520 um away, with no buffer (2.14 ns at that gate, and
677 ps on the gate's own output net). The flow's SDC holds ``test_mode``
at 0 by case analysis, so neither the port buffering nor ``repair_design``
touches that net; the other nine are between 324 and 431 ps.

The top on this floorplan was not routed in this run: its detailed route
takes about two hours on 12 threads, more than was left.

Clean clone: the old floorplan routed
=====================================

The clean clone's top on the old floorplan went on to its detailed route
(12 threads): no violation after 36 passes, 2 h 2 min, peak 23.5 GB
(violations 22,187, 4,461, 3,795, 354, 61, 45, 43, 43, 11, 6, 6, 4, 4, 2,
2, 2, 2, then 1 for 17 passes, then 0). Its slew ECO extracted it and
found 268 nets with a pin over 288 ps, 246 of them with a single load,
which the ECO leaves alone; it planned 36 buffers on the other 22 nets and
was still routing them when this record was written, and was then
stopped. That top is
superseded by the floorplan above and was not finished or signed off.

Slew ECO: chains on single-load nets
====================================

``flow/common/eco_slew.tcl`` left every single-load net alone. It now
plans a chain for a single-load net over the limit whose load lies 100 um
or more from its driver: a buffer every 80 um along the L from driver to
load that crosses fewer blockages, and a buffer over a blockage moves to
its nearest edge in the core. ``eco_slew_apply.tcl`` inserts a chain from
its load back, taking each new buffer from what ``insert_buffer`` returns.
Both steps were run by hand on a copy of the clean clone's routed top (old
floorplan), in a scratch folder: the plan found the same 268 nets and
planned 555 buffers on 258 nets, 236 of them chains (``test_mode``: 4
buffers up the west column); nets of one load under 100 um from their
driver (60 to 83 um, several ``net_data`` bits) are still left. The apply
step, stopped before its routing, inserted all 555, 519 of them in chains,
legalised them, and the ``test_mode`` chain traced from the port through
its 4 buffers to its gate. The routing of the chains has not been run.

The clean clone's own ECO (the scripts before this change, 36 buffers on
22 nets) spent 13 minutes on the first 10% of its first routing pass on 4
threads: that pass goes over the whole top. At 30%, after 24 minutes, the
router stopped on a pin that the ECO had not touched (DRT-1231,
``g_bank[0].u_write_buffer.tail_data[35]$_DFF_P_/SE`` without an access
point); the apply script routed that cell's 5 nets again and started the
pass anew, which had reached 10% after 8 minutes when this record was
written. The top's apply step now runs
on the route's 12 threads (``TOP_ECO_CORES``).

Still open
==========

* The top on the new floorplan: detailed route, ECO, finish and the whole
  ``signoff run`` with ``--record``; then flat timing, the 64 bank-to-tile
  slacks, per-tile latency and skew, scan shift through the top's netlist.
* ``test_mode``: a 520 um unbuffered net from its pin at the south edge,
  which the flow's repair leaves alone because the flow's SDC holds the
  port at 0 (2.14 ns at its load at the global route); the ECO's chains
  should take it, once routed.
* Single-load nets over the limit shorter than 100 um (weak drivers, such
  as tile outputs) are left by the ECO.
* The ECO's routing time on the top: its first pass covers the whole
  layout.
* Setup -39.8 ps at the global route on the ``egress_ready`` input paths.
* Nine other pins between 324 and 431 ps at the global route.
* Registers behind one network clock gate clone up to +111.4 ps from the
  mean in the tree's estimate (not port registers).
* ``make signoff`` from a clean checkout to its end in one run. The clean
  clone's tile is byte for byte the working folder's, but its stamps carry
  the keys from before this run's floorplan change, and its top is on the
  old floorplan.
