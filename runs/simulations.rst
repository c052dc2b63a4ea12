.. ============================================================================
.. simulations.rst  Scan shift and four-state simulation records
.. ============================================================================

=====================================
Scan shift and four-state simulations
=====================================

``dwf_top`` holds eight hardened ``dwf_tile`` instances and has 20 scan
chains. Chains 0 to 15 run through the tiles, two through each, and chains
16 to 18 (``core_clk``) and 19 (``ring_clk``) are the top's own. Two
simulations check the design beyond the testbench. The scan shift
simulation checks every chain of the netlists, and the four-state
simulation checks that the outputs of the RTL are known after the minimum
resets.

1. Scan shift simulation
========================

1.1 Method
----------

``tests/scan/run_scan_sim.py`` reads the tile netlist and, in the top mode,
the top netlist. It traces each chain from ``scan_out`` back to ``scan_in``
through buffers, inverters, SDFH flip-flops and the tile's own chains. Every
SDFH inverts, because the cell has only QN, so the polarity of a chain
follows from the number of flip-flops and inverters on it. The count and the
end flip-flops are compared with ``scan_chains.rpt`` of the stitch step. A
chain that can't be traced, or that disagrees with the report, fails.

The standard-cell models are written by Yosys ``read_liberty`` from the
kit's TT Liberty files of the LVT, RVT and SLVT cells, because the netlists
use all three. The clock gate model (latch open while the clock is low) is
written by the script, since ``read_liberty`` skips the statetable of the
ICG cells. The kit's own Verilog models were not used. They cover RVT only,
and under Verilator a chain of four SDFH built from them shifted a bit
through all four in one clock edge. The SRAMs use the models in ``sim/``.

The testbench holds ``scan_en`` and ``test_mode`` high, runs ``core_clk``
and ``ring_clk`` at 100 MHz and applies a new pseudo-random bit to every
chain in every cycle. The output of a chain of length *L* in cycle *t* must
equal its input of cycle *t* - *L*, inverted for an inverting chain. The run
lasts for the longest chain plus 256 cycles.

1.2 Choice of simulator
-----------------------

The times below were measured on the tile netlist of the placed snapshot
(145,033 instances, 20,531 flip-flops) and on the top snapshot (54,726
instances, the eight tiles among them). Flat, the top holds about 1.2 million
instances.

============================================ ================= ===========
Case                                         Build             Run
============================================ ================= ===========
Tile, 2,000 cycles, Icarus                   58 s              121 s
Tile, 2,000 cycles, Verilator                483 s             0.14 s
Top, flat, Verilator                         stopped at 35 min
Top, tile as hierarchical block, Verilator   429 s             11 s
============================================ ================= ===========

Verilator is the default, with the tile built as a hierarchical block in the
top mode. Icarus is kept (``--simulator icarus``) because it shows an
unknown value on a chain output as a mismatch, which the two-state Verilator
can't.

1.3 Results
-----------

The placed snapshots were written to Verilog with ``write_verilog`` in
OpenROAD and checked against the stitch reports of the same build. The tile
of a later build was also checked after clock tree synthesis
(``4_cts.odb``), so that the zero-delay clock tree buffers are exercised.
The results are below.

============================= ========== ============================== =======
Run                           Simulator  Chains                         Result
============================= ========== ============================== =======
Tile alone, placed            Verilator  0 (10,265), 1 (10,266)         pass
Tile alone, placed            Icarus     0 (10,265), 1 (10,266)         pass
Top and eight tiles, placed   Verilator  0 to 15 (10,265 or 10,266),    pass
                                         16 and 17 (2,796), 18 (2,797),
                                         19 (201)
Tile alone, with clock tree   Verilator  0 (10,277), 1 (10,278)         pass
Tile alone, finished (023)    Verilator  0 (10,277), 1 (10,278)         pass
Top and eight tiles, finished Verilator  0 to 15 (10,277 or 10,278),    pass
(run 024)                                16 and 17 (2,867), 18 (2,868),
                                         19 (201)
============================= ========== ============================== =======

Chain 0 of the tile inverts and chain 1 does not, so the even top chains
invert and the odd ones don't. Chains 18 and 19 invert. The top snapshot was
placed from RTL that left the tiles' ``scan_out`` open, but the stitch step
connects every tile chain to its top port, so all 20 chains could be shifted
on it.

On the finished top of run 024 chain 18 holds an even number of
flip-flops (2,868) and does not invert; each chain's polarity is traced
from the netlist, not assumed.
That run (``make scan-sim``, two threads) took 596 s, 579 s of it to build.

The Verilator runs took 456 s for the placed tile with two build jobs, 400 s
for the tile with its clock tree and 444 s for the top with three (429 s of
build, 11 s of simulation). The Icarus run of
the tile took 1,659 s, 1,626 s of it in simulation.

2. Four-state simulation of the RTL
===================================

2.1 Method
----------

``tests/xprop/run_xprop.sh`` simulates ``dwf_top`` with Icarus and the SRAM
and clock gate models of ``sim/``. Both resets are asserted at time zero for
their minimum lengths (8 cycles of ``core_clk`` at 943 ps, 4 cycles of
``ring_clk`` at 10 ns) and released. The inputs are then idle for 400 core
cycles, with ``egress_ready`` high. A start of pass header, a link packet of
144 beats and an end of pass header follow, then a read of IDENT on the ring
and a ``seq_start`` pulse, and the run ends 600 core cycles later.

