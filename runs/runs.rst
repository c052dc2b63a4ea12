.. ============================================================================
.. runs.rst  Table of flow runs of Seagull-DWF
.. ============================================================================

================
Seagull-DWF runs
================

Every run that decided something is listed below, newest last. Slacks are
the worst setup slack at the slow corner with the functional constraints,
5% derates and 28 ps uncertainty, in ps. A dash marks a figure that the run
did not reach. Area is the standard-cell area of the level.

=== =================================== ========= ====== ======== ====== ======== ====== ==========
No. Run                                 Stage     WNS    TNS      Hold   Overflow DRC    Area (um2)
=== =================================== ========= ====== ======== ====== ======== ====== ==========
001 Tile, N = 6, first synthesis        synthesis -      -        -      -        -      17,634
001 Tile, N = 4, first synthesis        synthesis -208.0 -85,887  -      -        -      17,122
002 Tile, N = 6, first RTL              placement -482.2 -397,232 -      -        -      19,094
003 Tile, N = 4, re-pipelined (iter2)   placement -166.0 -11,528  -      -        -      -
003 Tile, N = 4, final RTL (iter5)      synthesis +86.6  0        -      -        -      -
004 Tile, N = 4, re-pipelined RTL       placement -61.2  -3,678   -      -        -      19,158
005 Top, N = 6, first RTL               global    -4,462 -        -      -        -      5,287
006 Top, N = 4, blocked tile rows       placement -177.0 -1,247   -      -        -      5,905
007 Tile, one-hot operand select        placement -45.6  -411     -      -        -      19,002
007 Tile, stock tree, repaired          clock     +5.1   0        +9.6   -        -      -
007 Tile, repaired at global route      global rt +5.0   0        +10.0  0        -      -
007 Top, port registers unplaced        placement -243.1 -2,309   -      -        -      5,930
008 Tile, detailed route, stopped       route 1st -      -        -      -        55,511 -
009 Top, port registers moved           placement -43.2  -63      -      -        -      5,975
010 Tile, SLVT tree, cloned gates       clock     +5.1   0        +9.9   -        -      -
010 Tile, same, at global route         global rt +5.0   0        +10.0  0        -      -
010 Top, stock tree, tile CTS views     clock     -798.8 -537,834 -847.6 -        -      -
011 Tile, M2/M3 reserve, global route   global rt +4.8   0        -      0        -      -
011 Tile, detailed route                route     -      -        -      -        0      -
011 Tile, finished, one SPEF (flow)     final     +0.9   0        +5.7   -        -      20,225
011 Top, designed trunk, tile CTS views clock     -191.2 -        +8.1   -        -      -
012 Tile, sign-off, extracted           final     +0.9   0        +6.6   -        -      20,099
012 Top, tree on final tile views       clock     -22.5  -        +1.8   -        -      -
012 Top, global route, stopped          global rt -284.4 -        -61.5  0        -      -
012 Top, M6 and M7 free, global rt      global rt -25.6  -42      +10.0  0        -      -
013 Tile, fanout ceiling, global rt     global rt -9.8   -30      +10.0  0        -      -
013 Tile, fanout ceiling, routed        route     -      -        -      -        0      -
013 Tile, same, sign-off timing         final     -20.0  -105     -      -        -      -
013 Tile, slew margin only, global rt   global rt +5.0   0        +10.0  0        -      -
013 Top, neither balance step           clock     -19.0  -        +8.1   -        -      -
013 Top, free and port balance          clock     +4.5   -        -51.6  -        -      -
013 Top, same, delay on seq inputs      clock     +5.5   -        -36.8  -        -      -
013 Top, global route, stopped          global rt -54.3  -1,334   -      0        -      -
013 Tile, slew margin only, routed      route     -      -        -      -        0      -
014 Tile, second layout, sign-off       final     -11.9  -38      -      -        -      -
014 Tile, SLVT swap ECO (489 cells)     final     +15.3  0        +6.3   -        -      -
014 Top, balance at SS and FF           clock     -6.8   -        +2.2   -        -      -
014 Top, global route                   global rt +5.0   0        +10.0  0        -      -
014 Top, detailed route, 8 threads      route     -      -        -      -        8      -
015 Top, routed, no ECO, sign-off       final     -137.2 -988     -27.7  -        8      -
016 Tile, clean clone, routed           route     -      -        -      -        0      -
016 Top, first tree, 200 um wires       clock     +1.9   -        -41.2* -        -      -
016 Top, second tree, leaves split      clock     -5.9   -        -37.7* -        -      -
016 Top, global route, clocks M4-M7     global rt -5.2   -        -41.7* 0        -      -
016 Top, clean clone, port step fixed   global rt -10.5  -        -30.5* 0        -      -
016 Top, detailed route, 12 threads     route     -      -        -      -        0      -
017 Tile, clean clone, sign-off         final     +15.3  0        +6.3   -        -      20,107
017 Top, old floorplan, global rt       global rt -12.0  -        -30.2* 0        -      -
017 Top, old floorplan, routed          route     -      -        -      -        0      -
017 Top, channels open, tree            clock     -2.2   -        -31.4* -        -      -
017 Top, channels open, global rt       global rt -39.8  -        +7.2*  0        -      -
018 Top, channels open, routed          route     -      -        -      -        0      -
018 Top, same, slew ECO, stopped        route ECO -      -        -      -        2,430  -
018 Tile, rebuilt, routed               route     -      -        -      -        0      -
018 Tile, rebuilt, SLVT ECO             final     +15.3  0        +5.2   -        -      -
018 Top, egress trial, at its pins      placement -197.7 -16,078  -      -        -      -
018 Top, egress trial, banks on a leaf  clock     -64.5  -        -16.4  -        -      -
018 Top, egress trial, SRAMs own bufs   clock     -80.2  -        -0.1   -        -      -
018 Top, egress move taken back, tree   clock     -2.1   -        -20.9* -        -      -
019 Top, run 018's tree, global route   global rt -38.3  -        -8.2*  0        -      -
019 Top, detailed route, 12 threads     route     -      -        -      -        0      -
019 Top, routed, extracted, SLVT swaps  route     -2.2   -2.2     -10.3  -        -      -
020 Tile, rebuilt, tree                 clock     +5.1   0        +9.9   -        -      -
020 Tile, rebuilt, global rt, func SDC  global rt +5.9   0        -12.1  0        -      -
020 Top, stall register, test_mode buf  placement +14.4  0        -      -        -      6,280
020 Top, tree on tile's 4_cts views     clock     -10.1  -        +5.6   -        -      -
020 Same, banks on write buffers' leaf   clock     -10.1  -        +5.8   -        -      -
021 Tile, repacking change, synthesis   synthesis -      -        -      -        -      17,712
021 Tile, same, chained scan_en         clock     +5.2   0        +10.0  -        -      -
021 Same                                global rt +5.0   -        -      0        -      -
021 Tile, scan_en tree                  clock     +4.1   0        +10.0  -        -      -
021 Top, on the placed tile's views     placement +14.2  0        -      -        -      6,245
022 Top, tree on finished tile views    clock     +1.9   -        -16.5  -        -      -
022 Same, global route, hold stopped    global rt -41.5  -1,483   -      0        -      -
022 Top, tree with 25 ps hold margin    clock     +1.9   -        -71.0  -        -      -
022 Top trial, second hold repair       clock     +4.1   -        +23.2  -        -      -
022 Same, global route, new settings    global rt -1.7   -2.6     +10.0  0        -      -
022 Tile, wide leaves split, tree       clock     +4.1   0        +9.7   -        -      -
022 Same, global route                  global rt +5.0   0        +10.0  0        -      -
022 Same, detailed route, 10 threads     route     -      -        -      -        0      -
023 Tile, SLVT ECO (302), sign-off      final     +15.9  0        +4.7   -        -      20,215
023 Top, tree on rebuilt tile views     clock     +4.1   -        +23.2  -        -      -
023 Same, global route                  global rt -2.5   -5.4     +10.0  0        -      -
023 Same, detailed route, 12 threads    route     -      -        -      -        0      -
023 Same, extracted, flow SDC           route     +23.3  -        -21.6  -        -      -
023 Same, ECO route, stopped            route ECO -      -        -      -        3,387  -
024 Same, ECO routed from its guides    route ECO -      -        -      -        0      -
024 Same, finished, sign-off            final     +1.1   0        +4.5   -        0      8,293
=== =================================== ========= ====== ======== ====== ======== ====== ==========

The records of these runs are in this folder, one file a run number.
Hold marked * is against the flow's -47 ps minimum input delay on the
ingress ports (run 015), not against the specification's 0. Run 018's
placement slack is with ideal clocks before the tree's repair; its ECO row
gives the violations left when the route was stopped. Run 019's routed row
is read with the sign-off's functional SDC, so its hold is against 0.
Run 020's global route row is read by ``report_grt.tcl`` with the
functional SDC, its hold against 0 as well. Run 022's rows are the flow's
own reports; their worst hold paths are scan inputs, which the functional
SDC reads the same. Run 022's top trial ran in a scratch folder on run
021's placed top and tile views. Run 020's global route row for the tile
was read by ``report_grt.tcl`` without wire parasitics (run 023) and does
not stand; run 023's global route row is read by the corrected script.
Run 023's extracted row is the ECO's first planning session, read with
the flow's SDC (ingress ports at a -47 ps minimum input delay); its
hold-planning session, on the same wires with the functional SDC, read
-8.8 ps of hold once 19 cells had taken slower twins. Run 024's final row
is the top's ``signoff run``, whose verdict was FAIL on the power grid (ir
and drc); its area is the top's own standard cells, the tiles left out.
