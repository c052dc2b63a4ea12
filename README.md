# Seagull-DWF

Seagull-DWF is the Möbius domain-wall fermion fifth-dimension operator block
of a lattice QCD accelerator. For each site of a streamed four-dimensional
sub-lattice it applies the Wilson hopping term to all 16 fifth-dimension
slices, with exact accumulation over the eight directions, and then inverts
the cyclic bidiagonal fifth-dimension operator by a forward and a backward LU
sweep. It is built in ASAP7 at 1.06 GHz (943 ps) as eight copies of one
hardened tile (`dwf_tile`) and a top (`dwf_top`) with 25 SRAM macros, the
8 x 8 network of 128-bit words, the ingress and egress feeders, the
scheduler and a control ring node on its own 100 MHz clock.

![Placed top](doc/images/dwf_top_place.png)

![Placed tile](doc/images/dwf_tile_place.png)

![Finished tile, run 011](doc/images/dwf_tile_final.png)

**Status: not signed off.** The RTL, the reference model and the
testbench are complete at full size and pass, with coverage in CI. The
finished tile has had its first full `signoff run` (run 012): SIGNOFF OPEN,
with 24 checks passed (setup +0.9 ps and hold +6.6 ps in every mode and
corner, equivalence, DRC, LVS, drop, gate-level simulation, 29 of 30
mutants) and two misses listed in `signoff/pending`: the tile's cell count
and 38 to 63 pins over the slew limit. Its hand-off views are written from
the finished layout, one corner a session. The top is placed and given its
tree on those views and globally routed with no overflow, -25.6 ps of
setup on three port registers and +10.0 ps of hold (run 012); its detailed
route, GDS and sign-off run have not been done yet. Clock latency and skew miss the specification. The open
items are listed below.

## Targets and results