The outputs checked in every cycle after the release are listed below.

================================= ====================================================
Output                            Check and reason
================================= ====================================================
``ingress_ready``                 Never X or Z. The host acts on it in every cycle.
``egress_valid``                  Never X or Z, for the same reason.
``seq_done``                      Never X or Z, for the same reason.
``ring_out_valid``                Never X or Z, sampled on ``ring_clk``. The next
                                  node acts on it.
``scan_out``                      Never X or Z. The RTL ties it to zero, so the
                                  check covers only the ties.
``egress_first``, ``egress_data`` Known whenever ``egress_valid`` is high. Both sit
                                  in one register without reset and carry meaning
                                  only with a valid word.
``ring_out_data``                 Known whenever ``ring_out_valid`` is high.
================================= ====================================================

The run also fails unless ``ingress_ready`` rises, ``seq_done`` pulses
exactly once for the empty pass and six ring bytes are forwarded.

Icarus 13 rejects two constructs of the RTL. These are assignment patterns
with member names (``hop_multiplier.sv`` lines 96 and 113, ``repack.sv``
lines 145 and 241) and a variable index into a packed array of more than one
dimension or into a packed struct member, followed by a further select
(``accumulator_ring.sv``, ``repack.sv``, ``sweep_unit.sv``,
``hop_multiplier.sv``, ``hop_input.sv`` and ``pairing_buffer.sv``, 1,072
errors once the first construct is rewritten). The design is therefore
elaborated by Yosys ``read_slang`` and written back with ``write_verilog``,
and Icarus simulates that translation. In it every ``if`` and ``case``
becomes a multiplexer, which gives X where the data inputs differ and the
select is X, while the RTL would take one branch. The translation therefore
tends to show more X than the RTL, and an X found in it must be confirmed in
the RTL. Logic that ``read_slang`` folds away can also hide an X of the RTL,
and the RTL assertions are dropped.

2.2 Results
-----------

The run passed in 185 s, most of it spent by ``iverilog`` on the 18.7 MB
translation. Every control output was known in all 1,216 core and 115 ring
cycles after the release, ``seq_done`` pulsed once and the ring forwarded
six bytes. ``egress_first`` was X in all 1,216 cycles, because no word left
the egress. This was confirmed in ``egress_port.sv``, where the register
has no reset and loads only with a word.

3. Failure demonstrations
=========================

3.1 Scan shift
--------------

A copy of the tile snapshot netlist was changed in two places. The SE pin of
``u_sweep.u_corner.g_position[2].content[98]$_DFFE_PP_``, flip-flop 5,001
of chain 0, was tied to ``1'b0``, and the SI pin of
``u_sweep.u_corner.g_position[1].content[209]$_DFF_P_``, flip-flop 5,001 of
chain 1, was left open. The command and its failing lines were:

::

    tests/scan/run_scan_sim.py --mode tile \
      --tile-netlist /var/cache/seagull-dev/sims/bad/dwf_tile_bad.v \
      --tile-report /var/cache/seagull-dev/sims/snapnet/tile_scan_chains.rpt \
      --threads 1 --work /var/cache/seagull-dev/sims/scan_bad

    ERROR: chain 0 cycle 10265: scan_out 0, expected 1
    ERROR: chain 0 cycle 10267: scan_out 1, expected 0
    ERROR: chain 0 cycle 10268: scan_out 0, expected 1
    ERROR: chain 0 cycle 10270: scan_out 0, expected 1
    ERROR: chain 0 cycle 10271: scan_out 0, expected 1
    chain  0  length  10265      inverting     256 bits checked  143 mismatches
    SCAN SHIFT FAIL: 1 chains
    FAIL: chain 1 of dwf_tile: u_sweep.u_corner.g_position[1].content[209]$_DFF_P_ has no scan input net
    FAIL: chain 0: no passing result from the simulation
    FAIL: chain 1: no passing result from the simulation
    FAIL: the simulation did not report SCAN SHIFT PASS
    scan shift tile: FAIL in 704 s

Chain 0 traces correctly, so only the simulation finds the tied SE. Chain 1
can't be traced, so its length is unknown. It is not compared in the
simulation, and the run fails on it.

3.2 Four-state
--------------

A copy of the RTL was made with the reset of ``egress_valid`` removed from
``egress_port.sv``. The command and its failing lines were:

::

    DWF_TOP_FILES="$(cat /var/cache/seagull-dev/sims/bad/files.txt)" \
      XPROP_WORK=/var/cache/seagull-dev/sims/xprop/bad tests/xprop/run_xprop.sh

    ERROR: 40.592 ns: egress_valid is x
    ERROR: 41.536 ns: egress_valid is x
    ...
    1216 core and 115 ring cycles checked, ingress_ready high in 1216, 0 seq_done, 6 ring bytes
    ERROR: 0 seq_done pulses after the empty pass, expected 1
    XPROP FAIL: 1748 errors
    xprop: FAIL in 177 s (vvp exit 0), see /var/cache/seagull-dev/sims/xprop/bad/run.log
