.. ============================================================================
.. 008-tile-detailed-route.rst  Detailed routing of the tile
.. ============================================================================

================================
008 Detailed routing of the tile
================================

The tile of run 007, at global route with +5.0 ps of setup slack and no
overflow, went into detailed routing on 8 threads. The first pass grew to
38.6 GB while other jobs ran beside it on the 47 GB machine, and the kernel
killed it 34 minutes in:

::

    Completing 80% with 27819 violations.
    elapsed time = 00:23:05, memory = 37587.73 (MB).
    Command terminated by signal 9
    Out of memory: Killed process 16835 (openroad.bin) total-vm:39331408kB, anon-rss:38593588kB

Detailed routing of the tile now runs on 6 threads (``ROUTE_CORES`` in
``flow/flow.mk``), with no other large job beside it.

The second attempt, on 6 threads, finished its first pass in 37 minutes at
a peak of 39.6 GB, with 55,511 violations, most of them on M2 where the
cells' pins are reached:

::

    [INFO DRT-0199]   Number of violations = 55511.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
    EOL                  0      0   3021      0    680      0    201      0      1
    Metal Spacing      249      0   1223      0   3422      0    146      0     54
    Recheck             34      0  11292      0   6916      0   1268      0     75
    Short                0      2   4775    148   1206     36    211     13     33
    eolKeepOut           0      0  16995      0   2163      0    871      0      3
    Total wire length = 780275 um.  Total number of vias = 1635561.

The second pass ran at 40 GB and had reached 20% after 8 minutes. At that
rate the route would have held the machine's memory for two hours or more,
and nothing else could run beside it (an early constraint check and a
mutant run were both killed for memory), so it was stopped. The
tile's database stays at global route, with +5.0 ps of setup slack.

Diagnosis
=========

The route's memory and its first-pass violations both follow from the
tile's size: 146,333 cells and 1.64 million vias in 130 x 261 um, almost
three quarters of the vias between M1 and M2. The violations sit on M2,
at the cells' pins, and not where global routing saw congestion (36% of
the resources used, no overflow).

Next
====

Route the tile on its own on the machine. Before that, judge at global
route whether a lower pin density on M2 (a higher global-route adjustment
on M2 and a lower placement density) shortens the first pass.
