.. ============================================================================
.. interface.rst  Ports, packets, registers and ordering rules of dwf_top
.. ============================================================================

===========================
Seagull-DWF block interface
===========================

This document states what is seen at the ports and registers of ``dwf_top``.
It is complete enough to verify the block from. The arithmetic behind the
results is given in the specification (Formats and arithmetic, section 2).

1. Ports
========

The block has the ports below. Directions are seen from the block. Every
input except the clocks and resets is sampled on the rising edge of its
clock, and every output is driven from a register.

================== ===== ========= ======== =============================================
Port               Dir   Width     Clock    Function
================== ===== ========= ======== =============================================
core_clk           in    1                  Core clock, 943 ps
core_rst_n         in    1         async    Core domain reset, active low
ring_clk           in    1                  Ring clock, 10 ns, asynchronous to core_clk
ring_rst_n         in    1         async    Ring domain reset, active low
ingress_data       in    128       core     Ingress beat
ingress_first      in    1         core     Beat is a packet header
ingress_valid      in    1         core     Beat offered
ingress_ready      out   1         core     Beat accepted when valid and ready are high
egress_data        out   64        core     Result word
egress_first       out   1         core     First word of a site-slice
egress_valid       out   1         core     Word offered
egress_ready       in    1         core     Word taken when valid and ready are high
seq_start          in    1         core     Start a pass (one-cycle pulse)
seq_done           out   1         core     Pass finished (one-cycle pulse)
seq_stall          in    1         core     Hold the issue of new work
ring_in_data       in    8         ring     Ring byte in
ring_in_valid      in    1         ring     Ring byte in is valid
ring_out_data      out   8         ring     Ring byte out
ring_out_valid     out   1         ring     Ring byte out is valid
scan_en            in    1         both     Scan shift enable
test_mode          in    1         static   Bypass of the reset synchronisers
scan_in            in    20        both     Scan chain inputs
scan_out           out   20        both     Scan chain outputs
================== ===== ========= ======== =============================================

In functional operation ``scan_en`` and ``test_mode`` are low. Scan is
described in the specification (Clocks, resets and modes, section 6).

2. Data formats
===============

2.1 Spinor
----------

A spinor has 24 real components, each a 15-bit two's complement mantissa
*m*, and one shared 8-bit unsigned exponent *e*. Component *k* has the value
*m*\ :sub:`k` x 2\ :sup:`e` in a unit that the host chooses once. The
component index is

    k = 6 x spin + 2 x colour + part

with spin 0 to 3, colour 0 to 2 and part 0 for the real and 1 for the
imaginary part. Spins 0 and 1 form the upper half (components 0 to 11) and
spins 2 and 3 the lower half (components 12 to 23).

On the ingress and in the spinor banks a spinor takes three 128-bit words.
The table below gives the layout of word *w* (0 to 2).

=============== ==========================================================
Bits            Content
=============== ==========================================================
15j+14 : 15j    mantissa of component 8w + j, for j = 0 to 7
127 : 120       exponent in word 0, ignored in words 1 and 2
=============== ==========================================================

On the egress a spinor takes six 64-bit words. The table below gives the
layout of word *v* (0 to 5).

=============== ==========================================================
Bits            Content
=============== ==========================================================
15j+14 : 15j    mantissa of component 4v + j, for j = 0 to 3
63 : 60         exponent bits 3:0 in word 0, bits 7:4 in word 1, zero in
                words 2 to 5
=============== ==========================================================

2.2 Link matrix
---------------

A link matrix is a 3 x 3 complex matrix of 16-bit two's complement values in
Q1.15 (value = integer x 2\ :sup:`-15`). Its 18 values are ordered row, then
column, then real before imaginary: value index (3 x row + column) x 2 + part.
A link set holds the eight matrices that one site needs, one for each
direction, as 144 values. Values 18d to 18d + 17 are the matrix of
direction *d*. The set takes 36 words of 64 bits, and word *r* holds
values 4r to 4r + 3 with value 4r + j in bits 16j+15 : 16j.

The matrix of a backward direction is applied as given, so the host supplies
it already conjugated and transposed.

2.3 Coefficients
----------------

The coefficient table holds 64 entries of 28 bits, two's complement in Q2.26
(value = integer x 2\ :sup:`-26`). Entry 4s + j is coefficient *j* of slice
*s*: *j* = 0 is l\ :sub:`s`, 1 is p\ :sub:`s`, 2 is q\ :sub:`s` and 3 is
r\ :sub:`s`. Their use is given in the specification (section 2.5).

