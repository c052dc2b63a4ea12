#!/usr/bin/env python3
# ============================================================================
# check_parameter.py  Tile elaborates at 4, 6 and 8 multipliers only
# ============================================================================

import argparse
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

parser = argparse.ArgumentParser()
parser.add_argument("--design", default=str(ROOT / "designs" / "dwf_tile.json"))
parser.add_argument("--legal", default="4,6,8")
parser.add_argument("--illegal", default="5,7")
args = parser.parse_args()

design = json.loads(Path(args.design).read_text())
files = [str(ROOT / name) for name in design["files"]]
files.append(str(ROOT / "sim" / "ICGx1_ASAP7_75t_R.sv"))


def elaborates(value):
    command = ["verilator", "--lint-only", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", design["top"], f"-GMULTIPLIERS={value}"] + files
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode == 0:
        return True

    # Only the guard's own error counts as a refusal
    if "multipliers_must_be" not in result.stdout + result.stderr:
        print(result.stdout + result.stderr)
        raise SystemExit(f"check-parameter: FAIL, MULTIPLIERS={value} stops for another reason")
    return False


failures = 0
for value in [int(text) for text in args.legal.split(",")]:
    verdict = elaborates(value)
    print(f"MULTIPLIERS={value}: {'elaborates' if verdict else 'fails'} (expected to elaborate)")
    failures += not verdict

for value in [int(text) for text in args.illegal.split(",")]:
    verdict = elaborates(value)
    print(f"MULTIPLIERS={value}: {'elaborates' if verdict else 'fails'} (expected to fail)")
    failures += verdict

print("check-parameter:", "FAIL" if failures else "PASS")
sys.exit(1 if failures else 0)
