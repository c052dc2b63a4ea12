# ============================================================================
# vt_share.py  SLVT share of the standard cells of each level
# ============================================================================
#
#   openroad -python -exit scripts/vt_share.py \
#     build/flow/dwf_tile/results/asap7/dwf_tile/base/6_final.odb \
#     build/flow/dwf_top/results/asap7/dwf_top/base/6_final.odb
#
# Takes a database (.odb) or a netlist (.v) for each level. Prints a table,
# writes the report and exits with 1 on any miss, or on anything that it
# cannot read.

import argparse
import glob
import os
import re
import sys
import traceback

ROOT      = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIMIT     = 0.32

# Taps, fillers and decaps carry no logic and are not counted
PHYSICAL_ONLY = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL")


def counted(master_class):
    return master_class.startswith("CORE") and not master_class.startswith(PHYSICAL_ONLY)


# ----------------------------------------------------------------------------
# Cells of a database
# ----------------------------------------------------------------------------
def cells_of_database(path):
    # Imported here, so that a netlist can be counted with plain Python
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise ValueError("no block in the database")
    block = db.getChip().getBlock()
    area = block.getDbUnitsPerMicron() ** 2
    cells = [(inst.getMaster().getName(), inst.getMaster().getType(),
              inst.getMaster().getWidth() * inst.getMaster().getHeight() / area)
             for inst in block.getInsts()]
    return block.getName(), cells


# ----------------------------------------------------------------------------
# Cells of a netlist, sized from the platform's LEF files
# ----------------------------------------------------------------------------
def read_masters(paths):
    masters = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                masters[name] = ["", 0.0]
            elif name and words[:1] == ["CLASS"]:
                masters[name][0] = "_".join(word for word in words[1:] if word != ";")
            elif name and words[:1] == ["SIZE"]:
                masters[name][1] = float(words[1]) * float(words[3])
    return masters


def cells_of_netlist(path, lef_files):
    masters = read_masters(lef_files)
    modules, cells = [], []
    text, ends = re.subn(r"\bendmodule\b", ";", open(path).read())
    for statement in text.split(";"):
        words = statement.split()
        if not words or words[0] in ("input", "output", "inout", "wire", "assign"):
            continue
        if words[0] == "module":
            modules.append(words[1].split("(")[0])
            continue
        match = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement.strip())
        if not match:
            raise ValueError(f"unparsed statement '{' '.join(words)[:60]}'")
        if match.group(1) not in masters:
            raise ValueError(f"no LEF for {match.group(1)}")
        cells.append((match.group(1), *masters[match.group(1)]))
    if len(modules) != 1 or ends != 1:
        raise ValueError(f"holds modules {modules} and {ends} ends, expected one flat module")
    return modules[0], cells


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("inputs", nargs="+", help="one .odb or .v for each level")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files for a netlist's macros")
    parser.add_argument("--report", default=os.path.join(ROOT, "build", "checks", "vt_share.rpt"))
    args = parser.parse_args(sys.argv[1:])

    lef_files = glob.glob(os.path.join(FLOW_HOME, "platforms", "asap7", "lef", "asap7sc7p5t_28_*_1x_*.lef"))
    lef_files += glob.glob(os.path.join(FLOW_HOME, "platforms", "asap7", "lef", "fakeram*.lef")) + args.lef

    lines = [f"{'':4}  {'level':<9} {'cells':>8} {'SLVT':>7} {'by count':>9} {'by area':>8}   target"]
    failed = 0
    for path in args.inputs:
        try:
            if not os.path.exists(path):
                raise FileNotFoundError("no such file")
            if path.endswith(".odb"):
                level, cells = cells_of_database(path)
            else:
                level, cells = cells_of_netlist(path, lef_files)
            logic = [(name, size) for name, kind, size in cells if counted(kind)]
            slvt = [(name, size) for name, size in logic if name.endswith("_SL")]
            if not logic:
                raise ValueError("no standard cell")
            by_count = len(slvt) / len(logic)
            by_area = sum(size for _, size in slvt) / sum(size for _, size in logic)
            passed = by_count <= LIMIT
            lines.append(f"{'PASS' if passed else 'FAIL':4}  {level:<9} {len(logic):>8} {len(slvt):>7} "
                         f"{100 * by_count:>8.1f}% {100 * by_area:>7.1f}%   <= {100 * LIMIT:.0f}% by count")
        except Exception as error:
            traceback.print_exc()
            lines.append(f"FAIL  {path}: {error}")
            passed = False
        failed += not passed

    lines.append("Counted: standard cells with logic. Taps, fillers, decaps and macros are left out.")
    lines.append(f"VT SHARE {'FAIL' if failed else 'PASS'} ({failed} missed)")
    print("\n".join(lines))
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("SLVT share of each level\n\n" + "\n".join(lines) + "\n")
    print(f"report: {args.report}")
    sys.exit(1 if failed else 0)


main()