3. Ingress
==========

3.1 Transfers and packets
-------------------------

A beat is transferred in each cycle in which ``ingress_valid`` and
``ingress_ready`` are both high. The host may raise or drop ``ingress_valid``
in any cycle, and data need not be held while ready is low, since only
transferred beats count. Beats enter a two-entry buffer behind the registered
``ingress_ready``. A beat that must wait stays in the buffer, which still
takes the next beat, and ``ingress_ready`` is then low until the waiting beat
moves on.

Beats form packets. Each packet starts with a header beat, which has
``ingress_first`` high, and continues with a fixed number of payload beats,
which have ``ingress_first`` low.

The packet kinds are listed below.

==== ================= ============== =========================================
Kind Name              Payload beats  Purpose
==== ================= ============== =========================================
1    start of pass     0              Marks the first packet of a pass
2    stack             384            Writes a spinor stack slot in all banks
3    link              144            Writes a link slot in all link banks
4    group descriptor  3              Queues one group
5    end of pass       0              Ends the pass after the groups before it
==== ================= ============== =========================================

The header beat has the fields below. Bits not listed are ignored.

=========== ========================= ==========================================
Bits        Field                     Used by
=========== ========================= ==========================================
3 : 0       kind                      all
7 : 4       slot                      stack (0 to 4), link (0 to 6)
15 : 8      use count                 stack, link
16+3t+2 :   link slot of tile *t*     group descriptor (t = 0 to 7)
16+3t
=========== ========================= ==========================================

A beat with ``ingress_first`` high always starts a new packet, even where the
previous packet is not complete. The beats of a packet cut short in this way
stay written, and its slot does not become full. A beat with
``ingress_first`` low where a header is expected is dropped.

A header with a kind of 0 or 6 to 15, or a stack or link header with a slot
out of range, is dropped with its payload, and sets ``packet_error`` in the
status register. A descriptor that names a link slot of 7 or a bank slot of 5
to 7 is dropped and sets ``packet_error``. Only these drops set
``packet_error``. A payload beat where a header is expected, a packet cut
short and the beats discarded after a core reset (section 3.7) do not.

3.2 Stack packet
----------------

A stack packet fills slot *s* of all eight spinor banks, 48 words in each
bank (16 slices of three words). Payload beat *i* is row *i* div 8 of
bank *i* mod 8, and is written to address 48s + *i* div 8 of that bank. Row
3 x slice + w is word *w* of the spinor of that slice.

3.3 Link packet
---------------

A link packet fills slot *l* of all eight link banks, 36 words in each bank.
Payload beat *i* carries row *r* = *i* div 4 for banks 2j and 2j + 1, with
*j* = *i* mod 4: bits 63:0 are written to address 36l + r of link bank 2j,
and bits 127:64 to the same address of link bank 2j + 1. Link bank *t*
belongs to tile *t*.

3.4 Group descriptor
--------------------

A group runs eight sites in lockstep, one in each tile. The descriptor's
three payload beats form a 384-bit field, beat 0 in bits 127:0. Bits
48d+47 : 48d describe direction *d*, as below.

=============== ===============================================================
Bits of entry   Content
=============== ===============================================================
3t+2 : 3t       bank whose word tile *t* receives, for t = 0 to 7
24+3b+2 : 24+3b slot that bank *b* reads, for b = 0 to 7
=============== ===============================================================

In direction *d* of slice *s*, bank *b* reads words 48 x slot + 3s to
48 x slot + 3s + 2, and tile *t* receives the words of the bank that its
field names. The host normally names a permutation of the banks. Where two
tiles name the same bank they both receive its words. The link slot of each
tile comes from the header.

Directions are numbered as in the specification (section 2.3): *d* = 0 to 7
is +x, -x, +y, -y, +z, -z, +t, -t.

3.5 Slots
---------

The five spinor slots and the seven link slots are each either empty or
full. All are empty after a core reset, and their state is kept from one
pass to the next.

1. A stack or link header waits until its slot is empty.
2. The slot becomes full once its last payload beat has been written into
   every bank. It takes the use count from its header, and a count of zero
   is taken as one.
3. A group starts only when every slot that it names is full. A spinor slot
   is named when any bank reads it in any direction, and a link slot when any
   tile names it.
4. Once a group has issued its last bank read, each spinor slot that it
   named loses one use, however often the group named it. Its link slots
   each lose one use 16 cycles after its last direction is issued, which
   covers the tiles' last link reads. A slot whose count reaches zero is
   empty.

3.6 Queue and host rules
------------------------

