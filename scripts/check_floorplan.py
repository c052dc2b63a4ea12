# ============================================================================
# check_floorplan.py  Floorplan and scan targets of a placed level
# ============================================================================
#
#   openroad -python -exit scripts/check_floorplan.py \
#     --config flow/dwf_tile/config.mk --results build/flow/dwf_tile/results/asap7/dwf_tile/base
#
# Prints one line per item and exits with 1 on any miss, or on anything that
# it cannot read.

import argparse
import fnmatch
import os
import re
import sys
import tomllib
import traceback

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Targets of the specification (Floorplan, Clock and power sections)
TARGETS = {
    "dwf_tile": {
        "utilisation": 0.58,
        "utilisation_tolerance": 0.015,
        "aspect": 2.0,
        "aspect_tolerance": 0.01,
        "top_layer": "M5",
        "supply_layer": "M5",
        "chains": {"core_clk": 2},
        "block_chains": 0,
    },
    "dwf_top": {
        "aspect": 1.0,
        "aspect_tolerance": 0.005,
        "top_layer": "M7",
        "supply_layer": "M9",
        "chains": {"core_clk": 3, "ring_clk": 1},
        "block_chains": 16,
        "tile_channel": 12.0,
        "sram_channel": 12.0,
        "macro_halo": 2.0,
    },
}

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<28} {detail}")
        if not passed:
            self.failed += 1


def read_config(path):
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = " ".join(match.group(2).split())
    return settings


def read_limits(design):
    path = os.path.join(ROOT, "signoff", f"{design}.limits.toml")
    with open(path, "rb") as handle:
        return tomllib.load(handle)


def load(path):
    if not os.path.exists(path):
        raise FileNotFoundError(path)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def edge_of(block, box):
    die = block.getDieArea()
    sides = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
             "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
    side, distance = min(sides.items(), key=lambda pair: pair[1])
    return side if distance == 0 else None


def port_base(name):
    return re.sub(r"\[\d+\]$", "", name)


# ----------------------------------------------------------------------------
# Utilisation and outline
# ----------------------------------------------------------------------------
def check_outline(report, targets, settings, floorplan_block, placed_block):
    die = placed_block.getDieArea()
    width, height = microns(placed_block, die.dx()), microns(placed_block, die.dy())
    ratio = height / width
    aspect = targets["aspect"]
    report.item("outline ratio", abs(ratio - aspect) <= aspect * targets["aspect_tolerance"],
                f"{width:.3f} x {height:.3f} um, height/width {ratio:.4f}, target {aspect}")

    if "utilisation" not in targets:
        return
    wanted = targets["utilisation"]
    configured = float(settings.get("DWF_UTILISATION", "nan"))
    report.item("utilisation setting", abs(configured - wanted) < 1e-9,
                f"DWF_UTILISATION {configured}, target {wanted}")

    def utilisation(block):
        core = block.getCoreArea()
        used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                   for inst in block.getInsts())
        return used / (core.dx() * core.dy())

    measured = utilisation(floorplan_block)
    tolerance = targets["utilisation_tolerance"]
    report.item("utilisation", abs(measured - wanted) <= tolerance,
                f"{100 * measured:.2f}% of the core with the scan netlist and taps, "
                f"target {100 * wanted:.0f}% +- {100 * tolerance:.1f}")
    print(f"INFO  {'placed utilisation':<28} {100 * utilisation(placed_block):.2f}% after placement repair")


# ----------------------------------------------------------------------------
# Routing and supply layers
# ----------------------------------------------------------------------------
def check_layers(report, targets, settings, limits, block):
    wanted = limits.get("routing", {}).get("top_layer", targets["top_layer"])
    configured = settings.get("MAX_ROUTING_LAYER")
    report.item("routing top layer", configured == wanted,
                f"MAX_ROUTING_LAYER {configured}, target {wanted}")

    highest = "M1"
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                if LAYERS.index(layer) > LAYERS.index(highest):
                    highest = layer
    report.item("signal pin layers", LAYERS.index(highest) <= LAYERS.index(wanted),
                f"highest pin layer {highest}, limit {wanted}")

    supply = limits.get("routing", {}).get("top_supply_layer", targets["supply_layer"])
    top_supply = None
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for wire in net.getSWires():
            for box in wire.getWires():
                layer = box.getTechLayer() if not box.isVia() else None
                if layer is not None and layer.getName() in LAYERS:
                    if top_supply is None or LAYERS.index(layer.getName()) > LAYERS.index(top_supply):
                        top_supply = layer.getName()
    report.item("supply top layer", top_supply == supply,
                f"highest supply wire {top_supply}, target {supply}")


