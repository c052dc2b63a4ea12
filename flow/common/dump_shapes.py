# ============================================================================
# dump_shapes.py  Outlines of a placed level by kind, for its picture
# ============================================================================
#
#   openroad -python -exit dump_shapes.py DATABASE SHAPES

import re
import sys

import odb

KINDS = [
    ("tap", r"^TAPCELL"),
    ("flop", r"^(SDF|DFF|DHL|DLL)"),
    ("gate", r"^ICG"),
    ("buffer", r"^(BUF|INV|HB)"),
    ("logic", r"."),
]


def kind_of(master):
    if master.isBlock():
        return "macro"
    for kind, pattern in KINDS:
        if re.match(pattern, master.getName()):
            return kind
    return "logic"


def main():
    database, out = sys.argv[1:3]
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    lines = []

    def add(kind, box):
        lines.append(f"{kind} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}")

    add("die", block.getDieArea())
    add("core", block.getCoreArea())
    for inst in block.getInsts():
        if inst.isPlaced():
            add(kind_of(inst.getMaster()), inst.getBBox())
    for blockage in block.getBlockages():
        add("blockage", blockage.getBBox())
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            add("pin", pin.getBBox())
    with open(out, "w") as handle:
        handle.write(f"dbu {block.getDbUnitsPerMicron()}\n")
        handle.write("\n".join(lines) + "\n")


main()
