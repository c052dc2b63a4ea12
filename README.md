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

![Placed tile](doc/images/dwf_tile_place.png)

**Status: not signed off.** The RTL, the reference model and the testbench
are complete at full size and pass. The tile has been placed at full size.
The top has been synthesised, floorplanned and globally placed on the tile's
abstract, and its detailed placement is not yet legal. Clock trees, routing
and the full sign-off run are the next work. The open items are listed
below.

## Targets and results

Each figure names the run that gave it. Runs are recorded in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench on RTL, both levels | every run BENCH PASS | 11 of 11 pass | `make bench` (signoff `--only lock,design,bench`) |
| Site-slice cycles x multipliers | 72 or less | 18 x 4 = 72 | workload run of `make bench` |
| Mutants, all modules | 26 of 30 | 23 of 30 (open) | `make mutants`, runs/mutants.rst |
| Mutants, control logic | 14 of 20 | 16 of 20 | `make mutants` |
| Tile synthesised cells | 72,000 (1.5 x 48,000) | 143,161 (open) | runs/004-tile-final-placement.rst |
| Tile utilisation at the floorplan | 58% | 58.0% (130.6 x 261.3 um) | runs/004-tile-final-placement.rst |
| Tile SLVT share | 32% or less | 6.3% | runs/004-tile-final-placement.rst |
| Tile placed worst setup slack, SS | -47 ps or better | -61.2 ps, TNS -3,678 ps (open) | runs/004-tile-final-placement.rst |
| Top placed worst setup slack, SS | -47 ps or better | not measured: detailed placement of the top did not finish | runs/runs.rst |
| Bank read to tile input register | 4 cycles | 3 cycles | specification section 5 |
| Recursion step, read to registered | 7 cycles | 7 cycles | tile unit bench (`tests/unit/run_tile.sh`) |

The clock latency and skew, IR drop, SLVT share, routing, DRC, LVS and the
port budgets are not measured yet: they need the routed design.

## Open items

* The tile is about 1.9 times the size that the locked cell ceiling allows
  (`signoff/pending`, `dwf_tile:size`). Exact accumulation over the whole
  exponent range needs 10,740 flip-flops a tile.
* Placed timing of the tile misses the -47 ps aimed at by 14 ps (sweep
  operand selection). The top's placed timing is not measured yet.
* Mutants over all modules: 23 of 30 caught. The seven survivors have no
  effect at the ports (runs/mutants.rst).
* Not yet run: clock trees, routing, GDS, the tile's hand-off views beyond
  the placed abstract, and the full `signoff run` at either level.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | Specification, interface, design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | Simulation models of the SRAM macros and the clock-gate cell |
| `tb/` | Self-checking top-level testbench |
| `model/` | Bit-exact Python reference model and the case generator |
| `tests/` | Generated cases, model tests, unit benches |
| `constraints/` | SDC by level and mode |
| `flow/` | OpenROAD-flow-scripts configuration, hooks and floorplan scripts |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `designs/` | Design descriptions for the sign-off command |
| `runs/` | Table of runs and records of the runs that decided something |

## Tools

The project needs OpenROAD-flow-scripts with its ASAP7 platform, Yosys with
`read_slang`, Verilator 5, Python 3 with pytest, and the `signoff` command,
which is the project's sign-off. The checks that `signoff` makes are not
repeated here.

## Test command

    bash .ci/run

It installs pytest and runs `make ci`: the model tests, a check that the
committed cases equal freshly generated ones, the size-parameter check, the
testbench and the mutants through `signoff`, the tile's flow through global
placement with the floorplan check, and `signoff run --early` on the placed
tile and the synthesised top.

## Main targets

| Target | What it does |
|---|---|
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make mutants` | `signoff run --only mutants` at the top |
| `make tile-place`, `make top-place` | Flow to global placement, each stage saved |
| `make tile-check`, `make top-check` | Floorplan and scan targets of a placed level |
| `make early` | `signoff run --early` at both levels |
| `make cases` | Regenerates `tests/cases` from the model |
