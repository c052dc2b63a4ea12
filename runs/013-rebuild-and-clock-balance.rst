.. ============================================================================
.. 013-rebuild-and-clock-balance.rst  Rebuild from a clean checkout, top tree
.. ============================================================================

==================================================
013 Rebuild, tile slew repair and the top's clocks
==================================================

Both levels were built again from the committed files into an empty build
folder, with the thread counts of ``make signoff`` (tile 8, its detailed
route 10, top 4).

Tile: stages up to global route
===============================

Synthesis, floorplan and placement keys were those of run 011, and the
clock tree came out as in run 010 (+5.05 ps setup, +9.93 ps hold after
repair, 5 minutes). Global placement took 28 minutes, global routing 22.

=========================== ========== ===========
Stage                       Elapsed    Peak memory
=========================== ========== ===========
Synthesis                   4 min      0.7 GB
Global placement            28 min     2.6 GB
Clock tree and repair       5 min      2.8 GB
Global route and repair     22 min     4.6 GB
Detailed route, 10 threads  1 h 33 min 44.4 GB
Finish (fill, RCX, GDS)     6 min      4.6 GB
=========================== ========== ===========

Tile: fanout ceiling at global route
====================================

To cure the slew misses of run 012 (an 80-load net at 0.35 ns), the global
route's repair was given a 20% slew margin and a fanout ceiling of 64
loads (184 nets above it on the placed tile), both set in
``flow/common/pre_grt.tcl`` so that the placement's repair is unchanged.
The repair then reported:

::

    pre_grt: slew margin 20%
    pre_grt: fanout ceiling 64
    [INFO RSZ-0034] Found 29 slew violations.
    [INFO RSZ-0035] Found 190 fanout violations.
    [INFO RSZ-0038] Inserted 376 buffers in 211 nets.
    [INFO RSZ-0094] Found 1645 endpoints with setup violations.
        final |  2 |  2388 |  44 |  9 |  45 |  +0.1% |  -9.750 |  -30.2 |  -15.8 |  28 | u_hop.g_ring\[1\]...content\[146\]$_DFFE_PP_/D

The global route had no overflow and no antenna violation; M2 to M5 carried
the same demand as in run 011. The detailed route on 10 threads ended with
no violation (46,510, 6,369, 4,722, 187, 9 and 0 in passes 0 to 5, 781 mm
of wire, 1.55 million vias) after 1 h 27 min, at a peak of 43.3 GB.

The tile's ``signoff run`` on that layout (stopped after the timing groups,
``slack`` and ``electrical`` read) showed the ceiling had made the slew far
worse:

::

    fail slew/func/SS: 7270 pins over; worst _191113_/A 0.4867 ns (at most 0.32)
    fail slew/func/TT: 121 pins over; worst _191113_/A 0.4021 ns (at most 0.32)
    fail slew/func/FF: 76 pins over; worst _191113_/A 0.3769 ns (at most 0.32)
    fail setup/func/SS: -0.020031 ns (at least 0), u_sweep.u_repack.word[0]$_SDFFE_PP0P_/QN to u_sweep.u_repack.current[112]$_DFF_P_/D; 17 of 41613 endpoints miss

Every one of the 7,270 pins lies on one of 116 nets, each driven by a
``BUFx2`` buffer named ``fanout*`` with exactly 64 loads: the buffers that
the fanout repair inserted. Their slew was not repaired afterwards. The
ceiling was taken out (``flow/dwf_tile/late.mk``) and the tile was routed
again from its clock tree with the slew margin alone.

Top: clock balance
==================

The top's RTL changed in one place: the ingress input buffer's head and
tail entries, which take ``ingress_data`` from the port, load through an
enable on the free clock instead of behind clock gates (commit 5700287).
The registers that sample ``seq_start`` and ``seq_stall`` are now moved
beside their pins after global placement, with their reset gate
(``flow/dwf_top/port_registers.tcl``).

