.. ============================================================================
.. 006-top-legal-placement.rst  First legal placement of the top
.. ============================================================================

====================================
006 First legal placement of the top
====================================

The RTL of commit cc3bcd7 (four multipliers) was taken through synthesis,
floorplan and placement of the top on the placed tile's views of run 004.
The floorplan now blocks the tile rows and their halos to standard cells,
and a hook before detailed placement moves repair buffers that landed over
a tile row to its edge. Detailed placement then legalised. The report
(``report_place.log``) gave:

::

    Cells             35110 (taps 19583, macros 33)
    SLVT share        6.3%
    Cell area         5905.0 um2
    worst slack max -177.0
    tns max -1246.7
      -177.0  u_scheduler.seq_done$_SDFF_PP0_/QN -> seq_done
       -97.3  egress_ready -> u_egress.out_count[9]$_SDFFE_PN0P_/D
       -70.7  tile_reset_n[0]$_DFF_P_/QN -> g_tile[3].u_tile/core_rst_n
       -47.1  core_rst_n -> u_core_reset_sync.u_sync.stage1$_DFF_P_/D

The die is 653.95 um square. The picture is ``doc/images/dwf_top_place.png``.

Diagnosis
=========

Every failing path crosses the die in one cycle. ``seq_done`` is launched
by the scheduler in the centre band and must reach the southwest corner
within 943 - 515 ps. ``egress_ready`` enters at the east edge and reached
the egress unit's word counter and store enables in the band. Synthesis
merged the eight tile reset registers into one, since they have equal
inputs, so one register drove all eight tiles. The reset synchroniser's
first stage was placed towards its fan-out, away from the pin.

Fix
===

``seq_done`` gets an output register of its own. A new unit,
``egress_port``, holds the output register, one skid entry and the group
count, and is the only logic that ``egress_ready`` reaches. Each tile gets
two reset distribution registers, kept apart in synthesis by a keep
attribute. The bound on ``core_rst_n`` is two core periods, because the
synchroniser takes any arrival time. These changes are in the next run.
