.. ============================================================================
.. design_review.rst  Faults found in the plan and their coverage
.. ============================================================================

=========================
Seagull-DWF design review
=========================

The plan of the block was reviewed against the requirements before design
work, and a second time by reading the plan and the requirements. Each fault
below was shown with a failing case. The table gives the case, its severity,
the fix now in the specification, and the test or run that covers it.
Testbench runs are named by their plusargs (``test=...``), and model tests by
their function in ``tests/model/test_model.py``.

1. Findings
===========

The findings are listed below in the order they were found.

=== =================================== ======== ========================================= ==========================================
No. Failing case                        Severity Fix                                       Covered by
=== =================================== ======== ========================================= ==========================================
1   A 64-bit accumulator aligned to the serious  Each component accumulates in a 296-bit   ``test=exponents`` (spreads 0, 26, 27,
    largest neighbour exponent drops             register spanning the whole exponent      100 and 255, ties, cancelling directions)
    terms 27 or more steps below it, and         range, as two rotating rings of 12.       against the model; model test of the
    with them the bit that decides a                                                       accumulation against an exact sum
    rounding tie.
2   An exponent pre-read runs before the serious The pre-read is gone (finding 1), and a   ``test=reuse`` (ingress pauses inside the
    slot write that it depends on and            group starts only when every slot it      stack rows of the next group)
    reads a stale exponent.                      names is full.
3   A descriptor that names a slot still serious Every slot is empty or full. A stack      ``test=reuse`` (descriptors ahead of
    holding an older stack deadlocks the         header carries a use count. A write waits their data, stacks reused, egress held off)
    ingress, or a later reader waits             for an empty slot and a group for full    under a watchdog
    forever.                                     slots, and a slot empties when its count
                                                 is spent.
4   A core reset in mid-packet loses    serious  ``ingress_first`` marks headers, and     ``test=core_reset`` (reset in mid-packet,
    the framing, so a payload beat is            after a core reset the ingress discards   access in the first cycle after it)
    taken as a header.                           until a start of pass header.
5   At N = 8 a 48-beat stack written to serious  Stacks and link sets are written as rows  ``test=workload`` throughput figure at the
    one bank competes with that bank's           across the eight banks, with a two-beat   built parameter value
    reads and misses the scaled rate.            write buffer in each bank.
6   Five and seven multipliers give 75  moderate The parameter takes 4, 6 or 8 and any     ``test=workload`` figures; elaboration
    and 77 multiplier-cycles a                   other value stops elaboration.            check at 5 (``make check-parameter``)
    direction, not 72.
7   The planned tile outline runs at    moderate The outline is derived from the           Floorplan check in CI (utilisation,
    about 71%, not 58%.                          scan-inserted netlist at 58%.             outline ratio)
8   Two columns of 256 x 64 macros bury moderate The pairs face each other across a 12 um  Floorplan check (macro orientation, pin
    the outer pair's pins with no room           channel that holds hold buffers and the   sides) and global routing of the top
    for hold buffers.                            link-port multiplexers.
9   215 ps of clock latency inside a    moderate 330 ps from the pin to a tile's clock     Per-tile latency and skew report and flat
    tile is below what this kit gives            pin and 265 ps inside the tile.           timing across both levels
    for a tree of its size.
10  A sweep exponent chosen from        serious  Inside the sweep every component carries  Model test of the -0.6 recursion against
    exponents alone must allow a carry           its own exponent and is rounded from its  exact arithmetic; ``test=precision``
    at every step (slice 15 keeps about          own magnitude. Repacking to a shared
    1 bit) or clips at slice 1, for a            exponent acts on the stored copies,
    coefficient of -0.6 and inputs at            outside the recursion.
    0.9 of full scale.
11  After a core reset, leftover        serious  A start of pass header. After a core      ``test=core_reset`` (the rest of the
    packets of the aborted pass fill a           reset the ingress discards every packet   aborted stream is offered after the reset)
    slot that a new packet then waits            until one arrives.
    on, or mix old and new data.
12  The corner correction sums products serious  Twelve exact 303-bit corner accumulators, Model test of the products 2^20, 3 and
    of 15 slices with their own                  rounded once at slice 15.                 -2^20; ``test=exponents``
    exponents; rounding each step turns
    2^20 + 3 - 2^20 into 0.
13  A ring reset alone clears the       serious  The crossing data register is never       ``test=ring_reset`` (a ring reset in each
    coefficient data and request while           reset and is loaded only while request    ring cycle of a coefficient transfer)
    the core still samples them, and a           and returned acknowledge are both low.
    mixed or zero value is written.
14  A coefficient write still crossing  moderate A start waits until no write is           ``test=coef`` (a write just before
    when ``seq_start`` arrives reaches           crossing. A write that reaches the core   ``seq_start``, writes during a pass)
    the table during the pass, unseen.           during a pass is discarded and sets the
                                                 sticky ``coef_dropped``.
=== =================================== ======== ========================================= ==========================================
