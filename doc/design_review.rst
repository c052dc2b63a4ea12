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

.. list-table::
   :header-rows: 1
   :widths: 4 28 9 30 29

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A 64-bit accumulator aligned to the largest neighbour exponent drops terms 27 or more steps below it, and with them the bit that decides a rounding tie.
     - serious
     - Each component accumulates in a 296-bit register spanning the whole exponent range, as two rotating rings of 12.
     - ``test=exponents`` (spreads 0, 26, 27, 100 and 255, ties, cancelling directions) against the model; model test of the accumulation against an exact sum
   * - 2
     - An exponent pre-read runs before the slot write that it depends on and reads a stale exponent.
     - serious
     - The pre-read is gone (finding 1), and a group starts only when every slot it names is full.
     - ``test=reuse`` (ingress pauses inside the stack rows of the next group)
   * - 3
     - A descriptor that names a slot still holding an older stack deadlocks the ingress, or a later reader waits forever.
     - serious
     - Every slot is empty or full. A stack header carries a use count. A write waits for an empty slot and a group for full slots, and a slot empties when its count is spent.
     - ``test=reuse`` (descriptors ahead of their data, stacks reused, egress held off) under a watchdog
   * - 4
     - A core reset in mid-packet loses the framing, so a payload beat is taken as a header.
     - serious
     - ``ingress_first`` marks headers, and after a core reset the ingress discards until a start of pass header.
     - ``test=core_reset`` (reset in mid-packet, access in the first cycle after it)
   * - 5
     - At N = 8 a 48-beat stack written to one bank competes with that bank's reads and misses the scaled rate.
     - serious
     - Stacks and link sets are written as rows across the eight banks, with a two-beat write buffer in each bank.
     - ``test=workload`` throughput figure at the built parameter value
   * - 6
     - Five and seven multipliers give 75 and 77 multiplier-cycles a direction, not 72.
     - moderate
     - The parameter takes 4, 6 or 8 and any other value stops elaboration.
     - ``test=workload`` figures; elaboration check at 5 (``make check-parameter``)
   * - 7
     - The planned tile outline runs at about 71%, not 58%.
     - moderate
     - The outline is derived from the scan-inserted netlist at 58%.
     - Floorplan check in CI (utilisation, outline ratio)
   * - 8
     - Two columns of 256 x 64 macros bury the outer pair's pins with no room for hold buffers.
     - moderate
     - The pairs face each other across a 12 um channel that holds hold buffers and the link-port multiplexers.
     - Floorplan check (macro orientation, pin sides) and global routing of the top; the top has not reached global routing yet (run 010)
   * - 9
     - 215 ps of clock latency inside a tile is below what this kit gives for a tree of its size.
     - moderate
     - 330 ps from the pin to a tile's clock pin and 265 ps inside the tile.
     - Per-tile latency and skew report and flat timing across both levels, not yet run on a routed top. The tile's tree gives 244 to 320 ps of insertion at SS in its final view (run 012; 320 to 380 ps in run 010), which misses 265 ps at its top end. The top's designed trunk, tried at the clock-tree stage on the tile's clock-tree views, delivers the clock to the tile pins in about 530 ps and to the tiles' flip-flops at 820 to 840 ps (run 011): the 330 ps from the pin does not fit a 653 um die with the pin at its corner
   * - 10
     - A sweep exponent chosen from exponents alone must allow a carry at every step (slice 15 keeps about 1 bit) or clips at slice 1, for a coefficient of -0.6 and inputs at 0.9 of full scale.
     - serious
     - Inside the sweep every component carries its own exponent and is rounded from its own magnitude. Repacking to a shared exponent acts on the stored copies, outside the recursion.
     - Model test of the -0.6 recursion against exact arithmetic; ``test=precision``
   * - 11
     - After a core reset, leftover packets of the aborted pass fill a slot that a new packet then waits on, or mix old and new data.
     - serious
     - A start of pass header. After a core reset the ingress discards every packet until one arrives.
     - ``test=core_reset`` (the rest of the aborted stream is offered after the reset)
   * - 12
     - The corner correction sums products of 15 slices with their own exponents; rounding each step turns 2^20 + 3 - 2^20 into 0.
     - serious
     - Twelve exact 303-bit corner accumulators, rounded once at slice 15.
     - Model test of the products 2^20, 3 and -2^20; ``test=exponents``
   * - 13
     - A ring reset alone clears the coefficient data and request while the core still samples them, and a mixed or zero value is written.
     - serious
     - The crossing data register is never reset and is loaded only while request and returned acknowledge are both low.
     - ``test=ring_reset`` (a ring reset in each ring cycle of a coefficient transfer)
   * - 14
     - A coefficient write still crossing when ``seq_start`` arrives reaches the table during the pass, unseen.
     - moderate
     - A start waits until no write is crossing. A write that reaches the core during a pass is discarded and sets the sticky ``coef_dropped``.
     - ``test=coef`` (a write just before ``seq_start``, writes during a pass)
   * - 15
     - The link and scratch SRAMs of the second and third tile of each row stand at the row's end, so their buses cross the outer tile, where no repeater can be placed. With the tile at 130 um wide instead of the 67 um first estimated, the crossing is one unbuffered wire of about 170 um.
     - serious
     - The top's global route keeps no reserve on M6 and M7, the only layers across a tile, which removed the detours in a scratch route (-74.3 ps before repair, run 012). Repeater sites on the crossings, if repair cannot close the rest.
     - Global route of the top on the tile's final views (run 012): -284.4 ps on ``link_rdata`` of tile 1 and -222.6 ps on the scratch write data of tile 2 with the platform's reserve, where placement had passed; the flow's global route with the new setting has not run yet
