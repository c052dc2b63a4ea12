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

**Status: not signed off.** STATUS_TEXT

## Targets and results

Each figure names the run that gave it. Runs are recorded in `runs/`.

TARGETS_TABLE

## Open items

OPEN_ITEMS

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
