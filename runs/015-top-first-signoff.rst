.. ============================================================================
.. 015-top-first-signoff.rst  First sign-off run of the routed top
.. ============================================================================

============================================
015 The routed top's first sign-off run
============================================

The build folder of run 014 was kept: the tile's final layout and views,
and the top routed on 8 threads with eight M4 spacing violations. This run
finished that top, ran its first full ``signoff run`` and traced each miss
to its cause. Five faults of the flow were found and fixed; the top is
therefore built again from its floorplan by ``make signoff`` from a clean
clone, which was started in this run.

Top: finish without the ECO
===========================

The slew ECO (``eco_slew.tcl``, then ``eco_slew_apply.tcl``) planned 47
buffers on 33 nets. Its apply session stopped twice in detailed routing
with DRT-1231 on a pin that it had not touched
(``u_network.coef_data[1]$_DFFE_PP_/SE``). The apply script was then
rewritten: only the new buffers may move (every other cell is locked around
legalisation), the global route is incremental, the same-row neighbours of
each new buffer are routed again, and a pin that still has no access has
its instance's nets routed again on the next attempt. In a scratch copy the
rewritten script passed the pin that had stopped it, but its first routing
pass had reached 20% after 50 minutes with 1,922 violations when it was
stopped for the machine. The ECO therefore did not take part in this run,
and its time on the whole top is an open item.

The finish stage (``do-finish``) then stopped in the stock final report:

