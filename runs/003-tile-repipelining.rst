.. ============================================================================
.. 003-tile-repipelining.rst  Re-pipelining of the tile at four multipliers
.. ============================================================================

=============================
003 Re-pipelining of the tile
=============================

At four multipliers the first RTL read -208 ps after synthesis (static timing
of ``1_synth.v`` with the slow libraries and the tile's constraints). The
changes below were made without changing any pipeline latency, so the
seven-cycle recursion bound and the rate of one direction every 72/N cycles
stand. Both the tile's unit bench and the top-level bench passed after each.

1. The 16 x 16 and 28 x 16 multipliers form radix-4 Booth rows and reduce
   them to a sum and a carry word in their first stage, with one carry-select
   add in the second.
2. The backward sweep stores Y\ :sub:`15` as the ones' complement of the read
   data and adds the one through a spare multiplier bit, which removes a
   negation behind the scratch read data.
3. The ring adders' 148-bit halves are written as Kogge-Stone adders.
4. The 44-bit upper add of the sweep rounding is carry-select.
5. The hop multiplier's accumulate and subtract at four and eight multipliers
   is one row of full adders and a carry-select add.
6. The repack registers the entries of the next word a cycle ahead.

The figures before and after are given below.

====================================== ========== =========== ============
RTL                                    Stage      WNS (ps)    TNS (ps)
====================================== ========== =========== ============
First RTL                              synthesis  -208.0      -85,887
Changes 1 and 3 to 6 (iter2)           placement  -166.0      -11,528
Final RTL (iter5)                      synthesis  +86.6       0
====================================== ========== =========== ============

In the placed iter2 run the worst 100 endpoints were the Y\ :sub:`15` path
that change 2 then removed. Without it the worst register-to-register slack
was -53 ps (corner ring content). The final RTL has not been placed in this
run, and placement added 100 to 220 ps to each earlier figure, so the tile is
not yet known to meet -47 ps placed. Synthesis maps to the full 943 ps
without seeing setup, uncertainty and derates, which makes these gains
fragile.
