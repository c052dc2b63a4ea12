.. ============================================================================
.. 002-tile-placement.rst  First placement of the tile
.. ============================================================================

===============================
002 First placement of the tile
===============================

The first RTL of the tile was placed at six multipliers by
``make tile-place`` (floorplan at 58% utilisation of the scan-inserted
netlist, 1:2 outline, two scan chains of 10,172 flip-flops stitched by
location). The placement report (``report_place.log``) gave:

::

    tns max -397232.0
    -482.2  u_hop.u_multiplier.g_multiplier[1].u_multiplier.product[2] -> u_hop.u_multiplier.out_value[33]
    -481.2  u_sweep.u_corner.g_position[11].content[1] -> u_sweep.u_corner.g_position[0].content[145]

Timing-driven global placement had read -552 ps before repair.

Diagnosis
=========

The worst paths were logic depth, not wire: the seven-operand product sum of
the hop multiplier, the 148-bit halves of the accumulator ring adders mapped
as carry chains, the selection of the sweep operands in front of the first
multiplier stage, and the wide repack write path.

Fix
===

The re-pipelining of run 003 followed.
