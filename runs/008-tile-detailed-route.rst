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