# ----------------------------------------------------------------------------
# Pin sides and order
# ----------------------------------------------------------------------------
def check_pins(report, settings, block):
    order, groups = {}, {}
    for side in ("south", "north", "west", "east"):
        order[side] = settings.get(f"DWF_PINS_{side.upper()}", "").split()
        for base in order[side]:
            groups[base] = side
    if not groups:
        report.item("pin sides", False, "the configuration names no pin groups")
        return

    wrong, missing, along = [], [], {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side = groups.get(port_base(name))
        pins = bterm.getBPins()
        if side is None or not pins:
            missing.append(name)
            continue
        box = pins[0].getBBox()
        if edge_of(block, box) != side:
            wrong.append(f"{name} ({edge_of(block, box)})")
        position = box.xMin() if side in ("south", "north") else box.yMin()
        along.setdefault(side, []).append((position, name))
    report.item("pin sides", not wrong and not missing,
                f"{sum(len(pins) for pins in along.values())} pins on their edges"
                + (f", wrong: {' '.join(wrong[:5])}" if wrong else "")
                + (f", without a group or unplaced: {' '.join(missing[:5])}" if missing else ""))

    order_errors = []
    for side, pins in along.items():
        wanted = order[side]
        seen = [port_base(name) for _, name in sorted(pins)]
        compressed = [base for number, base in enumerate(seen) if number == 0 or seen[number - 1] != base]
        if compressed != [base for base in wanted if base in compressed]:
            order_errors.append(side)
    report.item("pin order", not order_errors,
                "groups in the configured order" if not order_errors
                else f"out of order on {' '.join(order_errors)}")


# ----------------------------------------------------------------------------
# Macros of the top: orientation, pin sides, channels and halos
# ----------------------------------------------------------------------------
def pin_side(inst):
    # SRAM pins are on the left edge of the master, tile SRAM ports on its west edge
    return {"R0": "west", "MX": "west", "MY": "east", "R180": "east"}.get(inst.getOrient(), "?")


def facing(inst):
    # The tile's centre-facing edge is its own south edge
    return {"R0": "south", "MY": "south", "MX": "north", "R180": "north"}.get(inst.getOrient(), "?")


def check_macros(report, targets, settings, block):
    die = block.getDieArea()
    centre_x, centre_y = (die.xMin() + die.xMax()) / 2, (die.yMin() + die.yMax()) / 2
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    tiles = [inst for inst in macros if inst.getMaster().getName() == settings.get("DWF_TILE_MASTER")]
    banks = [inst for inst in macros if inst.getMaster().getName() == "fakeram_256x128"]
    small = [inst for inst in macros if inst.getMaster().getName() == "fakeram_256x64"]
    report.item("macro count", (len(tiles), len(banks), len(small)) == (8, 8, 16),
                f"{len(tiles)} tiles, {len(banks)} spinor banks, {len(small)} link and scratch SRAMs")

    errors = []
    for tile in tiles:
        box = tile.getBBox()
        north = (box.yMin() + box.yMax()) / 2 > centre_y
        if facing(tile) != ("south" if north else "north"):
            errors.append(f"{tile.getName()} {tile.getOrient()} faces away from the band")
        west = (box.xMin() + box.xMax()) / 2 < centre_x
        if pin_side(tile) != ("west" if west else "east"):
            errors.append(f"{tile.getName()} {tile.getOrient()} turns its SRAM ports inward")
    for bank in banks:
        box = bank.getBBox()
        west = (box.xMin() + box.xMax()) / 2 < centre_x
        if pin_side(bank) != ("east" if west else "west"):
            errors.append(f"{bank.getName()} {bank.getOrient()} turns its pins from the centre")
    report.item("tile and bank orientation", not errors,
                "tiles face the band, banks face the centre" if not errors else "; ".join(errors[:4]))

    # SRAM pairs face each other across their channel
    errors, channels = [], []
    for inst in small:
        box = inst.getBBox()
        partners = [other for other in small if other is not inst
                    and other.getBBox().yMin() == box.yMin()
                    and abs(other.getBBox().xMin() - box.xMin()) < block.getDbUnitsPerMicron() * 40]
        if len(partners) != 1:
            errors.append(f"{inst.getName()} has no partner across a channel")
            continue
        other = partners[0].getBBox()
        left = box.xMin() < other.xMin()
        if pin_side(inst) != ("east" if left else "west"):
            errors.append(f"{inst.getName()} {inst.getOrient()} turns its pins from the channel")
        if left:
            channels.append(microns(block, other.xMin() - box.xMax()))
    widest = max(channels) if channels else float("nan")
    report.item("SRAM pairs", not errors and channels and widest <= targets["sram_channel"] + 1e-6,
                (f"{len(channels)} facing pairs, channels up to {widest:.2f} um" if not errors
                 else "; ".join(errors[:4])))

    # Channels between the tiles of a row
    rows = {}
    for tile in tiles:
        rows.setdefault(tile.getBBox().yMin(), []).append(tile.getBBox())
    gaps = []
    for boxes in rows.values():
        boxes.sort(key=lambda box: box.xMin())
        gaps += [microns(block, right.xMin() - left.xMax()) for left, right in zip(boxes, boxes[1:])]
    report.item("tile channels", len(rows) == 2 and gaps and max(gaps) <= targets["tile_channel"],
                f"{len(rows)} rows, channels {min(gaps, default=0):.2f} to {max(gaps, default=0):.2f} um")

    # Keep-out: no row within the halo of a macro, and no top cell over a tile
    halo = targets["macro_halo"] * block.getDbUnitsPerMicron()
    crowded = 0
    for row in block.getRows():
        rbox = row.getBBox()
        for inst in macros:
            box = inst.getBBox()
            if (rbox.xMin() < box.xMax() + halo and rbox.xMax() > box.xMin() - halo
                    and rbox.yMin() < box.yMax() + halo - 1 and rbox.yMax() > box.yMin() - halo + 1):
                crowded += 1
    report.item("macro halos", crowded == 0, f"{crowded} rows inside a {targets['macro_halo']} um halo")

    intruders = []
    tile_boxes = [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in (tile.getBBox() for tile in tiles)]
    for inst in block.getInsts():
        if inst.getMaster().getType() != "CORE" or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for x0, y0, x1, y1 in tile_boxes:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                intruders.append(inst.getName())
    blockages = len(list(block.getBlockages()))
    report.item("tile keep-out", not intruders and blockages >= len(tiles),
                f"{blockages} placement blockages, {len(intruders)} cells over the tiles")


def check_core_keepout(report, block):
    core = block.getCoreArea()
    outside = [inst.getName() for inst in block.getInsts()
               if not inst.getMaster().isBlock()
               and (inst.getBBox().xMin() < core.xMin() or inst.getBBox().xMax() > core.xMax()
                    or inst.getBBox().yMin() < core.yMin() or inst.getBBox().yMax() > core.yMax())]
    die = block.getDieArea()
    margin = microns(block, min(core.xMin() - die.xMin(), core.yMin() - die.yMin(),
                                die.xMax() - core.xMax(), die.yMax() - core.yMax()))
    report.item("core keep-out", not outside and margin >= 1.0,
                f"core {margin:.2f} um inside the die, {len(outside)} cells outside it")


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(iterm):
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = driver_of(net)
        if driver is None:
            return None
        inst = driver.getInst()
        if inst.getMaster().getName().startswith("ICG"):
            iterm = inst.findITerm("CLK")
            continue
        inputs = [term for term in inst.getITerms() if term.isInputSignal()]
        if len(inputs) != 1:
            return None
        iterm = inputs[0]
    return None


def next_links(net, depth=0):
    """Scan inputs and block scan pins fed by this net, through buffers."""
    found = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        master = inst.getMaster()
        pin = iterm.getMTerm().getName()
        if master.getName().startswith("SDFH") and pin == "SI":
            found.append(("flop", inst, None))
        elif master.isBlock() and re.fullmatch(r"scan_in\[\d+\]", pin):
            found.append(("block", inst, pin))
        elif iterm.isInputSignal() and re.match(r"(BUF|INV|HB)", master.getName()) and depth < 64:
            outputs = [term for term in inst.getITerms() if term.isOutputSignal()]
            if outputs and outputs[0].getNet() is not None:
                found += next_links(outputs[0].getNet(), depth + 1)
    return found


def reaches_port(net, depth=0):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            return bterm.getName()
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster()
        if iterm.isInputSignal() and re.match(r"(BUF|INV|HB)", master.getName()) and depth < 64:
            outputs = [term for term in iterm.getInst().getITerms() if term.isOutputSignal()]
            if outputs and outputs[0].getNet() is not None:
                port = reaches_port(outputs[0].getNet(), depth + 1)
                if port:
                    return port
    return None


def trace_chain(block, bterm):
    net = bterm.getNet()
    flops, blocks = [], []
    while net is not None and len(flops) < 1000000:
        links = next_links(net)
        if len(links) != 1:
            port = reaches_port(net)
            return flops, blocks, port, (None if port else f"{len(links)} scan loads on {net.getName()}")
        kind, inst, pin = links[0]
        if kind == "flop":
            flops.append(inst)
            net = inst.findITerm("QN").getNet()
        else:
            blocks.append(inst)
            net = inst.findITerm(pin.replace("scan_in", "scan_out")).getNet()
    return flops, blocks, None, "chain leaves no net"


def check_chains(report, targets, settings, block):
    scan_flops = {inst.getName() for inst in block.getInsts()
                  if inst.getMaster().getName().startswith("SDFH")}
    pattern = settings.get("DWF_SYNC_FIRST_STAGE", "*stage1*")
    chains, errors, in_chains, through_blocks = {}, [], set(), 0
    for bterm in block.getBTerms():
        match = re.fullmatch(r"scan_in\[(\d+)\]", bterm.getName())
        if not match:
            continue
        flops, blocks, port, problem = trace_chain(block, bterm)
        chain = int(match.group(1))
        if problem:
            errors.append(f"chain {chain}: {problem}")
            continue
        if port != f"scan_out[{chain}]":
            errors.append(f"chain {chain} ends at {port}")
        if blocks:
            through_blocks += 1
            continue
        if not flops:
            errors.append(f"chain {chain} holds no flip-flop")
            continue
        domains = {clock_root(inst.findITerm("CLK")) for inst in flops}
        if len(domains) != 1:
            errors.append(f"chain {chain} mixes {sorted(map(str, domains))}")
        domain = domains.pop()
        chains.setdefault(domain, []).append(len(flops))
        if fnmatch.fnmatch(flops[-1].getName(), pattern):
            errors.append(f"chain {chain} ends on synchroniser stage {flops[-1].getName()}")
        in_chains.update(inst.getName() for inst in flops)

    counts = {domain: len(lengths) for domain, lengths in chains.items()}
    report.item("scan chain count", counts == targets["chains"] and through_blocks == targets["block_chains"],
                f"{counts} own chains, {through_blocks} through tiles, target {targets['chains']} "
                f"and {targets['block_chains']}")
    configured = settings.get("DWF_SCAN_CHAINS", "").split()
    wanted = sorted(domain for domain, count in targets["chains"].items() for _ in range(count))
    report.item("scan chain setting", sorted(configured) == wanted, f"DWF_SCAN_CHAINS {' '.join(configured)}")
    lengths = [length for values in chains.values() for length in values]
    report.item("scan chain domains", not errors,
                (f"each chain one clock domain, lengths {min(lengths)} to {max(lengths)}" if lengths else "none")
                if not errors else "; ".join(errors[:4]))
    left_out = scan_flops - in_chains
    report.item("scan coverage", not left_out and scan_flops,
                f"{len(in_chains)} of {len(scan_flops)} scan flip-flops in chains"
                + (f", missing {sorted(left_out)[:3]}" if left_out else ""))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--floorplan-db", help="default: RESULTS/2_floorplan.odb")
    parser.add_argument("--placed-db", help="default: RESULTS/3_place.odb")
    args = parser.parse_args(sys.argv[1:])

    report = Report()
    try:
        settings = read_config(args.config)
        design = settings.get("DESIGN_NAME")
        if design not in TARGETS:
            raise ValueError(f"no targets for design '{design}'")
        targets = TARGETS[design]
        limits = read_limits(design)
        _, floorplan_block = load(args.floorplan_db or os.path.join(args.results, "2_floorplan.odb"))
        _, placed_block = load(args.placed_db or os.path.join(args.results, "3_place.odb"))
        if placed_block.getName() != design:
            raise ValueError(f"database holds {placed_block.getName()}, configuration {design}")

        check_outline(report, targets, settings, floorplan_block, placed_block)
        check_layers(report, targets, settings, limits, placed_block)
        check_pins(report, settings, placed_block)
        check_core_keepout(report, placed_block)
        if design == "dwf_top":
            check_macros(report, targets, settings, placed_block)
        check_chains(report, targets, settings, placed_block)
    except Exception as error:
        traceback.print_exc()
        report.item("check", False, f"could not run: {error}")

    print(f"{'FLOORPLAN CHECK FAIL' if report.failed else 'FLOORPLAN CHECK PASS'} ({report.failed} missed)")
    sys.exit(1 if report.failed else 0)


main()
