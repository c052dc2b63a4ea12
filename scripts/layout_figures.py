# ============================================================================
# layout_figures.py  Tile utilisation and macro channels of the top
# ============================================================================
#
#   openroad -python -exit scripts/layout_figures.py \
#     --tile build/flow/dwf_tile/results/asap7/dwf_tile/base/6_final.odb \
#     --top build/flow/dwf_top/results/asap7/dwf_top/base/6_final.odb
#
# Prints a table, writes the report and exits with 1 on any miss, or on
# anything that it cannot read.

import argparse
import os
import sys
import traceback

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.path.join(ROOT, "build", "flow", "{0}", "results", "asap7", "{0}", "base", "6_final.odb")

# The tolerance is that of the floorplan check
UTILISATION           = 0.58
UTILISATION_TOLERANCE = 0.015
CHANNEL               = 12.0
TILE_MASTER           = "dwf_tile"

# Four tiles in each of two rows, with an SRAM block at each end of a row
TILE_CHANNELS = 6
SRAM_CHANNELS = 4


class Report:
    def __init__(self):
        self.failed = 0
        self.lines = []

    def item(self, name, passed, value, target):
        self.line(f"{'PASS' if passed else 'FAIL':4}  {name:<24} {value:>12}   {target}")
        self.failed += not passed

    def line(self, text):
        print(text)
        self.lines.append(text)


def load(path):
    if not os.path.exists(path):
        raise FileNotFoundError(f"no such file {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise ValueError(f"{path} holds no block")
    return db, db.getChip().getBlock()


# ----------------------------------------------------------------------------
# Tile utilisation
# ----------------------------------------------------------------------------
# Every standard cell counts, taps included. Fillers and decaps (class CORE
# SPACER) are left out, because the finished layout fills every free site.
def check_utilisation(report, block):
    if block.getName() != TILE_MASTER:
        raise ValueError(f"tile database holds {block.getName()}")
    cells = [inst.getMaster() for inst in block.getInsts()
             if inst.getMaster().getType().startswith("CORE")
             and inst.getMaster().getType() != "CORE_SPACER"]
    if not cells:
        raise ValueError("tile database holds no standard cell")
    scale = block.getDbUnitsPerMicron() ** 2
    used = sum(master.getWidth() * master.getHeight() for master in cells) / scale
    core = block.getCoreArea()
    width, height = (size / block.getDbUnitsPerMicron() for size in (core.dx(), core.dy()))
    core_area = width * height
    report.item("tile utilisation", abs(used / core_area - UTILISATION) <= UTILISATION_TOLERANCE,
                f"{100 * used / core_area:.2f}%",
                f"{100 * UTILISATION:.0f}% +- {100 * UTILISATION_TOLERANCE:.1f}")
    report.line(f"      {len(cells)} standard cells, taps included, {used:.1f} um2 "
                f"in a core of {width:.3f} x {height:.3f} um ({core_area:.1f} um2)")


# ----------------------------------------------------------------------------
# Channels of the top
# ----------------------------------------------------------------------------
def gap_to_side(block, inst, others, side):
    """Distance to the nearest macro on one side that overlaps it across that side."""
    box = inst.getBBox()
    gaps = []
    for other in others:
        near = other.getBBox()
        if side in ("west", "east"):
            if near.yMax() <= box.yMin() or near.yMin() >= box.yMax():
                continue
            gap = box.xMin() - near.xMax() if side == "west" else near.xMin() - box.xMax()
        else:
            if near.xMax() <= box.xMin() or near.xMin() >= box.xMax():
                continue
            gap = box.yMin() - near.yMax() if side == "south" else near.yMin() - box.yMax()
        if gap >= 0:
            gaps.append((gap / block.getDbUnitsPerMicron(), other))
    return min(gaps, key=lambda pair: pair[0], default=None)


def check_channels(report, block):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    tiles = [inst for inst in macros if inst.getMaster().getName() == TILE_MASTER]
    if len(tiles) != 8:
        raise ValueError(f"top database holds {len(tiles)} tiles, expected 8")

    channels = {"tile": {}, "SRAM": {}}
    band = []
    for tile in tiles:
        others = [inst for inst in macros if inst is not tile]
        for side in ("west", "east"):
            found = gap_to_side(block, tile, others, side)
            if found:
                gap, other = found
                kind = "tile" if other.getMaster().getName() == TILE_MASTER else "SRAM"
                channels[kind][tuple(sorted((tile.getName(), other.getName())))] = gap
        for side in ("south", "north"):
            found = gap_to_side(block, tile, others, side)
            if found:
                band.append(found[0])

    for kind, wanted in (("tile", TILE_CHANNELS), ("SRAM", SRAM_CHANNELS)):
        gaps = sorted(channels[kind].values())
        if len(gaps) != wanted:
            report.item(f"tile to {kind} channels", False, f"{len(gaps)} found", f"{wanted} expected")
            continue
        report.item(f"tile to {kind} channels", gaps[-1] <= CHANNEL + 1e-6,
                    f"{gaps[-1]:.3f} um", f"<= {CHANNEL} um, {len(gaps)} channels from {gaps[0]:.3f} um")
    # The band between the tile rows holds the top's cells, so its width is
    # given but not held to the channel limit
    if band:
        report.line(f"INFO  {'tile rows to band macros':<24} {min(band):>9.3f} um   "
                    f"up to {max(band):.3f} um, not a channel")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", default=RESULTS.format("dwf_tile"))
    parser.add_argument("--top", default=RESULTS.format("dwf_top"))
    parser.add_argument("--report", default=os.path.join(ROOT, "build", "checks", "layout_figures.rpt"))
    args = parser.parse_args(sys.argv[1:])

    report = Report()
    report.line(f"tile: {args.tile}")
    report.line(f"top:  {args.top}")
    for check, path in ((check_utilisation, args.tile), (check_channels, args.top)):
        try:
            _, block = load(path)
            check(report, block)
        except Exception as error:
            traceback.print_exc()
            report.item(check.__name__.replace("check_", ""), False, "no result", str(error))

    report.line(f"LAYOUT FIGURES {'FAIL' if report.failed else 'PASS'} ({report.failed} missed)")
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("Tile utilisation and channels of the top\n\n" + "\n".join(report.lines) + "\n")
    print(f"report: {args.report}")
    sys.exit(1 if report.failed else 0)


main()
