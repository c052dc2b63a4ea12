.. ============================================================================
.. 005-top-placement.rst  First placement of the top
.. ============================================================================

==============================
005 First placement of the top
==============================

The top was synthesised with the tile as a black box, floorplanned by
``flow/floorplan.py`` on the placed tile's abstract (die 650.3 um square,
tile 129.7 x 259.5 um, band 129.2 um, macro columns 49.5 um) and globally
placed. The RTL was that of the first commit at six multipliers, taken
before the re-pipelining, and the tile's views came from run 002.

Global placement ran for 679 s. Its overflow stayed near 0.55 for more than
1,000 iterations before it fell, because the top's 5,300 um2 of cells are
allowed only in the band and the macro columns, at 5.4% of the core's
area. Timing-driven placement reported:

::

    [INFO GPL-0106] Timing-driven: worst slack -4.4621427e-09

The first detailed placement failed (``3_5_place_dp-failed.odb``), with
cells displaced up to 55,555 sites, and a second attempt did not finish in
this run. The worst slack at global placement is dominated by unrepaired
long wires between the band and the far tiles and macro columns, so it says
little about the logic.

Next
====

Find the cause of the failed legalisation in the region setup of the
floorplan (cells must fit in the band and columns, and clock and repair
buffers join no region), then read the paths at a legal placement. No top
figure in the README rests on this run.