::

    [WARNING PSM-0039] Unconnected instance u_coef_table.u_macro/VDD at location (326.611um, 326.736um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

``6_final.odb``, its Verilog, DEF and SPEF had been written before the
report, and ``make do-gds`` wrote the GDS, so the sign-off run below reads
this top as routed, without the ECO.

Top: sign-off
=============

``signoff run signoff/dwf_top.toml --record -j 4``. The groups and their
results, in the order they ended:

=========== ====== ==========================================================
Group       Result Finding
=========== ====== ==========================================================
lock        pass
size        pass   tile cells not counted at the top
structure   pass
design      pass
placement   pass
grid        fail   ``u_coef_table.u_macro/VDD``: 12 pins and shapes cut off
crossings   fail   61 crossings with no entry (ring to core handshake, scan_in)
coverage    pass
bench       pass   16 of 16
power, ir   error  the workload fails on the final netlist (gatesim below)
parasitics  pass
electrical  fail   slew: 254 pins at SS, 154 at TT, 173 at FF, worst 1.677 ns
slack       fail   setup -137.2 ps on 63 endpoints (SS), hold -27.7 ps on 153 (FF)
corners     pass
gatesim     fail   synthesised netlist 12 of 12, final netlist 0 of 12
macros      fail   table supply; tile LEF obstructions differ from the database's
clocks      fail   port skew 66.5 ps (47.2 allowed) on ``start_sample``; clock slew at TT
constrained pass
exceptions  pass
sdc         pass
equiv       fail   7 macro inputs differ: the spinor banks' clock pins
rtl         fail   1,078 of 8,721 registers unmatched or different
lvs         fail   one open: the table's VDD
routing     fail   the eight M4 spacing violations of the detailed route
mutants     open   23 of 30, the pending row's figure and survivors
drc         --     stopped after 141 of the 872 windows that it drew (70 min)
=========== ====== ==========================================================

The drc group had run the deck on 141 windows in 70 minutes, at which rate
the whole top would have taken about seven hours, and it was stopped; its
verdict is not known. Its markers were not read as violations, since the
tile's run showed that most of them lie in rules that the command does not
judge. The run therefore wrote no row to ``runs/signoff.csv``.

Causes
======

The spinor banks were clocked by clock gates. ``flow/common/post_cts.tcl``
hangs each SRAM, taken off the tree before it is built, on the nearest leaf
net that clocks registers. For six of the eight banks that leaf was behind
a write-buffer or ingress clock gate, so a bank saw only that gate's edges.
Every bench run failed on the final netlist from every start, with control
right and data wrong, and equiv named the bank clock pins. A leaf now
qualifies only if it hangs from the SRAM's own clock through buffers. A
scratch clock-tree stage puts all eight banks on free leaves, 3.7 to 28.2
um from their drivers.

The slew and setup misses lie on the inner tiles' link and scratch buses.
``write_abstract_lef -bloat_occupied_layers`` stopped the tile's
obstructions at 129.33 x 259.80 um of its 130.44 x 260.90 um outline, and
the top's router ran those buses along the uncovered strips at the tiles'
edges on M2 and M3 (one net: 285 um of M2 and 262 um of M3, 980 ps at the
load). Repair buffers for them could stand only in the band, which made
the detours longer. The obstructions now cover the whole outline, so these
buses cross the outer tiles on M6 and M7, as the floorplan intends.

The table has no supply. It is 6 um tall and stood between two M8 straps,
so its M5 straps had nothing to join. It is now centred on a VSS and VDD
strap pair (``flow/floorplan.py``); ``check_power_grid`` on a scratch
floorplan finds every shape of both nets connected.

The eight M4 spacing violations lie where a link and a scratch macro
abut: the upper macro's read data pin at its corner has no legal access
next to the lower macro. The two macros of a pair now stand 2 um apart.

Crossings: the ring-to-core coefficient write (request, acknowledge and
status synchronisers, the held data as a qualified crossing) and scan_in in
the func mode (static) are now listed in ``signoff/dwf_top.toml``.

The rtl check pairs registers by name. Synthesis widened the ingress's
slot and credit arrays into memories of four elements a row, recoded the
ingress state machine one-hot, and merged the network's eight equal valid
bits into one and the ingress's paired link write flags. The top's
synthesis now maps those arrays to flip-flops before it widens them, keeps
the state encoding (``-nofsm``) and keeps the valid and flag registers, and
the network has one valid register per tile in the RTL, which also stops a
single register from driving all eight tiles.

The tile's obstructions that ``macros`` reports differ from the LEF file
because the top's database took the tile's LEF at its floorplan, from an
earlier abstract; the rebuilt top takes the final one.

Hold at FF missed on 89 ingress port paths (-27.7 ps, where global route
had left +10.0 ps) and on 47 write data and address pins of the link SRAMs
(-21.6 ps, where the useful skew step had kept 30 ps in the tree's
estimate). The ingress registers came up to 87 ps after the SDC's
reference register once routed. The flow SDC now repairs ingress hold as if
the registers sat at the late edge of sign-off's 47 ps window (minimum
input delay -47 ps in the flow only), and the skew step keeps 60 ps of
hold at FF.

Still open, to be judged on the rebuilt top: the top's drc verdict and its
run time (``make signoff`` now gives sign-off 8 jobs); the port skew of
the seq_start sample register (66.5 ps at SS); the clock slew over 60 ps
on 23 to 30 register clock pins (about 110 ps at every corner), on cloned
gate branches whose registers spread over up to 115 um
(``u_network.g_bank_word[5]``) or behind long nets upstream
(``u_scheduler.current_descriptor``); and the ECO's run time.

Own checks on this top
======================

``make check-vt``: tile 8.3% SLVT by count (146,628 cells), top 6.6%
(51,122 cells); ``make check-layout``: tile utilisation 57.66%, channels
10.104 um between tiles and 4.064 um from tile to SRAM block. Flat timing
and the top's scan shift were not run on this top, whose clock and supply
faults the rebuilt top removes.

Clean rebuild
=============

``make signoff`` was started from a clean clone in its own folder and
restarted on each of the commits above; the content keys kept its finished
stages (the tile's synthesis, floorplan, placement, tree and global
route). Its tile detailed route, on 10 threads, was killed by the kernel
for memory after 60 minutes (43.6 GB peak, with other runs on the
machine), and was started again alone.