Each figure names the run that gave it. Runs are recorded in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench on RTL, both levels | every run BENCH PASS | 12 of 12 pass | `make bench` |
| Coverage, lines and branches | 90% | 99.7% and 99.3% | `make bench`, runs/coverage.rst |
| Site-slice cycles x multipliers | 72 or less | 18 x 4 = 72 | workload run of `make bench` |
| Mutants, all modules, top draw | 26 of 30 | 23 of 30 (open) | `make mutants`, runs/mutants.rst |
| Mutants, all modules, tile draw | 26 of 30 | 29 of 30 | run 012, tile sign-off |
| Mutants, control logic | 14 of 20 | 15 of 20 | `make mutants`, runs/mutants.rst |
| Tile synthesised cells | 72,000 (1.5 x 48,000) | 142,244 (open) | run 007 synthesis |
| Top synthesised cells | 48,000 (1.5 x 32,000) | 31,718 | run 009 synthesis |
| Tile utilisation at the floorplan | 58% | 58.07% (130.4 x 260.9 um) | `make tile-check`, run 007 |
| Tile placed worst setup slack, SS | -47 ps or better | -45.6 ps | run 007 |
| Top placed worst setup slack, SS | -47 ps or better | -43.2 ps (tile's placed views) | run 009 |
| Tile setup and hold at global route, SS and FF | 0 or better | +4.8 ps setup, no overflow, no antenna violation | run 011 |
| Tile detailed route violations | 0 | 0, no antenna violation, 778 mm of wire | run 011 |
| Tile `signoff run`, every mode and corner | SIGNOFF PASS | SIGNOFF OPEN: 24 checks passed; size and slew open | run 012 |
| Tile setup and hold, extracted, SS, TT and FF | 0 or better | +0.9 ps setup, +6.6 ps hold | run 012, tile sign-off |
| Tile slew | 0.32 ns | 0.350 ns at SS, 0.370 ns at FF on nine nets (open) | run 012, tile sign-off |
| Tile scan shift, final netlist | no mismatch | 2 chains of 10,277 and 10,278, no mismatch | run 012, `make scan-sim-tile` |
| Tile setup and hold after the tree, SS and FF | 0 or better | +5.1 ps setup, +9.9 ps hold | run 010 |
| Tile clock latency, SS | 265 ps inside the tile | 320 to 380 ps (open) | run 010 |
| Tile clock skew, SS | 40 ps inside the tile | under 60 ps, arrivals in 20 ps bins from 320 to 380 ps (open) | run 010 |
| Clock latency to any flip-flop, SS | 595 ps | tiles' flip-flops 798 to 817 ps, top registers 664 to 899 ps (open) | run 012, clock-tree stage, tile's final views |
| Clock skew across the block, SS | 100 ps | 235 ps among the top's registers (open) | run 012, clock-tree stage, tile's final views |
| Top setup and hold after the tree, SS and FF | 0 or better | -22.5 ps setup, +1.8 ps hold (open) | run 012, on the tile's final views |
| Top setup and hold at global route, SS and FF | 0 or better | -25.6 ps setup on 3 port registers, +10.0 ps hold, no overflow (open) | run 012, no reserve on M6 and M7 |
| SLVT share, by cell count | 32% or less | tile 8.0% finished, top 6.3% after the tree | run 012, `scripts/vt_share.py` |
| Top channels | 12 um or less | 10.06 to 10.10 um between tiles, 4.06 um tile to SRAM block | run 012, `scripts/layout_figures.py` on the top after the tree |
| Bank read to tile input register | 4 cycles | 3 cycles | specification, section 5 |

Not measured yet, because the top is not routed: the top's detailed
routing, DRC, LVS, drop, power and extracted timing, the block-wide clock
latency and skew from flat timing, the 64 bank-to-tile slacks and the scan
shift through the top's final netlist. The scripts for the last three are
in place (`make checks`, `make scan-sim`).

## Open items

* The tile is about twice the size that the locked cell ceiling allows
  (`signoff/pending`, `dwf_tile:size`). Exact accumulation over the whole
  exponent range needs 10,740 flip-flops a tile.
* Nine wide nets of the tile are over the 0.32 ns slew limit once
  extracted (`dwf_tile:electrical:slew/*`). The slew ECO
  (`flow/common/eco_slew.tcl`) splits them with 42 buffers, but its
  detailed route of the whole tile needs the memory of a full route and was
  killed at 43.5 GB (run 012). The top's global route now keeps a 20% slew
  margin, and the tile's next route is to do the same. The tile's detailed
  route needs about 41 GB and 2 h 40 min on 6 threads alone (run 011).
* The tile's clock tree gives 244 to 320 ps of insertion at the slow
  corner in its final view, against 265 ps allowed inside the tile.
* The top's designed clock trunk (`flow/dwf_top/clock_trunk.tcl`) and the
  balancing of the register root and the link and scratch SRAMs against the
  tiles' flip-flops (`flow/dwf_top/clock_balance.tcl`) are in the flow
  (run 012). Still open: the latency (about 810 ps against 595 ps; the die
  is 653 um on a side and the shortest clock path to the farthest tile pin
  about 990 um, so the 330 ps allowed from the pin to a tile's clock pin
  cannot be met on this floorplan) and the skew among the top's registers
  (those behind clock gates 31 to 157 ps after the free ones, which also
  sets the top's hold repair: 2,377 endpoints at global route). Registers
  on port paths must lie within 47 ps of the mean clock arrival for
  sign-off; the ingress data registers behind clock gates lie up to 124 ps
  after it (run 012, measured at the clock-tree stage).
* Mutants over all modules at the top: 23 of 30 caught. None of the seven
  survivors can change a port (runs/mutants.rst). The tile's draw catches
  29 of 30.
* Not yet run: the top's routing, GDS and `signoff run`, the project's flat
  timing and layout scripts on the final top, the top's scan shift, and
  `make signoff`. RTL freeze is not declared.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | Specification, interface, design review, layout pictures |
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | Simulation models of the SRAM macros and the clock-gate cell |
| `tb/` | Self-checking top-level testbench |
| `model/` | Bit-exact Python reference model and the case generator |
| `tests/` | Generated cases, model tests, unit benches, scan shift and four-state simulations |
| `constraints/` | SDC by level and mode |
| `flow/` | OpenROAD-flow-scripts configuration by level and stage, hooks and the floorplan script |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configurations, locked limits, bump sites and the pending list |
| `designs/` | Design descriptions for the sign-off command |
| `runs/` | Table of runs and records of the runs that decided something |

## Tools

The project needs OpenROAD-flow-scripts with its ASAP7 platform, Yosys with
`read_slang`, OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3 with
pytest, and the `signoff` command, which is the project's sign-off. The
checks that `signoff` makes are not repeated here.

## Test command

    bash .ci/run

It installs pytest and runs `make ci`: the model tests, a check that the
committed cases equal freshly generated ones, the size-parameter check, the
testbench with coverage and the mutants through `signoff`, the tile's flow
through global placement with the floorplan check, and `signoff run --early`
on the placed tile and the synthesised top.

## Main targets

| Target | What it does |
|---|---|
| `make bench` | `signoff run --only lock,design,bench` at both levels, with coverage at the top |
| `make mutants` | `signoff run --only mutants` at the top |
| `make tile-place`, `make top-place` | Flow to placement, each stage saved and keyed by its inputs' contents |
| `make tile-cts`, `tile-grt`, `tile-route`, `tile-finish` | Later stages of the tile, to GDS (`top-*` for the top) |
| `make tile-abstract` | The tile's LEF and its slow, fast and typical Liberty views, one corner a session; `TILE_VIEWS_FROM=6_final` takes them from the finished tile |
| `make tile-check`, `make top-check` | Floorplan and scan targets of a placed level |
| `make early` | `signoff run --early` at both levels |
| `make checks` | Flat timing across both levels, SLVT share and layout figures |
| `make scan-sim`, `make xprop-sim` | Scan shift through all 20 chains of the final netlists, four-state reset check |
| `make signoff` | Both levels to GDS from a clean checkout, `signoff run --record` at each, and every own check |
| `make cases` | Regenerates `tests/cases` from the model |
