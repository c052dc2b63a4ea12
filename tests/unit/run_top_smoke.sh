#!/usr/bin/env bash
# ============================================================================
# run_top_smoke.sh  Build and run the dwf_top smoke test with Verilator
# ============================================================================
# Usage: tests/unit/run_top_smoke.sh [MULTIPLIERS]

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
multipliers=${1:-}
build=$root/build/top_smoke/n${multipliers:-pkg}
mkdir -p "$build"

top_units=(dwf_pkg dwf_top ingress scheduler network egress ring_node reset_sync
  bank_write_buffer sram_256x128 sram_256x64 sram_64x28 sync_cell clock_gate)

# A different size replaces the package
sources=()
for unit in "${top_units[@]}"; do
  sources+=("$root/rtl/$unit.sv")
done
if [ -n "$multipliers" ]; then
  sed "s/MULTIPLIERS = [0-9]*;/MULTIPLIERS = $multipliers;/" "$root/rtl/dwf_pkg.sv" > "$build/dwf_pkg.sv"
  grep -q "MULTIPLIERS = $multipliers;" "$build/dwf_pkg.sv" || {
    echo "cannot set MULTIPLIERS in the package copy"
    exit 1
  }
  sources[0]=$build/dwf_pkg.sv
fi

if [ -n "${TILE_SOURCES:-}" ]; then
  read -r -a tile_sources <<< "$TILE_SOURCES"
else
  tile_sources=()
  for file in "$root"/rtl/*.sv; do
    case " ${top_units[*]} " in
      *" $(basename "$file" .sv) "*) ;;
      *) tile_sources+=("$file") ;;
    esac
  done
fi
if [ ${#tile_sources[@]} -eq 0 ]; then
  echo "no tile sources found"
  exit 1
fi

# A behavioural tile stand-in also lets the egress words be checked
plusargs=()
if [ "${TILE_STUB:-0}" = 1 ]; then
  plusargs+=(+stub)
fi

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --top-module top_smoke_tb -j 4 --build-jobs 4 --Mdir "$build/obj" -o smoke \
  "${sources[@]}" "${tile_sources[@]}" "$root"/sim/*.sv \
  "$root/tests/unit/top_smoke_tb.sv" > "$build/build.log" 2>&1 || {
    grep -m 5 '%Error' "$build/build.log" || tail -20 "$build/build.log"
    echo "smoke build failed, see $build/build.log"
    exit 1
  }

"$build/obj/smoke" +verilator+seed+7 "${plusargs[@]}" | tee "$build/run.log"
grep -q '^SMOKE PASS' "$build/run.log"
