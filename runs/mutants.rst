.. ============================================================================
.. mutants.rst  Mutants that survive the testbench
.. ============================================================================

=================
Surviving mutants
=================

``make mutants`` (``signoff run signoff/dwf_top.toml --only mutants``) drew
30 mutants over all modules and 20 in control logic. The testbench caught 23
of the 30 (26 needed) and 16 of the 20 (14 needed). The sign-off command did
not try its own proof on the survivors, because the design is too large.

One survivor of the first draw (a STATUS read that cleared status bits) was
caught once the ``errors`` run read STATUS with every data bit set and checked
that nothing cleared. For each remaining survivor the RTL was traced to find
an effect at the ports. None was found, so no test can catch them without a
change of the design or the draw, and neither is made. The reasons are listed
below. They rest on reading the RTL and, for the repack index, on one
experiment with the same fault moved to the other ring. None is a proof.

============================================= ================================================
Survivor                                      Reason no port shows it
============================================= ================================================
Spinor bank write buffer, ``head_from_tail``  The tail entry never fills. A bank receives an
and ``tail_valid``                            ingress beat at most every 8 cycles, and a bank
                                              read holds its port for 3 cycles in every
                                              direction.
Scheduler ``spacing`` reset value             The counter reaches 0 within 8 cycles, and no
                                              direction is issued before the 64-cycle
                                              coefficient copy ends.
Pairing buffer ``waiting_run``                With one value stream, requests arrive at least
                                              4 values apart and a run lasts 4 cycles.
Hop ``pack_index`` bit 4 (ring 0)             Ring 0's index is at most 11. The same fault on
                                              ring 1 was caught at once by ``traffic``.
Repack entry write enable for index 22        Driven by ring 0's index, which never reaches 22.
Pairing buffer ``out_slice[3]``               Nothing reads the slice tag at that point.
Ring clock-gate enable stuck at 1             Power only: without a step the ring registers
                                              load their own value.
``mult_28x16`` constant bit                   The other operand bit is a constant 0 there.
Tile ``site_start`` reset lost                The command input is already low during the
                                              tile's reset, which comes a cycle after the
                                              network's.
Tile 6 ``site_start`` never set               The scheduler ANDs every tile's ``stack_free``,
                                              and tile 7 drains after tile 6.
============================================= ================================================

The last survivor is hidden by the fixed egress order, not by logic: it would
show if tile 7 could drain before tile 6. The miss stands in
``signoff/pending``.
