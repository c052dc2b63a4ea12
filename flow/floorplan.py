# ============================================================================
# floorplan.py  Outline, pin order and macro placement of both levels
# ============================================================================
#
#   openroad -python -exit floorplan.py LEVEL SCAN_NETLIST.odb OUTDIR

import math
import os
import re
import sys

import odb

# Track grid of the pin layers (platform make_tracks): M4 rows and M5 columns
TRACK_PITCH = 0.048
TRACK_OFFSET = 0.012
PIN_WIDTH = 0.024
PIN_LENGTH = 0.192

# Fixed sizes of the top level, in um
MACRO_HALO = 2.0
TILE_CHANNEL = 10.08
SRAM_CHANNEL = 11.984
SRAM_STACK_GAP = 2.016
COLUMN_GAP = 4.08
BANK_CHANNEL = 14.4
BAND_MARGIN = 8.0

# M8 straps of the top's grid (pdn.tcl): a VSS strap starts 2.28 um above
# the die's origin and its VDD twin 3.2 um higher, each 1.6 um wide, and
# the pair repeats every 12.5 um
MESH_PITCH = 12.5
MESH_PAIR_LOW = 2.28
MESH_PAIR_HEIGHT = 4.8
TOP_CELL_DENSITY = 0.50


def setting(name, default=None):
    value = os.environ.get(name, default)
    if value is None:
        sys.exit(f"floorplan: {name} is not set")
    return value


def snap_down(value, pitch, offset=0.0):
    return math.floor((value - offset) / pitch + 1e-9) * pitch + offset


def snap_up(value, pitch, offset=0.0):
    return math.ceil((value - offset) / pitch - 1e-9) * pitch + offset


def snap_near(value, pitch, offset=0.0):
    return round((value - offset) / pitch) * pitch + offset


def um(value):
    return f"{value:.3f}"


# ----------------------------------------------------------------------------
# Database queries
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, path):
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, path)
        self.block = self.db.getChip().getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()
        site = self.find_site(setting("PLACE_SITE"))
        self.row_height = site.getHeight() / self.dbu
        self.site_width = site.getWidth() / self.dbu

    def find_site(self, name):
        for lib in self.db.getLibs():
            for site in lib.getSites():
                if site.getName() == name:
                    return site
        sys.exit(f"floorplan: site {name} not found")

    def master(self, name):
        master = self.db.findMaster(name)
        if master is None:
            sys.exit(f"floorplan: master {name} not found")
        return master

    def size(self, master):
        return master.getWidth() / self.dbu, master.getHeight() / self.dbu

    def cell_area(self):
        total = 0.0
        for inst in self.block.getInsts():
            master = inst.getMaster()
            if not master.isBlock():
                width, height = self.size(master)
                total += width * height
        return total

    def macros(self, master_name, pattern=".*"):
        found = [inst for inst in self.block.getInsts()
                 if inst.getMaster().getName() == master_name
                 and re.search(pattern, inst.getName())]
        return sorted(found, key=lambda inst: index_of(inst.getName()))

    def ports(self, base):
        found = []
        for bterm in self.block.getBTerms():
            name = bterm.getName()
            match = re.fullmatch(r"(.+?)(?:\[(\d+)\])?", name)
            if match.group(1) == base:
                found.append((int(match.group(2) or 0), name))
        return [name for _, name in sorted(found)]

    def port_names(self):
        return {bterm.getName() for bterm in self.block.getBTerms()}


def index_of(name):
    match = re.search(r"\[(\d+)\]", name)
    return int(match.group(1)) if match else -1


# ----------------------------------------------------------------------------
# Outline of a block at a given utilisation and aspect ratio
# ----------------------------------------------------------------------------
def tap_area(netlist, core_width, core_height):
    tap_width, tap_height = netlist.size(netlist.master(setting("TAP_CELL_NAME")))
    rows = math.floor(core_height / netlist.row_height)
    per_row = 2 + math.floor(core_width / (2 * float(setting("DWF_TAP_DISTANCE", "25"))))
    return rows * per_row * tap_width * tap_height


