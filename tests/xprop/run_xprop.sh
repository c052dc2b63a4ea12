#!/usr/bin/env bash
# ============================================================================
# run_xprop.sh  Four-state reset check of dwf_top with Icarus
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${XPROP_WORK:-$root/build/xprop}
timeout_s=${XPROP_TIMEOUT:-1800}
start=$(date +%s)

for tool in yosys iverilog vvp; do
  command -v "$tool" > /dev/null || { echo "xprop: FAIL, $tool is not on the PATH"; exit 1; }
done
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
if [ -n "${DWF_TOP_FILES:-}" ]; then
  read -r -a design <<< "$DWF_TOP_FILES"
else
  read -r -a design <<< "$(cd "$root" && python3 -c 'import json, sys
print(" ".join(sys.argv[1] + "/" + f for f in json.load(open("designs/dwf_top.json"))["files"]))' "$root")"
fi
models=("$root/sim/fakeram_256x128.sv" "$root/sim/fakeram_256x64.sv"
        "$root/sim/fakeram7_64x28.sv" "$root/sim/ICGx1_ASAP7_75t_R.sv")

# ----------------------------------------------------------------------------
# Translation by Yosys
# ----------------------------------------------------------------------------
# Icarus 13 rejects two constructs of the RTL: assignment patterns with member
# names ('{direction: ...}) and a variable index into a packed array of more
# than one dimension or into a packed struct member (ring[l * SPACING][LOW-1:0],
# matrix[load_buffer][j], item.window[amount - 1]). The design is therefore
# elaborated by read_slang and written back as Verilog, and the simulation runs
# on that translation, with the SRAM and clock gate models left as they are.
#
# The translation is not the RTL for four-state purposes. Every if and case
# becomes a multiplexer, so a select that is X gives X wherever the inputs
# differ, where the RTL would take one branch and give a known value, and
# bwmuxmap turns bitwise multiplexers into gates that lose a known value
# common to both inputs. The translation therefore tends to show more X than
# the RTL, and an X found here must be confirmed in the RTL before it is
# called a bug. Logic that read_slang folds away can also hide an X of the
# RTL. The RTL assertions are dropped. XPROP_DIRECT=1 compiles the RTL itself
# instead, to see whether a later Icarus accepts it.
if [ "${XPROP_DIRECT:-0}" = 1 ]; then
  sources=("${design[@]}")
else
  blackboxes=()
  for model in "${models[@]}"; do
    blackboxes+=(--blackboxed-module "$(basename "$model" .sv)")
  done
  echo "read_slang --top dwf_top --ignore-assertions ${blackboxes[*]} ${design[*]} ${models[*]}" > "$work/translate.ys"
  echo "bwmuxmap" >> "$work/translate.ys"
  echo "write_verilog -noattr $work/dwf_top_translated.v" >> "$work/translate.ys"
  if ! timeout "$timeout_s" yosys -q -l "$work/yosys.log" -s "$work/translate.ys" > /dev/null 2>&1; then
    grep -m 5 -i 'error' "$work/yosys.log" || tail -5 "$work/yosys.log"
    echo "xprop: FAIL, the Yosys translation failed, see $work/yosys.log"
    exit 1
  fi
  sources=("$work/dwf_top_translated.v")
fi

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
if ! timeout "$timeout_s" iverilog -g2012 -o "$work/xprop.vvp" -s xprop_tb \
    "${sources[@]}" "${models[@]}" "$root/tests/xprop/xprop_tb.sv" > "$work/build.log" 2>&1; then
  grep -m 10 -i 'error' "$work/build.log" || tail -10 "$work/build.log"
  echo "xprop: FAIL, iverilog failed, see $work/build.log"
  exit 1
fi

status=0
timeout "$timeout_s" vvp -n "$work/xprop.vvp" > "$work/run.log" 2>&1 || status=$?
grep -E '^(ERROR|XPROP|resets|[0-9]+ core|egress_first)' "$work/run.log" || true
elapsed=$(( $(date +%s) - start ))
if [ "$status" -ne 0 ] || ! grep -q '^XPROP PASS$' "$work/run.log" || grep -q '^XPROP FAIL' "$work/run.log"; then
  echo "xprop: FAIL in ${elapsed} s (vvp exit $status), see $work/run.log"
  exit 1
fi
echo "xprop: PASS in ${elapsed} s"
