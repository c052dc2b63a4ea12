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

![Placed top, run 021: buffers (orange) in the channels between the tiles](doc/images/dwf_top_place.png)

![Placed tile](doc/images/dwf_tile_place.png)

![Finished tile, run 023](doc/images/dwf_tile_final.png)

**Status: not signed off.** The RTL, the reference model and the testbench
are complete at full size and pass, with coverage in CI. The tile on the
current RTL (the repacking change, the enable's tree and wide clock
leaves split at the tree stage) is finished, and its `signoff run` of run
023 passed every group but the cell count, which is open in
`signoff/pending` since the ceiling was set. The top was built again from
its tree on that tile's finished views in run 023: no overflow at the
global route, detailed route without a violation, +23.3 ps of setup
routed and extracted with the flow's SDC, and an ECO of 19 slower twins
and 84 buffers planned for the last hold and slew misses, whose route was
stopped after a restart. Its finish and `signoff run` on the
current RTL have not run yet; its last finished layout and `signoff run`
are run 015's, on an earlier RTL, and the faults found there are fixed or
listed below. Clock latency misses the specification. The open items are
listed below.

![Finished top, run 015 (before the fixes of that run)](doc/images/dwf_top_final.png)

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
| Tile synthesised cells | 72,000 (1.5 x 48,000) | 142,980 (open; 142,244 before the repacking change) | run 021 synthesis (run 007) |
| Top synthesised cells | 48,000 (1.5 x 32,000) | 31,718 | run 009 synthesis |
| Tile utilisation at the floorplan | 58% | 58.07% (130.4 x 260.9 um) | `make tile-check`, run 007 |
| Tile placed worst setup slack, SS | -47 ps or better | -45.6 ps | run 007 |
| Top placed worst setup slack, SS | -47 ps or better | +14.4 ps, ideal clocks (run 009: -43.2 ps) | run 020, tile's placed views |
| Top egress paths at placement, ideal clocks | 0 or better | with the egress port moved beside its pins (a trial, taken back): `egress_data` outputs +242.1 ps instead of +83.4, `egress_ready` -87.8 ps before the tree's repair instead of +14.2 | run 018 |
| Tile setup and hold at global route, SS and FF | 0 or better | +5.0 ps setup, +10.0 ps hold, no overflow, no antenna violation (run 021 before the enable's tree: +4.99 ps, no overflow, 1,010 mm) | run 013, 20% slew margin |
| Tile detailed route violations | 0 | 0 after six passes (763 mm of wire, 2 h 13 min on 10 threads, peak 42.5 GB), the tile with wide clock leaves split; run 021: 0 (762 mm, 1 h 57 min) | run 022 |
| Top detailed route violations | 0 | 0 after 12 passes (1,357 mm of wire, 2 h 22 min on 12 threads, peak 20.9 GB); run 019: 0 after 15 passes | run 023 |
| Top setup and hold, routed, extracted, before the ECO | 0 or better | +23.3 ps setup with the flow's SDC (no SLVT swap needed); -8.8 ps hold at FF with the functional SDC after 19 cells took slower twins (`g_bank[3].u_spinor_bank.u_macro/addr_in[2]`), 47 data pins under 5 ps, 50 hold buffers planned; both corners in one session. Run 019: -2.2 ps and -10.3 ps | run 023, the ECO's planning sessions |
| Top `signoff run`, every mode and corner | SIGNOFF PASS | not reached: run 015 failed grid, crossings, electrical, slack, gatesim, macros, clocks, equiv, rtl, lvs and routing, each traced to a flow fault now fixed or listed below; drc stopped after 141 of 872 windows | run 015 |
| Top setup and hold, extracted, SS and FF | 0 or better | -137.2 ps setup (inner tiles' scratch buses), -27.7 ps hold at FF (ingress data ports), before the fixes | run 015, top sign-off |
| Top slew | 0.32 ns | 254 pins over at SS, worst 1.677 ns, on the inner tiles' buses, before the fixes | run 015, top sign-off |
| Tile `signoff run`, every mode and corner | SIGNOFF PASS | every group passed (lvs, drc, slack, gatesim, mutants 2 of 2, ir, power 54.39 mW and the rest) but the cell count (open) and the clock group, which failed only on its stale pending row for the TT slew (the row is removed) | run 023, `signoff run --record` |
| Tile setup and hold, extracted, SS, TT and FF | 0 or better | +15.9 ps setup (SS), +4.7 ps hold (FF); -9.7 ps before the ECO's 302 SLVT swaps (run 021: +15.5 and +7.0) | run 023, tile sign-off |
| Tile slew | 0.32 ns | no pin over the limit at SS, TT or FF; worst 273.7 ps at TT | run 023, tile sign-off (electrical) |
| Tile clock slew at register pins, TT | 60 ps | 48.1 ps, no pin over, with wide leaves split at the tree stage (run 021: 62.27 ps at 3 pins on one leaf of ten registers over 115 um) | run 023, tile sign-off (clocks) |
| Tile scan shift, final netlist | no mismatch | 2 chains of 10,277 and 10,278, no mismatch (586 s) | run 023, `make scan-sim-tile` |
| Tile setup and hold after the tree, SS and FF | 0 or better | +4.06 ps setup, +9.70 ps hold, 3,413 hold buffers, wide leaves split (run 021: +4.06 and +9.95) | run 022, flow's report |
| Tile clock latency, SS | 265 ps inside the tile | mean 314.1 ps at the registers (open) | run 023, tile sign-off (clocks) |
| Tile clock skew, SS | 40 ps inside the tile | 51.1 ps (open); port registers within 30.4 ps of the mean | run 023, tile sign-off (clocks) |
| Clock latency to any flip-flop, SS | 595 ps | tiles' flip-flops 817 to 834 ps, top registers about 737 to 831 ps (open) | run 016, clock-tree stage's estimate |
| Clock skew across the block, SS | 100 ps | 94 ps among the top's registers (SS, -42.1 to +51.4 ps of the mean), 76 ps (FF), from the tree stage's estimate; flat figure not measured | run 016, clock-tree stage |
| Top setup and hold after the tree, SS and FF | 0 or better | +4.07 ps setup, +23.18 ps hold (flow's terms) at the 25 ps margin, with 4,280 buffers of the second repair; run 022 with the stock budget: +1.86 ps and -16.49 ps | run 023, flow's report |
| Top setup and hold at global route, SS and FF | 0 or better | no overflow (1,486 mm), -2.5 ps setup (TNS -5.4 ps, three `ingress_valid` endpoints and `seq_start`), +10.0 ps hold, with the functional SDC; run 022 with repair over all endpoints: -41.5 ps | run 023, `make top-grt-report` |
| Top slew at global route | 0.32 ns | 3 pins over, worst 369.7 ps at a wire buffer's input; run 019: 10 pins, worst 2.14 ns on `test_mode` | run 023, `make top-grt-report` |
| SLVT share, by cell count | 32% or less | tile 8.3%, top 6.6%, both finished | run 015, `make check-vt` |
| Top channels | 12 um or less | 10.056 to 10.104 um between tiles, 4.056 to 4.064 um tile to SRAM block | run 015, `make check-layout` on the finished top |
| Bank read to tile input register | 4 cycles | 3 cycles | specification, section 5 |
| Issue stop and resume after `seq_stall` rises and falls | 3 cycles each | 2 and 3 cycles at 4, 6 and 8 multipliers | run 020, `make unit-stall` |
| `scan_en` setup and hold in the shift mode, SS and FF | every SE pin checked, 0 or better | finished tile: 21,059 pins, +4,233.7 ps setup, +130.3 ps hold (the same setup in the tile's sign-off); top's tree stage on the finished tile's views: 9,130 pins, +2,029.3 ps and +1,109.2 ps | run 023, run 022, `make check-scan-enable-tile SCAN_STAGE=6_final`, `check-scan-enable-top SCAN_STAGE=4_cts` |

Not measured yet on a top without the faults of run 015: its DRC, LVS,
drop, power and extracted timing, the block-wide clock latency and skew
from flat timing, the 64 bank-to-tile slacks and the scan shift through
the top's final netlist. The scripts for the last three are in place
(`make checks`, `make scan-sim`).

## Open items

* The top on the current RTL: run 023 routed it on the finished tile's
  views and planned its ECO (below). Its finish, GDS, `signoff run`, flat
  timing, bank-to-tile slacks and scan shift have not run on it. The top's
  figures of runs 015 to 020 below are of the RTL before run 021.
* The top's `ingress_valid` paths: -2.5 ps at run 023's global route on
  three endpoints (-41.5 ps in run 022, whose repair went over all
  endpoints). The pin at the west edge is about 240 um of wire from the
  ingress logic, where one buffer drives the select of all 128 bits of
  the head and tail data registers. Routed and extracted, setup met by
  23.3 ps with the flow's SDC; sign-off's figure is not known.
* The top's tree clocks the head and tail gates of one bank write buffer
  up to 149 ps apart (run 022), and the gate balance only delays early
  gates, so the scan inputs between them need hold buffers: 6,116 at a
  10 ps margin, about 16,000 at 25 ps. At the global route each hold
  buffer took about six seconds, so the margin is taken at the tree stage.
* The scan shift simulation (`make scan-sim`) holds `scan_en` high
  throughout, so no change between shift and capture is simulated; the
  enable is only timed (`make check-scan-enable-*`).
* The tile is about twice the size that the locked cell ceiling allows
  (`signoff/pending`, `dwf_tile:size`). Exact accumulation over the whole
  exponent range needs 10,740 flip-flops a tile.
* The tile's clock tree gives a mean insertion of 314.1 ps at the slow
  corner (run 023's sign-off), against 265 ps allowed inside the tile, and
  51.1 ps of skew against 40 ps.
* Clock latency: about 800 ps from `core_clk` to the tiles' flip-flops
  against 595 ps. The die is 653 um on a side and the shortest clock path
  to the farthest tile pin about 990 um, so the 330 ps allowed from the pin
  to a tile's clock pin cannot be met on this floorplan.
* Clock balance and slew at the top: run 015's routed top had the
  seq_start sample register 66.5 ps from the mean at SS and 23 register
  clock pins over the 60 ps clock slew limit at TT. Run 016 keeps clock
  nets on M4 to M7 in the global route, splits leaf nets wider than 50 um,
  buffers clock nets over 100 um and chooses the pin-corner chain against
  the routed mean; a top routed with these changes had not been extracted
  and signed off at the end of run 016 (see its record). The tree of run
  017 left the registers behind one network clock gate clone up to
  +111.4 ps from the mean at SS (none of them port registers).
* Slew at the top: the tile views' 320 ps limit (run 016) and one
  blockage for each tile, with rows in the channels between tiles (run
  017), took the global route's count of pins over the limit from 170 to
  15. Six of the 15 lie on `test_mode`: its pin at the die's south edge
  drives one gate in the band 520 um away with no buffer (2.14 ns), since
  the flow's SDC holds the port by case analysis and neither port
  buffering nor repair touches it. The other nine are between 324 and
  431 ps. On run 019's routed top the ECO's slew plan found 34 nets over
  288 ps and planned 54 buffers, `test_mode` a chain of six; one
  single-load net 74 um long (`result_data[65]`) is left as it is. The
  figure after that ECO is not known yet. Since run 020 the placement
  buffers `test_mode` with a chain of six `BUFx12f` over 513 um, and the
  global route keeps 30% of the slew limit free (20% before); the routed
  slew with both is not measured yet.
* The `egress_ready` paths: -2.1 ps after the tree (run 018) and -39.8 ps
  at run 017's global route. Global placement leaves the egress output
  registers 240 um from their pins; moving them and their logic beside
  the pins (run 018) took the path to -1.4 ps after the tree and the
  outputs from +83 to +242 ps at placement, but changed the tree over all
  the top's registers (-80.2 ps on the `seq_stall` sample register's paths
  to the scheduler, 13,414 hold buffers instead of 167), and was taken
  back. On run 019's routed top the paths met (-23.5 ps at its global
  route); sign-off's figure is not known yet.
* The `seq_stall` sample register's paths into the scheduler: the register
  stands beside its pin at the die's south-west corner, and its output
  crosses about 260 ps of wire buffers into the band. They were the worst
  setup paths of the egress trial's tree (-80.2 ps, run 018) and of run
  019's global route (-38.3 ps), and -2.2 ps on its routed top, which the
  ECO's clock shift at `u_scheduler.bank_read_addr[63]` takes up. The
  specification lets the issue stop within three cycles of the stall's
  rise (interface, section 5), so run 020 adds a second register
  (`stall_issue`) ahead of the issue logic: issue now stops two cycles
  after the rise and resumes three after the fall (`make unit-stall`).
  Its effect at the global route and after routing is not measured yet.
* Hold at the ingress registers: with the channels open the global
  route's hold repair met the flow's -47 ps ingress input delay (+7.2 ps,
  run 017), where it had stopped at -30 to -42 ps. On run 019's routed
  top, read with the sign-off's SDC, the ingress paths held; twelve other
  data pins missed by up to 10.3 ps (scan inputs, SRAM write data), and
  the ECO plans a delay buffer chain ahead of each. Since run 020 the
  global route repairs hold to a 25 ps margin, since the routed hold came
  out about 20 ps below the global route's estimate.
* The ECO on the whole top: its routing pass goes over the whole layout
  (28 to 35 minutes a pass on 12 threads, runs 018, 019 and 023), and a
  pin without access point found in a late pass restarts it (runs 019
  and 023, each on a pin that the ECO had not touched). Run 023's ECO
  route was stopped after that restart, so its end is not known.
* The top's drc group drew 872 windows and ran about 2 windows a minute
  (run 015); its verdict is not known.
* Mutants over all modules at the top: 23 of 30 caught. None of the seven
  survivors can change a port (runs/mutants.rst). The tile's draw catches
  29 of 30.
* Not yet run on the top of run 023: the end of its ECO, its finish and
  its `signoff run`, flat timing, bank-to-tile slacks, per-tile latency
  and skew and the top's scan shift.
* `make signoff` from a clean checkout has not run to its end in one run.
  Its stages, side by side where their keys allow (run 018), add up to
  about ten hours on this 15-core machine: the tile about four hours to
  its views, the top about six from its tree to its GDS with its slew ECO,
  and its `signoff run` one to two more. RTL freeze is not declared: the
  rebuilt top has not yet been signed off.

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
scheduler's stall timing bench at each size, the testbench with coverage and the mutants through `signoff`, the tile's flow
through global placement with the floorplan check and the shift mode's
`scan_en` check, and `signoff run --early` on the placed tile and the
synthesised top.

## Main targets

| Target | What it does |
|---|---|
| `make bench` | `signoff run --only lock,design,bench` at both levels, with coverage at the top |
| `make unit-stall` | Scheduler bench: issue stops within three cycles of the rise of `seq_stall` and resumes within three of its fall, at 4, 6 and 8 multipliers |
| `make mutants` | `signoff run --only mutants` at the top |
| `make tile-place`, `make top-place` | Flow to placement, each stage saved and keyed by its inputs' contents |
| `make tile-cts`, `tile-grt`, `tile-route`, `tile-eco`, `tile-finish` | Later stages of the tile, to GDS (`top-*` for the top, whose ECO also splits nets over the slew limit, gives cells on failing hold paths their slower twins and adds delay buffers where those do not suffice; the tile's gives cells on near-critical paths their SLVT twins) |
| `make tile-abstract` | The tile's LEF and its slow, fast and typical Liberty views, one corner a session; `TILE_VIEWS_FROM=6_final` takes them from the finished tile |
| `make tile-check`, `make top-check` | Floorplan and scan targets of a placed level |
| `make early` | `signoff run --early` at both levels |
| `make checks` | Flat timing across both levels, SLVT share and layout figures |
| `make check-scan-enable-tile`, `check-scan-enable-top` | Every SE pin of a scan flip-flop or clock gate has a setup and a hold check in the shift mode and meets both, at SS and FF; on the placed level, or with `SCAN_STAGE=6_final` on the finished one with its SPEF |
| `make scan-sim`, `make xprop-sim` | Scan shift through all 20 chains of the final netlists, four-state reset check |
| `make signoff` | Both levels to GDS from a clean checkout (the top's placement beside the tile's later stages, the tile's sign-off beside the top's later stages), `signoff run --record` at each, and every own check |
| `make cases` | Regenerates `tests/cases` from the model |
