.. ============================================================================
.. 001-first-synthesis.rst  First synthesis of the tile and the size parameter
.. ============================================================================

===============================
001 First synthesis of the tile
===============================

The tile was synthesised by the flow at the slow corner (``make tile-synth``,
Yosys with ``-noabc``, LVT, RVT and SLVT), first at six multipliers and then
at four. Yosys's statistics (``synth_stat.txt``) gave the figures below.

=================== ============ ============ ==========================
Figure              N = 6        N = 4        Limit
=================== ============ ============ ==========================
Cells               139,610      135,289      72,000 (1.5 x 48,000)
Buffers among them  11,758       11,529
Flip-flops          20,416       20,183
Cell area           17,634 um2   17,122 um2
=================== ============ ============ ==========================

A generic Yosys count of the same RTL gave 90,898, 95,353 and 118,014 cells
at N = 4, 6 and 8, so the parameter moves the size by a few percent only.

Cause
=====

The tile is dominated by storage that the exact arithmetic needs. The 24 hop
accumulators hold 7,104 bits and the 12 corner accumulators 3,636 bits. The
pipelines, the double-buffered link matrix and spinor, the sweep's recursion
store and the repack banks hold most of the other 9,400 flip-flops. The plan's
estimate of 24,000 cells left the accumulators out, and the locked ceiling of
48,000 cells was set from it.

Decision
========

``MULTIPLIERS`` is set to 4 in ``rtl/dwf_pkg.sv``, the value that comes
nearest the planned tile size. The block then finishes one site-slice every
18 cycles, and the product with the multiplier count stays at 72. The size
miss stands in ``signoff/pending`` under ``dwf_tile:size``. Reducing it needs
a change of architecture, which is not made here.