The scheduler holds up to two queued entries (group descriptors and end of
pass markers). Entries leave the queue in order, only during a pass after
its coefficient copy (section 5) and while no group is being issued. A group
leaves when it is taken for issue, once its slots are full (section 3.5,
rule 3) and every tile's next stack is drained. An end of pass marker leaves
without further condition, and the pass then ends as described in section 5.
A further descriptor or end of pass header waits until the head entry leaves
the queue.

The host must therefore send every stack and link set that a group reads
before the descriptor two places after that group. A stack or link packet
that waits for a slot released by a group must follow the descriptor of that
group and every stack and link set that this group and the groups before it
read. A stream that breaks these rules stops the ingress.

3.7 After a core reset
----------------------

After a core reset the ingress accepts every beat and discards it until a
start of pass header arrives. Leftover packets of an aborted pass are
discarded in this way. In normal operation a start of pass header has no
effect, and a pass stream must begin with one.

4. Egress
=========

A word is transferred in each cycle in which ``egress_valid`` and
``egress_ready`` are both high. While ``egress_valid`` is high and
``egress_ready`` low, the word and ``egress_first`` are held. The outputs
come straight from registers, and ``egress_ready`` reaches only registers,
so no path runs through the block from ``egress_ready`` to an output.

Results leave in a fixed order: group by group in descriptor order, within a
group slice by slice from 15 down to 0, within a slice tile by tile from 0 to
7, and within a site-slice the six words 0 to 5 of the swept spinor. Each
group gives 768 words. ``egress_first`` is high on word 0 of each
site-slice.

A stalled egress holds only the drains. The hop of a tile stops at the next
group whose stack is not yet drained, and the block never deadlocks on a
held egress.

5. Sequencer
============

A pass is started by a one-cycle pulse on ``seq_start``. The block starts
the pass once all of the conditions below hold. Until then the start is held
pending, and further pulses are not counted.

1. No pass is running.
2. The ring domain is out of reset.
3. No coefficient write or status clear is crossing from the ring node to
   the core.

At the start of a pass the coefficient table is copied into each tile,
which takes about 70 cycles. Groups are then taken from the queue in order.
When an end of pass marker reaches the head of the queue, the pass ends once
the last result word of every group before it has been transferred on the
egress, and ``seq_done`` is high for one cycle, five cycles after the transfer
of that word. Where the end of pass header is transferred less than four
cycles before that word, or after it, ``seq_done`` is high instead within
nine cycles of the header's transfer. Descriptors that arrive behind the
marker wait for the next pass.

While ``seq_stall`` is high, no new direction is issued. Issue stops within
three cycles of the rise of ``seq_stall`` and resumes within three cycles of
its fall. Data already issued completes, and the egress keeps draining.

6. Control ring
===============

6.1 Frames
----------

The ring node is one node of a daisy chain of byte-wide links on
``ring_clk``. A frame is six bytes on six consecutive cycles with
``ring_in_valid`` high. The node forwards every byte one cycle later on
``ring_out_data`` with ``ring_out_valid``, changed as described below.

====== =========================================================================
Byte   Content
====== =========================================================================
0      bits 3:0 hop count, bit 4 write, bit 5 done, bits 7:6 zero
1      register address
2 to 5 data, least significant byte first
====== =========================================================================

A frame whose done bit is set is forwarded unchanged. Otherwise, a hop count
above zero is decremented, and a count of zero addresses this node: the node
sets the done bit, performs the access, and for a read replaces the four data
bytes with the register value. A write takes effect when its sixth byte has
been received. A frame cut short by a cycle with ``ring_in_valid`` low is
not acted on. Its bytes are forwarded with the changes above, since byte 0
leaves the node before the cut is seen.

6.2 Registers
-------------

The registers are listed below. Reads of unlisted addresses return zero and
writes to them are ignored.

======= =========== ====== =========== ============================================
Address Name        Access Reset       Content
======= =========== ====== =========== ============================================
0x00    IDENT       R      0x44574604  bits 31:8 0x445746, bits 7:0 MULTIPLIERS
                                       (4 as built)
0x01    SCRATCH     RW     0           free for the host
0x02    COEF_INDEX  RW     0           bits 5:0 table entry of the next write
0x03    COEF_DATA   W      (reads 0)   bits 27:0 coefficient, written to entry
                                       COEF_INDEX. COEF_INDEX increments on
                                       every write, also one dropped for
                                       overrun, and wraps from 63 to 0.
0x04    STATUS      R, W1C 0           see below
======= =========== ====== =========== ============================================