``flow/dwf_top/clock_balance.tcl`` gained two steps after the tree. The
first delays the free registers of each leaf net, with buffers in series at
the centre of the leaf's registers, until they are clocked with the mean of
the gated registers. The second delays early port registers (registers
reached from a port through combinational cells, the scan ports left out)
to the mean of all the top's registers. Scratch runs of the top's tree
stage on the tile's clock-tree views compared the steps:

The last column is the flow's own tree stage on the final views of the
first tile of this run.

============================== ============ ============= ==============
Figure, SS unless named        Neither step Both steps    Both, tile's
                                                          final views
============================== ============ ============= ==============
Top registers                  663 to 903   758 to 880    758 to 856
Port registers, from the mean  -176 to +56  -12 to +18    -12 to +18
Setup after repair             -19.0        +4.5          +5.5
Hold after repair              +8.1         -51.6         -49.8
Hold buffers                   10,111       7,899         10,246
============================== ============ ============= ==============

The first attempt placed the buffers beside the first register of a leaf,
which left some leaves 59 ps late; at the leaf's centre they came within
-12.1 to +11.2 ps of the gated registers' mean.

With both steps the only hold misses left after repair are the sample
registers of ``seq_start`` and ``seq_stall`` (``RSZ-0064``): their D pin is
the output of the reset gate, and the reset path into it has 15 to 27 ps
of setup slack, so hold repair cannot add delay there. Six ``BUFx2`` ahead
of the gate's input from the pin (``flow/dwf_top/post_cts.tcl``) took the
miss from -49.6 to -36.8 ps, which is not enough.

The cause shows in the clock arrivals read the way sign-off reads them
(midway between early and late, every register, the tree stage's database
on the first tile's final views):

::

    corner slow mean 750.3 registers 8594 over+47 49 under-47 0
    corner fast mean 504.3 registers 8594 over+47 3 under-47 0
    u_scheduler.start_sample$_SDFF_PN0_ slow 8.1 fast 64.1
    u_scheduler.stall_sample$_SDFF_PN0_ slow 8.1 fast 64.1
    seq_done$_SDFF_PN0_ slow 8.1 fast 64.1

The three registers at the clock's entry corner are balanced at SS but lie
64 ps after the mean at FF, since their long chain of balancing buffers
shrinks less from SS to FF than the wire-dominated tree of the rest. At FF
they would also fail sign-off's 47 ps window for port registers. The
balance has to be judged at both corners.

The flow's global route on that tree (first tile's views, 4 threads) had
no overflow, inserted 804 buffers on 600 nets in ``repair_design`` and
ended setup repair at -54.3 ps on three write-data pins of a scratch SRAM:

::

    final |  18 |  89 |  9 |  1 |  3 |  -0.0% |  -54.254 |  -1333.7 |  -96.5 |  3 | g_tile\[5\].u_scratch.u_macro/wd_in[55]
    [INFO RSZ-0046] Found 895 endpoints with hold violations.

It was stopped in hold repair, at -34.0 ps on ``start_sample``, to give the
tile's second route the machine. The SRAM path was not traced. The scratch
SRAMs are clocked with the tiles' flip-flops, and the free registers of
the top are now clocked later than before the balance, which would take
setup from the SRAMs' write data.

Tile: slew margin alone
=======================

From the same clock tree, the global route's repair with the 20% slew
margin alone found 33 slew and 1 capacitance violations, inserted 75
buffers on 32 nets, and ended setup repair at +5.0 ps and hold repair at
+10.0 ps (252 hold buffers), with no overflow and no antenna violation, in
17 minutes. Its detailed route on 10 threads ended with no violation
(46,744, 6,305, 5,112, 180, 8 and 0 in passes 0 to 5) after about
1 h 50 min, at a router peak of 43.4 GB. Its finish stage and its
``signoff run`` did not run in this run.

Not done in this run
====================

The top was not routed, and its global route ran only on the first tile's
views. The tile's full ``signoff run`` did not run to its end on a layout
that the committed flow now builds, and the project's flat timing, layout
and scan scripts did not run on final databases.
