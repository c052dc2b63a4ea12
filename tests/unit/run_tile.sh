#!/usr/bin/env bash
# ============================================================================
# run_tile.sh  Tile testbench at every legal size, and the illegal one
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/unit
python=${PYTHON:-python3}
jobs=${JOBS:-4}
export TMPDIR=${TMPDIR:-/tmp}
cd "$root"

rtl=(
  rtl/dwf_pkg.sv rtl/dwf_tile.sv rtl/hop_unit.sv rtl/hop_input.sv rtl/projection.sv
  rtl/hop_multiplier.sv rtl/mult_16x16.sv rtl/pairing_buffer.sv
  rtl/accumulator_ring.sv rtl/normalizer.sv rtl/repack.sv rtl/sweep_unit.sv
  rtl/sweep_lane.sv rtl/sweep_round.sv rtl/mult_28x16.sv rtl/round16.sv
  rtl/scratch_arbiter.sv rtl/drain.sv rtl/clock_gate.sv
)
models=(sim/ICGx1_ASAP7_75t_R.sv)

passed=0
failed=0

check() {
  local name=$1
  shift
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (see $out/$name.log)"
    failed=$((failed + 1))
  fi
}

refuse() {
  local name=$1
  shift
  if "$@" > "$out/$name.log" 2>&1; then
    echo "FAIL $name: accepted"
    failed=$((failed + 1))
  elif grep -q "dwf_tile_multipliers_must_be_4_6_or_8" "$out/$name.log"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name: stopped for another reason (see $out/$name.log)"
    failed=$((failed + 1))
  fi
}

mkdir -p "$out"

# ============================================================================
# Reference vectors
# ============================================================================
check vectors_random "$python" tests/unit/make_vectors.py --out "$out/random" --sites 3 --seed 1
check vectors_mobius "$python" tests/unit/make_vectors.py --out "$out/mobius" --sites 4 --seed 2 --coefficients mobius
check vectors_stream "$python" tests/unit/make_vectors.py --out "$out/stream" --sites 6 --seed 3

# A corrupted copy that the testbench must reject
rm -rf "$out/corrupt"
cp -r "$out/random" "$out/corrupt"
"$python" - "$out/corrupt/result.hex" <<'PYTHON'
import sys
lines = open(sys.argv[1]).read().split()
lines[100] = "%016x" % (int(lines[100], 16) ^ 1)
open(sys.argv[1], "w").write("\n".join(lines) + "\n")
PYTHON

# ============================================================================
# Elaboration: legal sizes pass both tools, 5 stops both
# ============================================================================
for m in 4 6 8; do
  check "slang_m$m" yosys -q -p "read_slang -G MULTIPLIERS=$m ${rtl[*]} ${models[*]} --top dwf_tile"
done
refuse slang_m5 yosys -p "read_slang -G MULTIPLIERS=5 ${rtl[*]} ${models[*]} --top dwf_tile"
refuse verilator_m5 verilator --lint-only -Wno-fatal -GMULTIPLIERS=5 "${rtl[@]}" "${models[@]}" --top-module dwf_tile
check slang_testbench yosys -q -p "read_slang --ignore-timing --ignore-initial tests/unit/tb_dwf_tile.sv ${rtl[*]} ${models[*]} --top tb_dwf_tile"

# ============================================================================
# Simulation
# ============================================================================
stream_rate() {
  "$@" && grep -q "cycles waited for stack_free: 0" "$out/$current.log"
}

for m in 4 6 8; do
  check "build_m$m" verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
    -GMULTIPLIERS=$m tests/unit/tb_dwf_tile.sv "${rtl[@]}" "${models[@]}" \
    --top-module tb_dwf_tile -Mdir "$out/obj_m$m" -o sim
  sim=$out/obj_m$m/sim
  check "random_m$m" timeout 600 "$sim" +vectors="$out/random" +sites=3 +stall=30 +gap=10 +seed=$m
  check "mobius_m$m" timeout 600 "$sim" +vectors="$out/mobius" +sites=4 +stall=60 +seed=$m
  current="stream_m$m"
  check "$current" stream_rate timeout 600 "$sim" +vectors="$out/stream" +sites=6 +turns=1
  refuse_name="corrupt_m$m"
  if timeout 600 "$sim" +vectors="$out/corrupt" +sites=3 > "$out/$refuse_name.log" 2>&1; then
    echo "FAIL $refuse_name: a wrong result word was accepted"
    failed=$((failed + 1))
  else
    echo "PASS $refuse_name"
    passed=$((passed + 1))
  fi
done

echo "tile checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
