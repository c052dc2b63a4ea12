#!/usr/bin/env bash
# ============================================================================
# run_bench.sh  Build and run the dwf_top testbench with Verilator
# ============================================================================
#
# Usage: tests/run_bench.sh [PLUSARGS ...]
# With no argument every run of the bench is made. One argument holds the
# plusargs of one run, for example "+test=stall". BENCH_DESIGN replaces the
# design files, BENCH_BUILD the build folder, BENCH_RUNDIR the folder that
# the runs start in, and BENCH_SKIP_BUILD=1 reuses the last build.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/bench}
period_ns=0.943

runs=(
  "+test=traffic"
  "+test=workload"
  "+test=exponents"
  "+test=reuse"
  "+test=stall"
  "+test=core_reset"
  "+test=ring_reset"
  "+test=both_resets"
  "+test=coef"
  "+test=errors"
  "+test=precision"
  "+test=bank_buffers"
)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# Build
if [ -n "${BENCH_DESIGN:-}" ]; then
  read -r -a design <<< "$BENCH_DESIGN"
else
  design=("$root"/rtl/*.sv "$root"/sim/*.sv)
fi
mkdir -p "$build"
[ "${BENCH_SKIP_BUILD:-0}" = 1 ] || verilator --binary --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --x-initial unique --x-assign unique \
  --top-module dwf_top_tb -o bench --Mdir "$build/obj" \
  -j 4 --build-jobs 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  "${design[@]}" "$root"/tb/*.sv > "$build/build.log" 2>&1 || {
    grep -m 5 '%Error' "$build/build.log" || tail -20 "$build/build.log"
    echo "bench build failed, see $build/build.log"
    exit 1
  }

# Runs
cd "${BENCH_RUNDIR:-$root}"
failed=0
total_cpu=0
printf '%-28s %-8s %10s %10s %12s\n' run verdict wall_s cpu_s sim_ns
for plusargs in "${runs[@]}"; do
  name=$(echo "${plusargs}" | sed 's/^+//; s/ +/,/g')
  log=$build/run.$name.log
  start=$(date +%s.%N)
  read -r -a args <<< "$plusargs"
  "$build/obj/bench" +verilator+seed+1 "${args[@]}" +period_ns=$period_ns > "$log" 2>&1 || true
  wall=$(echo "$(date +%s.%N) - $start" | bc)
  cpu=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log" | tail -1)
  sim=$(sed -n 's/^- S i m u l a t i o n R e p o r t: .*//p; s/^- Verilator: \$finish at \([0-9.]*\)\([a-z]*\).*/\1\2/p' "$log" | tail -1)
  verdict=FAIL
  if grep -q '^BENCH PASS$' "$log" && ! grep -q 'BENCH FAIL\|%Error\|%Fatal' "$log"; then
    verdict=PASS
  else
    failed=$((failed + 1))
  fi
  total_cpu=$(echo "$total_cpu + ${cpu:-0}" | bc)
  printf '%-28s %-8s %10.2f %10s %12s\n' "$name" "$verdict" "$wall" "${cpu:-?}" "${sim:-?}"
done
echo "total cpu ${total_cpu} s, $failed failing run(s); logs in $build"
[ "$failed" -eq 0 ]