def block_outline(netlist, utilisation, aspect, margin):
    cells = netlist.cell_area()

    def core_of(width):
        height = aspect * width + PIN_WIDTH
        return width - 2 * margin, height - 2 * margin

    def filled(width):
        core_width, core_height = core_of(width)
        used = cells + tap_area(netlist, core_width, core_height)
        return used / (core_width * core_height)

    low, high = 10.0, 2000.0
    for _ in range(60):
        middle = (low + high) / 2
        if filled(middle) > utilisation:
            low = middle
        else:
            high = middle
    width = snap_near(high, TRACK_PITCH, PIN_WIDTH)
    height = aspect * width + PIN_WIDTH
    return cells, width, height, filled(width)


# ----------------------------------------------------------------------------
# Pins along one edge, in the order given, on the layer's tracks
# ----------------------------------------------------------------------------
def edge_pins(netlist, groups, edge, start, end, lines, placed):
    names = []
    for group in groups.split():
        found = netlist.ports(group)
        if not found:
            sys.exit(f"floorplan: pin group {group} matches no port")
        names += found
    layer = "M5" if edge in ("south", "north") else "M4"
    pitch = (end - start) / max(len(names), 1)
    if pitch < 2 * TRACK_PITCH:
        sys.exit(f"floorplan: {len(names)} pins do not fit on the {edge} edge")
    for number, name in enumerate(names):
        along = snap_near(start + (number + 0.5) * pitch, TRACK_PITCH, TRACK_OFFSET)
        if edge == "south":
            location, size = (along, 0.0), (PIN_WIDTH, PIN_LENGTH)
        elif edge == "north":
            location, size = (along, netlist.die_height), (PIN_WIDTH, PIN_LENGTH)
        elif edge == "west":
            location, size = (0.0, along), (PIN_LENGTH, PIN_WIDTH)
        else:
            location, size = (netlist.die_width, along), (PIN_LENGTH, PIN_WIDTH)
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} "
                     f"-location {{{um(location[0])} {um(location[1])}}} "
                     f"-pin_size {{{um(size[0])} {um(size[1])}}} -force_to_die_boundary")
        placed.add(name)


def check_all_placed(netlist, placed):
    missing = sorted(netlist.port_names() - placed)
    if missing:
        sys.exit(f"floorplan: no edge for the ports {' '.join(missing)}")


# ----------------------------------------------------------------------------
# Tile: outline and pin order
# ----------------------------------------------------------------------------
def plan_tile(netlist):
    margin = float(setting("DWF_CORE_MARGIN"))
    cells, width, height, filled = block_outline(
        netlist, float(setting("DWF_UTILISATION")), float(setting("DWF_ASPECT")), margin)
    netlist.die_width, netlist.die_height = width, height
    print(f"floorplan: tile cells {cells:.1f} um2, die {width:.3f} x {height:.3f} um, "
          f"predicted utilisation {100 * filled:.2f}%")

    outline = [f"set ::env(DIE_AREA)  {{0 0 {um(width)} {um(height)}}}",
               f"set ::env(CORE_AREA) {{{um(margin)} {um(margin)} "
               f"{um(width - margin)} {um(height - margin)}}}"]

    lines, placed = [], set()
    edge_pins(netlist, setting("DWF_PINS_SOUTH"), "south", 2.0, width - 2.0, lines, placed)
    span = min(float(setting("DWF_SRAM_PIN_SPAN")), height - 4.0)
    edge_pins(netlist, setting("DWF_PINS_WEST"), "west",
              (height - span) / 2, (height + span) / 2, lines, placed)
    check_all_placed(netlist, placed)
    return outline, lines, []