The status bits are listed below. Writing a one to bits 0 to 2 clears them.
Bits 0, 1 and 3 belong to the core domain and read as the core held them two
ring cycles before the address byte. A one written to bit 0 or 1 is carried
to the core behind any coefficient write that is waiting or crossing, and
clears the bit there within two ring cycles of the sixth byte or of the end
of that write's crossing.

===== ============== ========== =================================================
Bit   Name           Domain     Meaning
===== ============== ========== =================================================
0     coef_dropped   core       a coefficient write reached the core during a
                                pass and was discarded
1     packet_error   core       the ingress dropped a packet (section 3.1)
2     coef_overrun   ring       a coefficient write arrived while another was
                                waiting behind a busy crossing, and was dropped
3     pass_active    core       a pass is running (live)
4     coef_busy      ring       a coefficient write is waiting or crossing, from
                                its sixth byte until its handshake is idle again
                                (live)
===== ============== ========== =================================================

6.3 Coefficient writes
----------------------

A write to COEF_DATA is carried to the core by a four-phase handshake with
held data, and the core writes the table entry. The node holds one write
while the previous one crosses. A crossing takes at most six ring cycles
while the core is out of reset, so writes spaced by one frame never overrun.
A write that reaches the core while a pass runs is discarded and sets
``coef_dropped``. A write that reaches the core while a start is pending is
written first, and the pass starts after it. A write whose frame ends at
least 40 ns before ``seq_start`` is in the table before that pass starts,
unless it waited behind a crossing that a core reset held up. A write whose
frame ends less than 40 ns before ``seq_start``, or that waited in this way,
is either written before the pass starts or discarded with ``coef_dropped``,
alike in every tile.

7. Resets
=========

Each reset input passes two synchroniser stages, and the core's reset
reaches each tile through two more distribution stages. Rising edges of the
domain's clock are counted from the first one that samples the reset input
at its new level, which is edge 1. The registers of the domain outside the
tiles enter reset at edge 3 after the fall and take inputs sampled from edge
3 after the rise. The tiles follow two edges later, at edge 5. The minimum
lengths below clear every synchroniser, pipeline and handshake of the
domain.

============ ================= ====================================================
Reset        Minimum low time  Effect
============ ================= ====================================================
core_rst_n   8 core cycles     Clears the ingress, slots, queue, scheduler,
                               network, tiles and egress. A running pass ends
                               without ``seq_done``, and a start held pending
                               is cleared. Core status bits clear. The ingress
                               then discards until a start of pass header. The
                               coefficient table and the ring registers keep
                               their contents.
ring_rst_n   4 ring cycles     Returns SCRATCH, COEF_INDEX and coef_overrun to
                               zero and drops a waiting coefficient write. A
                               write already crossing completes with its own
                               data or does not happen. The core starts no new
                               pass until the ring domain is out of reset, and a
                               running pass continues.
============ ================= ====================================================

No port accepts a transfer while the logic behind it is in reset:
``ingress_ready``, ``egress_valid`` and ``seq_done`` are low in a core reset,
and ``ring_out_valid`` is low and ``ring_in_valid`` is ignored in a ring
reset. A coefficient write that was crossing when the core was reset still
reaches the table, and can be written a second time with the same value
after the reset.

8. Requests that meet
=====================

The table below gives the outcome wherever two requests can meet on one
address or resource.

=================================== ============================================
Requests                            Outcome
=================================== ============================================
Ingress write and bank read on a    The read goes first. Each bank has a two-beat
spinor bank                         write buffer. A beat whose bank buffer is
                                    full waits in the ingress buffer, and
                                    ``ingress_ready`` goes low (section 3.1). A
                                    write never meets a read of the same
                                    address, because a slot is written only
                                    while it is empty.
Link write and tile link read on a  The tile's read goes first. The write waits
link bank                           in a two-beat buffer, as above. Addresses
                                    never meet, for the same reason.
Hop write against sweep and drain   The hop writes one stack of the scratch while
on a tile's scratch                 the sweep and drain use the other, so the
                                    order is free. In one cycle the hop write
                                    goes first, then the sweep, then the drain.
Coefficient copy against the sweep  The copy runs only at the start of a pass,
                                    when no sweep or drain runs.
Coefficient write against a pass    Discarded and reported (section 6.3). The
                                    table never changes during a pass.
Coefficient write against           Written before the pass starts or discarded,
seq_start                           alike in every tile (section 6.3).
Two tiles naming one bank in a      Both receive the same words.
direction
seq_start during a pass             Held pending until the pass ends.
=================================== ============================================
