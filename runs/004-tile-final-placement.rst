.. ============================================================================
.. 004-tile-final-placement.rst  Placement of the re-pipelined tile
.. ============================================================================

======================================
004 Placement of the re-pipelined tile
======================================

The RTL of commit 4851212 (four multipliers, with the changes of run 003) was
taken through synthesis, floorplan and global placement by
``make tile-place`` and reported by ``make tile-report``. The report
(``report_place.log``) gave:

::

    Cells             140713 (taps 4320, macros 0)
    Flip-flops        20531
    Clock gates       12
    SLVT share        6.3%
    Cell area         19157.9 um2
    Core area         33263.7 um2
    worst slack max -61.2
    tns max -3678.3
    -61.2  u_sweep.lane_index[4] -> u_sweep.g_lane[1].u_lane.u_multiplier_b.sum[20]

The figures before and after the re-pipelining are given below.

============================== ============ ============ ============
Run                            WNS (ps)     TNS (ps)     Cell area
============================== ============ ============ ============
002, first RTL, N = 6          -482.2       -397,232     19,094 um2
004, re-pipelined, N = 4       -61.2        -3,678       19,158 um2
============================== ============ ============ ============

Diagnosis
=========

The remaining worst paths all start at the sweep's component index and end
in the first stage of lane 1's second multiplier. The index selects the
recursion operand through a wide multiplexer, and the placement spread the
selection over the lane, so buffering added about 150 ps to a path that read
+89 ps after synthesis.

Next
====

Register the operand selection one cycle earlier (the index is known a cycle
ahead), and reduce the synthesis delay target below the full period so that
the mapper leaves room for placement. The tile is 14 ps short of the
-47 ps that was aimed at for this stage.