# ----------------------------------------------------------------------------
# Top: outline, tiles, SRAM blocks, band and pins
# ----------------------------------------------------------------------------
def plan_top(netlist):
    margin = float(setting("DWF_CORE_MARGIN"))
    tiles = netlist.macros(setting("DWF_TILE_MASTER"))
    banks = netlist.macros("fakeram_256x128")
    links = netlist.macros("fakeram_256x64", setting("DWF_LINK_MATCH"))
    scratches = netlist.macros("fakeram_256x64", setting("DWF_SCRATCH_MATCH"))
    tables = netlist.macros("fakeram7_64x28")
    counts = (len(tiles), len(banks), len(links), len(scratches), len(tables))
    if counts != (8, 8, 8, 8, 1):
        sys.exit(f"floorplan: expected 8 tiles, 8 banks, 8 link, 8 scratch and 1 table, found {counts}")

    tile_width, tile_height = netlist.size(tiles[0].getMaster())
    bank_width, bank_height = netlist.size(banks[0].getMaster())
    sram_width, sram_height = netlist.size(links[0].getMaster())
    table_width, table_height = netlist.size(tables[0].getMaster())
    block_width = 2 * sram_width + SRAM_CHANNEL
    column = block_width + COLUMN_GAP

    # Square die from the tile rows and a band that holds the banks
    cells = netlist.cell_area()
    band_low = bank_height + 2 * BAND_MARGIN
    width_needed = 2 * margin + 2 * column + 4 * tile_width + 3 * TILE_CHANNEL
    side = max(width_needed, 2 * margin + 2 * tile_height + band_low)
    while True:
        band = side - 2 * margin - 2 * tile_height
        column = (side - 2 * margin - 4 * tile_width - 3 * TILE_CHANNEL) / 2
        core_width = side - 2 * margin
        free = (core_width * band
                - 8 * (bank_width + 2 * MACRO_HALO) * (bank_height + 2 * MACRO_HALO)
                + 4 * (column * tile_height - 2 * (sram_width + 2 * MACRO_HALO) * (2 * sram_height + SRAM_STACK_GAP + 2 * MACRO_HALO)))
        if cells / free <= TOP_CELL_DENSITY:
            break
        side += 2 * TRACK_PITCH * 10
    side = snap_near(side, TRACK_PITCH)
    netlist.die_width = netlist.die_height = side
    band = side - 2 * margin - 2 * tile_height
    print(f"floorplan: top cells {cells:.1f} um2, tile {tile_width:.3f} x {tile_height:.3f} um, "
          f"die {side:.3f} um square, band {band:.1f} um, columns {column:.1f} um, "
          f"cell density in band and columns {100 * cells / free:.1f}%")

    outline = [f"set ::env(DIE_AREA)  {{0 0 {um(side)} {um(side)}}}",
               f"set ::env(CORE_AREA) {{{um(margin)} {um(margin)} "
               f"{um(side - margin)} {um(side - margin)}}}"]
    lines = []

    def place(inst, x, y, orientation):
        x, y = snap_up(x, TRACK_PITCH), snap_up(y, TRACK_PITCH)
        lines.append(f"place_macro -macro_name {{{inst.getName()}}} "
                     f"-location {{{um(x)} {um(y)}}} -orientation {orientation}")
        lines.append(f"[[ord::get_db_block] findInst {{{inst.getName()}}}] setPlacementStatus FIRM")

    # Core as initialize_floorplan will cut it into whole rows and sites
    core_right = margin + math.floor((side - 2 * margin) / netlist.site_width) * netlist.site_width
    core_top = margin + math.floor((side - 2 * margin) / netlist.row_height) * netlist.row_height

    # Tile rows: north row 0 to 3 and south row 4 to 7, west to east, each
    # mirrored so that its own south edge faces the band and its own west
    # edge faces the SRAM block at its end of the row
    south_y = snap_up(margin, TRACK_PITCH)
    north_y = snap_down(core_top - tile_height, TRACK_PITCH)
    first_x = snap_up(margin + column, TRACK_PITCH)
    lines.append("# tiles")
    for number, tile in enumerate(tiles):
        row, slot = divmod(number, 4)
        x = first_x + slot * (tile_width + TILE_CHANNEL)
        east = slot >= 2
        if row == 0:
            place(tile, x, north_y, "MY" if east else "R0")
        else:
            place(tile, x, south_y, "R180" if east else "MX")

    # SRAM blocks at both ends of both rows: two pairs of link and scratch
    # macros facing each other across a channel, the nearest tile inside
    lines.append("# link and scratch blocks")
    for number in range(8):
        row, slot = divmod(number, 4)
        east = slot >= 2
        inner = slot in (0, 3)
        row_y = north_y if row == 0 else south_y
        pair_y = row_y + (tile_height - 2 * sram_height - SRAM_STACK_GAP) / 2
        if east:
            block_x = snap_down(core_right - block_width, TRACK_PITCH)
        else:
            block_x = snap_up(margin, TRACK_PITCH)
        left = (not inner) if not east else inner
        x = block_x if left else block_x + sram_width + SRAM_CHANNEL
        orientation = "MY" if left else "R0"
        link_low = row == 0
        # The read data pins sit at the macros' corners, so abutted macros
        # leave the router no legal way into them (M4 spacing)
        upper_y = pair_y + sram_height + SRAM_STACK_GAP
        link_y = pair_y if link_low else upper_y
        scratch_y = upper_y if link_low else pair_y
        place(links[number], x, link_y, orientation)
        place(scratches[number], x, scratch_y, orientation)

    # Band: ingress, four banks, network and table, four banks, egress
    lines.append("# spinor banks and coefficient table")
    band_y = margin + tile_height
    bank_y = band_y + (band - bank_height) / 2
    bank_pitch = bank_width + BANK_CHANNEL
    spare = core_width - 8 * bank_pitch
    west_start = margin + 0.25 * spare
    for number, bank in enumerate(banks):
        if number < 4:
            place(bank, west_start + number * bank_pitch, bank_y, "MY")
        else:
            x = side - west_start - (8 - number) * bank_pitch + BANK_CHANNEL
            place(bank, x, bank_y, "R0")

    # The table is 6 um tall, less than the gap between M8 straps, so it
    # is centred on a VSS and VDD pair near the band's middle, which its
    # M5 straps then reach
    pair = round((band_y + band / 2 - MESH_PAIR_LOW - MESH_PAIR_HEIGHT / 2) / MESH_PITCH)
    table_y = MESH_PAIR_LOW + pair * MESH_PITCH + MESH_PAIR_HEIGHT / 2 - table_height / 2
    if table_height < MESH_PAIR_HEIGHT:
        sys.exit("floorplan: the coefficient table is too short to span a pair of M8 straps")
    place(tables[0], (side - table_width) / 2, snap_down(table_y, TRACK_PITCH), "R0")

    # No top cell over a tile or within its halo; the channels between the
    # tiles keep their rows, so that the buffers of nets that cross a tile
    # can stand beside its pins. With one blockage over each whole tile row,
    # channels included, such buffers were moved to the ends of the row:
    # single wires of 300 to 560 um, 170 pins over the slew limit at the
    # global route (run 017). The blockages go in after macro placement,
    # whose fit check would count them as full.
    blockages = ["# placement blockages over the tiles and their halos"]
    dbu = netlist.dbu
    for slot in range(4):
        x0 = first_x + slot * (tile_width + TILE_CHANNEL) - MACRO_HALO
        x1 = x0 + tile_width + 2 * MACRO_HALO
        for low, high in ((0.0, south_y + tile_height + MACRO_HALO), (north_y - MACRO_HALO, side)):
            box = [round(value * dbu) for value in (x0, low, x1, high)]
            blockages.append(f"odb::dbBlockage_create [ord::get_db_block] {box[0]} {box[1]} {box[2]} {box[3]}")

    # Pins: the south ones in the west column, where their buffers can stand,
    # ingress west and egress east
    lines.append("# pins")
    placed = set()
    edge_pins(netlist, setting("DWF_PINS_SOUTH"), "south", 2.0, column + margin - 2.0, lines, placed)
    edge_pins(netlist, setting("DWF_PINS_WEST"), "west", band_y + 2.0, band_y + band - 2.0, lines, placed)
    edge_pins(netlist, setting("DWF_PINS_EAST"), "east", band_y + 2.0, band_y + band - 2.0, lines, placed)
    check_all_placed(netlist, placed)
    return outline, lines, blockages


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    level, database, out_dir = sys.argv[1:4]
    netlist = Netlist(database)
    if level == setting("DWF_TILE_MASTER", "dwf_tile"):
        outline, lines, blockages = plan_tile(netlist)
    else:
        outline, lines, blockages = plan_top(netlist)
    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "outline.tcl"), "w") as handle:
        handle.write("\n".join(outline) + "\n")
    with open(os.path.join(out_dir, "placement.tcl"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(out_dir, "blockages.tcl"), "w") as handle:
        handle.write("\n".join(blockages) + "\n")


main()
