.. ============================================================================
.. coverage.rst  Line and branch coverage of the top-level testbench
.. ============================================================================

==================
Testbench coverage
==================

1. Result
=========

The coverage check (``signoff run signoff/dwf_top.toml --only coverage``)
builds the RTL of ``dwf_top`` with the testbench ``tb/dwf_top_tb.sv``,
makes every run of the bench and counts each module once over all its
instances. It needs 90% of the lines and 90% of the branches. Constant
functions and code that parameters switch off are not counted (21 points at
``MULTIPLIERS`` = 4).

The figures before and after the ``bank_buffers`` run and the added checks
are given below.

=================== ======================== ========================
Figure              Eleven runs              Twelve runs
=================== ======================== ========================
Lines               1,738 of 1,747 (99.49%)  1,742 of 1,747 (99.71%)
Branches            737 of 745 (98.93%)      740 of 745 (99.33%)
Check time          102 s                    68 s
=================== ======================== ========================

Both figures pass with a wide margin. The bench runs in about 24 s of CPU
time for all twelve runs, against 40 s allowed.

2. Added stimulus
=================

The stimulus added for the points that the eleven runs missed is listed
below. Each one checks a rule of the interface document, so a point is not
only reached but judged.

=========================== =============== ==========================================
Point                       Run             Stimulus and check
=========================== =============== ==========================================
``reset_sync.sv:21``        ``both_resets`` ``test_mode`` high, then each reset input
(``test_mode`` arm)                         falls and rises. ``ingress_ready`` and
                                            ``ring_out_valid`` must drop at the first
                                            rising edge of the reset and return at the
                                            first edge after it.
``scheduler.sv:227``        ``coef``        ``seq_start`` in the coefficient copy of a
(start in the copy)                         pass. The next pass must run.
``scheduler.sv:244``        ``coef``        ``seq_start`` during the last 24 words of a
(start in the finish)                       pass. The next pass must run.
=========================== =============== ==========================================

The two held starts sit in passes of their own, so that a start lost in one
state is not covered by a pulse in another. Both checks fail when the
scheduler ignores ``seq_start`` in that state, and the ``test_mode`` check
fails when the synchronisers are not bypassed. These faults were applied to
a copy of the RTL outside the repository.

The ``bank_buffers`` run adds no line, because the link banks already fill
the tail entry of ``bank_write_buffer``, and a module counts once. It is the
only run that fills the tail entry of a spinor bank (see the record of
surviving mutants).

3. Points not reached
=====================

The five points that stay uncovered are listed below. None is a gap in the
stimulus that a port can close.

=============================== ================================================
Point                           Reason
=============================== ================================================
``ingress.sv:456-457``          The default arm of the parser's state case. The
(``default``)                   state register takes only the seven named
                                states, from reset and from every transition,
                                so the eighth code never occurs.
``pairing_buffer.sv:106-107``   A run that waits behind the running one. At
and ``:114`` (waiting run)      four multipliers a colour group completes every
                                6 cycles and its run lasts 4, so no request
                                meets a running run and ``waiting`` is never
                                set. The same holds for the survivor on
                                ``waiting_run``.
``ring_node.sv:233``            A STATUS write in the ring cycle in which a
(``status_write`` arm)          waiting clear starts its crossing. A clear
                                waits only while a crossing runs, and a
                                crossing ends about six ring cycles after the
                                write that started it. Write strobes are at
                                least one frame (6 cycles) apart, so a waiting
                                clear starts before the next strobe can come.
                                Only a core reset, which holds the acknowledge
                                low, stretches a crossing, and the reset clears
                                the core status bits itself, so no port shows
                                which clear was taken.
``sweep_unit.sv:174``           A branch inside the function
(``if`` in ``next_operation``)  ``next_operation``. Verilator counts no branch
                                inside this function (every branch point of it
                                reads 0 in every run) while the function's own
                                line counts thousands of calls. Operations 0
                                and 1 are the coefficient reads of every sweep
                                step, so the branch is taken in every run.
=============================== ================================================

No exclusion is configured, since both bars pass without one.
