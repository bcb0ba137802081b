# ============================================================================
# floorplan.py : chip outline, pad ring, macros and power grid
# ============================================================================

import argparse
import math
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

import odb

# ----------------------------------------------------------------------------
# Floorplan, in um
# ----------------------------------------------------------------------------

CORE_SIDE      = 3050.0   # at most 54% of the core less the keep-out holds cells and macros
SEAL_OFFSET    = 70.0     # seal ring allowance outside the bond pads
CORE_MARGIN    = 50.0     # core ring and clearance between the I/O cells and the core
KEEPOUT_SHARE  = 5        # keep-out side is a fifth of the core side
HUB_TOP        = 1600.0   # hub band from the partitions' top edge up to here
MACRO_CHANNEL  = 60.0     # between bank rows and between partitions
COLUMN_CHANNEL = 300.0    # between the bank columns, a way from the north channel to the hub
WEST_CHANNEL   = 100.0    # between the core's west edge and the banks, another such way
PAD_GAP        = 5.0      # I/O filler between neighbouring pads
PIN_KEEPOUT    = 8.0      # no cells right in front of a macro's pin edge

BANK_MASTER      = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
PARTITION_MASTER = "cdec_viterbi"
CORNER_MASTER    = "sg13g2_Corner"
CORE_SITE        = "CoreSite"
BONDPAD_MASTER   = "bondpad_70x70"
RESERVED_PADS    = ["monitor_pad", "fuse_pad"]
SIGNAL_PAD       = "sg13g2_IOPadIn"
IO_FILLERS       = ["sg13g2_Filler10000", "sg13g2_Filler4000", "sg13g2_Filler2000",
                    "sg13g2_Filler1000", "sg13g2_Filler400", "sg13g2_Filler200"]
ROUTING_LAYERS   = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

CORE_SUPPLY = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS"}
IO_SUPPLY   = {"sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}

# ----------------------------------------------------------------------------
# Power grid, in um
# ----------------------------------------------------------------------------

RING_WIDTH     = 15.0     # TopMetal1 on the west and east sides, TopMetal2 on north and south
RING_SPACING   = 3.0
RING_OFFSET    = 5.0
RAIL_WIDTH     = 0.44     # Metal1 follow-pin rails
TM1_WIDTH      = 2.2      # vertical straps, each with a via stack down to every rail,
TM1_PITCH      = 20.0     # so that a short pitch keeps rail and stack drop low
TM2_WIDTH      = 8.0      # horizontal straps
TM2_PITCH      = 60.0
BANK_M5_WIDTH  = 3.0      # horizontal straps over each bank
BANK_M5_PITCH  = 30.0     # every net crosses the 38.8 um periphery at least once
BANK_M5_OFFSET = 4.0
PAD_STRAP      = 60.0     # width of each pad's strap to the core ring, before it is cut into fingers
FINGER_WIDTH   = 28.0     # TopMetal2 over 30 um wide would need slits
FINGER_GAP     = 5.0
FINGER_MIN     = 5.0


@dataclass
class Group:
    """Pads that abut at the pad pitch, centred on a coordinate along the row."""
    keys: list
    centre: float


@dataclass
class Side:
    row: str
    items: list = field(default_factory=list)   # Group, or "core" and "io" for floating supply pads


def micron(dbu_value, dbu):
    return dbu_value / dbu


def snap(value, grid):
    return round(round(value / grid) * grid, 3)


def snap_up(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 3)


def snap_down(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 3)


def pin_edge(master):
    """The edge (top or bottom) that a macro's signal pins sit on when it is placed R0."""
    ys = []
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            box = mpin.getBBox()
            ys.append((box.yMin() + box.yMax()) / 2)
    if not ys:
        sys.exit(f"floorplan: {master.getName()} has no signal pins")
    mean = sum(ys) / len(ys)
    return "top" if mean > master.getHeight() / 2 else "bottom"


def facing(master, wanted):
    """R0 if the pins already face the wanted way, else the mirror about the x axis."""
    return "R0" if pin_edge(master) == wanted else "MX"


def index_of(name, word):
    found = re.search(word + r"\D*(\d+)", name)
    if not found:
        sys.exit(f"floorplan: no {word} number in instance {name}")
    return int(found.group(1))


def main():
    parser = argparse.ArgumentParser(description="Write the chip floorplan scripts from the synthesised netlist.")
    parser.add_argument("odb", help="synthesised database (1_synth.odb)")
    parser.add_argument("out", help="folder for the generated scripts")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    header = f"# Generated by flow/gemshorn_cdec/floorplan.py from {Path(args.odb).name}; edit the generator, not this file.\n"

    # ------------------------------------------------------------------------
    # Pad stack, die and core
    # ------------------------------------------------------------------------

    def master(name):
        found = db.findMaster(name)
        if found is None:
            sys.exit(f"floorplan: master {name} is not loaded")
        return found

    pad_depth  = micron(master(SIGNAL_PAD).getHeight(), dbu)
    pad_width  = micron(master(SIGNAL_PAD).getWidth(), dbu)
    bond_depth = micron(master(BONDPAD_MASTER).getHeight(), dbu)
    corner     = micron(master(CORNER_MASTER).getWidth(), dbu)
    io_offset   = SEAL_OFFSET + bond_depth
    core_offset = io_offset + pad_depth + CORE_MARGIN
    die_side    = CORE_SIDE + 2 * core_offset
    row_start   = io_offset + corner
    row_end     = die_side - io_offset - corner

    # The core starts on the first site and row inside its offset and holds
    # whole sites and rows.
    core_site = next(site for lib in db.getLibs() for site in lib.getSites() if site.getName() == CORE_SITE)
    site_w = micron(core_site.getWidth(), dbu)
    row_h  = micron(core_site.getHeight(), dbu)
    core_x = snap_up(core_offset, site_w)
    core_y = snap_up(core_offset, row_h)
    core_w = snap_down(CORE_SIDE, site_w)
    core_h = snap(CORE_SIDE, row_h)

    (out / "floorplan_outline.mk").write_text(
        header
        + f"export DIE_AREA  = 0 0 {die_side:g} {die_side:g}\n"
        + f"export CORE_AREA = {core_x:g} {core_y:g} {core_x + core_w:g} {core_y + core_h:g}\n")

    def die_x(x):
        return round(core_x + x, 3)

    def die_y(y):
        return round(core_y + y, 3)

    def die_box(x0, y0, x1, y1):
        return " ".join(str(round(v * dbu)) for v in (die_x(x0), die_y(y0), die_x(x1), die_y(y1)))

    # ------------------------------------------------------------------------
    # Macros, in core coordinates
    # ------------------------------------------------------------------------

    banks = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == BANK_MASTER),
                   key=lambda inst: index_of(inst.getName(), "bank"))
    partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == PARTITION_MASTER),
                        key=lambda inst: index_of(inst.getName(), "viterbi"))
    if len(banks) != 6 or len(partitions) != 3:
        sys.exit(f"floorplan: found {len(banks)} banks and {len(partitions)} partitions, expected 6 and 3")

    bank_w = micron(banks[0].getMaster().getWidth(), dbu)
    bank_h = micron(banks[0].getMaster().getHeight(), dbu)
    part_w = micron(partitions[0].getMaster().getWidth(), dbu)
    part_h = micron(partitions[0].getMaster().getHeight(), dbu)
    size = {"bank": (bank_w, bank_h), "partition": (part_w, part_h)}

    # Partitions fill the south row with two equal channels, ports up to the hub.
    part_gap = (core_w - 3 * part_w) / 2
    places = []
    part_orient = facing(partitions[0].getMaster(), "top")
    for k, inst in enumerate(partitions):
        places.append((inst, snap_down(k * (part_w + part_gap), site_w), 0.0, part_orient, "partition"))

    # Banks in three rows of two. The lower row faces the hub, the middle and
    # top rows face the north channel between them.
    bank_rows = [(snap_down(HUB_TOP, row_h), "bottom"),
                 (snap_down(HUB_TOP + bank_h + MACRO_CHANNEL, row_h), "top"),
                 (snap_down(core_h - bank_h, row_h), "bottom")]
    bank_columns = [snap_down(WEST_CHANNEL, site_w), snap_down(WEST_CHANNEL + bank_w + COLUMN_CHANNEL, site_w)]
    for k, inst in enumerate(banks):
        y, wanted = bank_rows[k // 2]
        places.append((inst, bank_columns[k % 2], y, facing(inst.getMaster(), wanted), "bank"))

    keepout_side = CORE_SIDE / KEEPOUT_SHARE
    keepout = (core_w - keepout_side, core_h - keepout_side, core_w, core_h)
    north_channel = (bank_rows[1][0] + bank_h, bank_rows[2][0])
    hub = (part_h, bank_rows[0][0])

    for inst, x, y, orient, kind in places:
        w, h = size[kind]
        if x + w > keepout[0] and y + h > keepout[1]:
            sys.exit(f"floorplan: {inst.getName()} overlaps the keep-out")
        if x + w > core_w or y + h > core_h:
            sys.exit(f"floorplan: {inst.getName()} leaves the core")

    lines = [header, "# Macros\n"]
    for inst, x, y, orient, kind in places:
        lines.append(f"place_macro -macro_name {{{inst.getName()}}} -location {{{die_x(x):g} {die_y(y):g}}} "
                     f"-orientation {orient} -exact\n")

    # A strip in front of each pin edge stays free of cells, for pin access.
    lines.append("\n# Pin access strips\nset block [ord::get_db_block]\n")
    for inst, x, y, orient, kind in places:
        w, h = size[kind]
        pins_up = (pin_edge(inst.getMaster()) == "top") == (orient == "R0")
        y0, y1 = (y + h, y + h + PIN_KEEPOUT) if pins_up else (y - PIN_KEEPOUT, y)
        if y0 >= 0 and y1 <= core_h:
            lines.append(f"odb::dbBlockage_create $block {die_box(x, y0, x + w, y1)}\n")

    # No pin faces the channel between the lower two bank rows, and no wire
    # can leave it upwards or downwards over the banks, so cells placed there
    # route the long way round. It stays empty.
    lines.append("\n# Channel between the two lower bank rows\n")
    lower_top = bank_rows[0][0] + bank_h
    for column in bank_columns:
        lines.append(f"odb::dbBlockage_create $block {die_box(column, lower_top, column + bank_w, bank_rows[1][0])}\n")
    (out / "floorplan_macros.tcl").write_text("".join(lines))

    # ------------------------------------------------------------------------
    # Pad ring
    # ------------------------------------------------------------------------

    pads = {"n": {}, "e": {}, "s": {}, "w": {}}
    for inst in block.getInsts():
        name, kind = inst.getName(), inst.getMaster().getName()
        if not inst.getMaster().isPad():
            continue
        found = re.match(r"u_pad_([nesw])_(\w+)$", name)
        if not found:
            sys.exit(f"floorplan: pad {name} has no side in its name")
        side, key = found.groups()
        if kind in CORE_SUPPLY:
            key = "core:" + key
        elif kind in IO_SUPPLY:
            key = "io:" + key
        pads[side][key] = inst

    hub_centre   = die_y((hub[0] + hub[1]) / 2)
    channel_west = die_x(part_w + part_gap / 2)
    channel_east = die_x(2 * part_w + 1.5 * part_gap)
    clock_gap    = die_x((bank_columns[1] + bank_w + keepout[0]) / 2)
    over_keepout = die_x((keepout[0] + keepout[2]) / 2)

    sides = {
        # West and east face the hub band, with their I/O supply pair in the middle.
        "w": Side("IO_WEST", ["core",
                              Group([*(f"if_data_{k}" for k in range(6)), "io", "io", "if_data_6", "if_data_7",
                                     "if_valid", "if_marker_0", "if_marker_1"], hub_centre),
                              "core", "core"]),
        "e": Side("IO_EAST", ["core",
                              Group([*(f"out_data_{k}" for k in range(6)), "io", "io", "out_data_6", "out_data_7",
                                     "out_valid", "out_tag_0", "out_tag_1"], hub_centre),
                              "core", "core"]),
        # North: supplies along the bank columns, the clocks between the banks and
        # the keep-out, and the reserved pads over the keep-out.
        "n": Side("IO_NORTH", ["io", "core", "io", "io", "io", "core", "io", "io", "io", "core", "io", "io",
                               Group(["core_clk", "if_clk"], clock_gap),
                               Group(RESERVED_PADS, over_keepout)]),
        # South: the ring and reset pads at the west channel, the test pads at the
        # east channel between the partitions.
        "s": Side("IO_SOUTH", ["core", "io",
                               Group(["rst_n", "ring_clk", "ring_sel", "ring_in", "ring_out"], channel_west),
                               "io", "core",
                               Group(["test_mode", "scan_en", "mbist_en", "mbist_done", "mbist_fail"], channel_east),
                               "io", "core"]),
    }

    def supply_order(key):
        number = re.search(r"(\d+)$", key)
        return (int(number.group(1)) if number else 0, key)

    pitch = pad_width + PAD_GAP
    placed = {}
    for side, plan in sides.items():
        free = {kind: sorted((k for k in pads[side] if k.startswith(kind + ":")), key=supply_order)
                for kind in ("core", "io")}
        # VDD and VSS alternate along the side, the majority net at both ends.
        by_net = {}
        for key in free["core"]:
            by_net.setdefault(CORE_SUPPLY[pads[side][key].getMaster().getName()], []).append(key)
        nets = sorted(by_net.values(), key=len, reverse=True)
        free["core"] = [group[k] for k in range(len(nets[0])) for group in nets if k < len(group)]
        taken = set()

        def take(token):
            if token in ("core", "io"):
                if not free[token]:
                    sys.exit(f"floorplan: side {side} has too few {token} supply pads")
                key = free[token].pop(0)
            else:
                key = token
                if key not in pads[side]:
                    sys.exit(f"floorplan: pad u_pad_{side}_{key} is missing")
            taken.add(key)
            return key

        # Anchored groups first, then floating pads spread evenly between them.
        fixed = []
        for item in plan.items:
            if isinstance(item, Group):
                keys = [take(token) for token in item.keys]
                start = item.centre - (len(keys) * pitch - PAD_GAP) / 2
                fixed.append([(key, start + k * pitch) for k, key in enumerate(keys)])
            else:
                fixed.append(item)
        slots, pending, left = [], [], row_start
        for item in fixed + [None]:
            if item is None or isinstance(item, list):
                right = item[0][1] if item else row_end
                space = (right - left - len(pending) * pad_width) / (len(pending) + 1)
                if pending and space < PAD_GAP:
                    sys.exit(f"floorplan: side {side} has no room for {len(pending)} pads between {left:g} and {right:g}")
                for k, token in enumerate(pending):
                    slots.append((take(token), left + space * (k + 1) + pad_width * k))
                pending = []
                if item:
                    if item[0][1] < left + PAD_GAP - 1e-6:
                        sys.exit(f"floorplan: a pad group on side {side} overlaps its neighbour")
                    slots += item
                    left = item[-1][1] + pad_width
            else:
                pending.append(item)
        if left > row_end + 1e-6:
            sys.exit(f"floorplan: side {side} runs past the corner")
        unused = set(pads[side]) - taken
        if unused:
            sys.exit(f"floorplan: side {side} has pads with no place: {sorted(unused)}")
        for kind, names in CORE_SUPPLY.items():
            if not any(pads[side][key].getMaster().getName() == kind for key, _ in slots):
                sys.exit(f"floorplan: side {side} has no {names} pad")
        placed[side] = [(pads[side][key].getName(), float(int(position))) for key, position in slots]

    lines = [header,
             "# I/O rows\n",
             f"make_fake_io_site -name chip_io_site -width 1 -height {pad_depth:g}\n",
             f"make_fake_io_site -name chip_corner_site -width {corner:g} -height {corner:g}\n",
             "make_io_sites -horizontal_site chip_io_site -vertical_site chip_io_site "
             f"-corner_site chip_corner_site -offset {io_offset:g}\n",
             "\n# Pads\n"]
    for side, plan in sides.items():
        for name, position in placed[side]:
            lines.append(f"place_pad -row {plan.row} -location {position:g} {{{name}}}\n")
    lines += ["\n# Corners and fillers\n",
              f"place_corners {CORNER_MASTER}\n"]
    for plan in sides.values():
        lines.append(f"place_io_fill -row {plan.row} {' '.join(IO_FILLERS)}\n")
    # The ring's supply pins join the chip's nets before abutment, which would
    # otherwise give each ring net a name and a block pin of its own.
    lines += ["\n# Pad ring supplies\n",
              "add_global_connection -net VDD -pin_pattern {^vdd$} -power\n",
              "add_global_connection -net VSS -pin_pattern {^vss$} -ground\n",
              "add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power\n",
              "add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground\n",
              "global_connect\n",
              "connect_by_abutment\n",
              "\n# Reserved pads\n",
              "# The RTL leaves them unconnected. Each gets a net of its own, which the\n",
              "# bond pad then joins, since the two pins touch in the layout.\n",
              "foreach pad {" + " ".join(RESERVED_PADS) + "} {\n",
              "  set net [odb::dbNet_create [ord::get_db_block] $pad]\n",
              "  [[[ord::get_db_block] findInst u_pad_n_$pad] findITerm pad] connect $net\n",
              "}\n",
              "\n# Bond pads, which also give each port its one pin\n",
              f"place_bondpad -bond {BONDPAD_MASTER} -offset {{{(pad_width - bond_depth) / 2:g} {-bond_depth:g}}} u_pad_*\n",
              "remove_io_rows\n",
              "\n# The bond pads gave the reserved nets block pins too, which the netlist\n",
              "# does not have, since the RTL gives these pads no chip port.\n",
              "foreach pad {" + " ".join(RESERVED_PADS) + "} {\n",
              "  odb::dbBTerm_destroy [[ord::get_db_block] findBTerm $pad]\n",
              "}\n"]

    # ------------------------------------------------------------------------
    # Keep-out
    # ------------------------------------------------------------------------

    # No cells and no wires on any routing layer, but fill may go there.
    box = die_box(*keepout)
    lines += ["\n# Keep-out for the process monitor and fuse bank\n",
              "set block [ord::get_db_block]\n",
              "set tech [ord::get_db_tech]\n",
              f"odb::dbBlockage_create $block {box}\n"]
    for layer in ROUTING_LAYERS:
        lines.append(f"odb::dbObstruction_create $block [$tech findLayer {layer}] {box}\n")
    (out / "floorplan_pads.tcl").write_text("".join(lines))

    # Rows are cut at the macros, and end where the keep-out begins.
    kx0, ky0, kx1, ky1 = (int(v) for v in die_box(*keepout).split())
    (out / "floorplan_rows.tcl").write_text(header + f"""\
cut_rows

# Rows end at the keep-out
set block [ord::get_db_block]
foreach row [$block getRows] {{
  set box [$row getBBox]
  if {{[$box yMax] <= {ky0} || [$box yMin] >= {ky1} || [$box xMax] <= {kx0} || [$box xMin] >= {kx1}}} continue
  set site   [$row getSite]
  set name   [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites  [expr {{({kx0} - [$box xMin]) / [$site getWidth]}}]
  odb::dbRow_destroy $row
  if {{$sites > 0}} {{
    odb::dbRow_create $block $name $site {{*}}$origin $orient HORIZONTAL $sites [$site getWidth]
  }}
}}
""")

    # ------------------------------------------------------------------------
    # Power grid
    # ------------------------------------------------------------------------

    strap_offset = {"TopMetal1": TM1_PITCH / 4, "TopMetal2": TM2_PITCH / 4}
    grid = [header, """\
# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
""",
            "\n# Core ring, VSS inside and VDD outside, joined to the pads after the grid\n",
            "define_pdn_grid -name core_grid -voltage_domains CORE\n",
            f"add_pdn_ring -grid core_grid -layers {{TopMetal1 TopMetal2}} -widths {RING_WIDTH:g} "
            f"-spacings {RING_SPACING:g} -core_offsets {RING_OFFSET:g} -starts_with GROUND\n",
            "\n# Rails and straps\n",
            f"add_pdn_stripe -grid core_grid -layer Metal1 -width {RAIL_WIDTH:g} -followpins -extend_to_core_ring\n",
            f"add_pdn_stripe -grid core_grid -layer TopMetal1 -width {TM1_WIDTH:g} -pitch {TM1_PITCH:g} "
            f"-spacing {TM1_PITCH / 2 - TM1_WIDTH:g} -offset {strap_offset['TopMetal1']:g} -starts_with GROUND "
            "-extend_to_core_ring\n",
            f"add_pdn_stripe -grid core_grid -layer TopMetal2 -width {TM2_WIDTH:g} -pitch {TM2_PITCH:g} "
            f"-spacing {TM2_PITCH / 2 - TM2_WIDTH:g} -offset {strap_offset['TopMetal2']:g} -starts_with GROUND "
            "-extend_to_core_ring\n",
            "add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}\n",
            "add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}\n",
            "\n# Banks: Metal5 across the Metal4 supply pins, up to the TopMetal1 straps\n",
            f"define_pdn_grid -name bank_grid -macro -cells {BANK_MASTER} -grid_over_boundary -voltage_domains CORE\n",
            f"add_pdn_stripe -grid bank_grid -layer Metal5 -width {BANK_M5_WIDTH:g} -pitch {BANK_M5_PITCH:g} "
            f"-spacing {BANK_M5_PITCH / 2 - BANK_M5_WIDTH:g} -offset {BANK_M5_OFFSET:g}\n",
            "add_pdn_connect -grid bank_grid -layers {Metal4 Metal5}\n",
            "add_pdn_connect -grid bank_grid -layers {Metal5 TopMetal1}\n",
            "\n# Partitions: TopMetal2 straps onto their TopMetal1 supply pins\n",
            f"define_pdn_grid -name partition_grid -macro -cells {PARTITION_MASTER} -voltage_domains CORE\n",
            "add_pdn_connect -grid partition_grid -layers {TopMetal1 TopMetal2}\n"]
    (out / "floorplan_pdn.tcl").write_text("".join(grid))

    # ------------------------------------------------------------------------
    # Pad connections of the core ring
    # ------------------------------------------------------------------------

    # Only the core supply pads feed the ring. A VDD pad joins on TopMetal2
    # from its TopMetal2 pin, a VSS pad on the far ring line from its TopMetal1
    # rail, crossing the VDD line on the other top metal.
    def nearest_core(master_name, pin_name, layer):
        mterm = master(master_name).findMTerm(pin_name)
        boxes = [box for mpin in mterm.getMPins() for box in mpin.getGeometry()
                 if box.getTechLayer() and box.getTechLayer().getName() == layer]
        box = max(boxes, key=lambda b: b.yMax())
        return tuple(micron(v, dbu) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    vdd_pin = nearest_core("sg13g2_IOPadVdd", "vdd", "TopMetal2")
    vss_pin = nearest_core("sg13g2_IOPadVss", "vss", "TopMetal1")
    core_edge = {"w": core_x, "e": die_side - core_x - core_w, "s": core_y, "n": die_side - core_y - core_h}
    ring_inner = {side: (edge - RING_OFFSET - RING_WIDTH, edge - RING_OFFSET) for side, edge in core_edge.items()}
    ring_outer = {side: (inner[0] - RING_SPACING - RING_WIDTH, inner[0] - RING_SPACING)
                  for side, inner in ring_inner.items()}
    core_origin = {"w": core_y, "e": core_y, "s": core_x, "n": core_x}
    spacing = {"TopMetal1": 1.64, "TopMetal2": 2.0}
    width = {"TopMetal1": TM1_WIDTH, "TopMetal2": TM2_WIDTH}
    pitch_of = {"TopMetal1": TM1_PITCH, "TopMetal2": TM2_PITCH}

    def core_straps(side, layer, net, high):
        """Centres of the net's core straps on the layer, along the row up to high."""
        if (layer == "TopMetal2") != (side in ("w", "e")):
            return                          # they run along this side and end short of it
        centre = core_origin[side] + strap_offset[layer] + (0 if net == "VSS" else pitch_of[layer] / 2)
        while centre - width[layer] < high + pitch_of[layer]:
            yield centre
            centre += pitch_of[layer]

    def free_span(side, layer, net, low, high):
        """The widest part of [low, high] along the row that clears the other net's core straps."""
        other = "VSS" if net == "VDD" else "VDD"
        blocked = [(centre - width[layer] / 2 - spacing[layer], centre + width[layer] / 2 + spacing[layer])
                   for centre in core_straps(side, layer, other, high)]
        edges = sorted([low, high] + [v for b in blocked for v in b if low < v < high])
        best = (low, low)
        for a, b in zip(edges, edges[1:]):
            if not any(x0 < (a + b) / 2 < x1 for x0, x1 in blocked) and b - a > best[1] - best[0]:
                best = (a, b)
        if best[1] - best[0] < 10.0:
            sys.exit(f"floorplan: no room for a {net} pad connection on side {side} at {low:g}")
        middle, half = (best[0] + best[1]) / 2, min(PAD_STRAP / 2, (best[1] - best[0]) / 2)
        return round(middle - half, 3), round(middle + half, 3)

    def split(low, high):
        """Equal fingers across [low, high], none of them too narrow."""
        if high - low < FINGER_MIN:
            return []
        count = math.ceil((high - low + FINGER_GAP) / (FINGER_WIDTH + FINGER_GAP) - 1e-9)
        size = (high - low - (count - 1) * FINGER_GAP) / count
        return [(round(low + k * (size + FINGER_GAP), 3), round(low + k * (size + FINGER_GAP) + size, 3))
                for k in range(count)]

    def fingers(side, layer, net, low, high):
        """The pad strap over [low, high] as fingers that need no slits, the main one first."""
        own = [centre for centre in core_straps(side, layer, net, high)
               if low - width[layer] / 2 < centre < high + width[layer] / 2]
        if not own:
            return sorted(split(low, high), key=lambda piece: piece[0] - piece[1])

        # A core strap of the same net merges with the pad strap where both
        # reach the ring, so one finger is centred on it and covers it.
        middle = min(max(own[0], low + FINGER_WIDTH / 2), high - FINGER_WIDTH / 2)
        main = (round(max(low, middle - FINGER_WIDTH / 2), 3), round(min(high, middle + FINGER_WIDTH / 2), 3))
        if own[0] - width[layer] / 2 < main[0] or own[0] + width[layer] / 2 > main[1]:
            sys.exit(f"floorplan: the {net} pad strap on side {side} at {low:g} does not cover its core strap")
        return [main] + split(low, main[0] - FINGER_GAP) + split(main[1] + FINGER_GAP, high)

    def die_rect(side, along0, along1, depth0, depth1):
        if side == "w":
            return depth0, along0, depth1, along1
        if side == "e":
            return die_side - depth1, along0, die_side - depth0, along1
        if side == "s":
            return along0, depth0, along1, depth1
        return along0, die_side - depth1, along1, die_side - depth0

    straps, vias, sources = [], [], []
    for side in sides:
        vertical_ring = side in ("w", "e")
        for name, position in placed[side]:
            kind = block.findInst(name).getMaster().getName()
            if kind not in CORE_SUPPLY:
                continue
            net = CORE_SUPPLY[kind]
            if net == "VDD":
                layer = "TopMetal2"
                along = free_span(side, layer, net, position + vdd_pin[0], position + vdd_pin[2]) \
                    if vertical_ring else (position + vdd_pin[0] + 2.5, position + vdd_pin[2] - 2.5)
                depth = (io_offset + vdd_pin[1], ring_outer[side][1])
                if vertical_ring:
                    vias.append((net, side, layer, along, ring_outer[side], True))
            else:
                layer = "TopMetal2" if vertical_ring else "TopMetal1"
                rail = (io_offset + vss_pin[1], io_offset + vss_pin[3])
                along = free_span(side, "TopMetal2" if vertical_ring else "TopMetal1", net,
                                  position + vss_pin[0] + 1.0, position + vss_pin[2] - 1.0)
                depth = (rail[0], ring_inner[side][1])
                vias.append((net, side, layer, along, ring_inner[side], True))
                if vertical_ring:
                    vias.append((net, side, layer, along, rail, False))
            pieces = fingers(side, layer, net, *along)
            for piece in pieces:
                straps.append((net, layer, die_rect(side, *piece, *depth)))
            box = die_rect(side, *pieces[0], *depth)
            sources.append((net, layer, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2))

    # One TopVia2 array per finger. Where a core strap of the same net meets
    # the ring, pdngen has placed its own array on another cut grid, so that
    # band is left out, since overlapping cuts merge into odd sizes.
    cut, cut_space, enclosure = 0.9, 1.06, 0.5
    arrays = []
    for net, side, layer, along, depth, on_ring in vias:
        pieces = fingers(side, layer, net, *along)
        if on_ring:
            for centre in core_straps(side, layer, net, along[1]):
                band = (centre - width[layer] / 2 - cut_space, centre + width[layer] / 2 + cut_space)
                pieces = [piece for low, high in pieces
                          for piece in ((low, min(high, band[0])), (max(low, band[1]), high))
                          if piece[1] - piece[0] >= cut + 2 * enclosure]
        arrays += [(net, die_rect(side, *piece, *depth)) for piece in pieces]

    lines = [header, f"""\
# Straps from the core supply pads to the core ring
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
"""]
    for net in ("VDD", "VSS"):
        lines.append(f"set wire_{net} [odb::dbSWire_create [$block findNet {net}] ROUTED]\n")
    for net, layer, box in straps:
        lines.append(f"odb::dbSBox_create $wire_{net} [$tech findLayer {layer}] "
                     f"{' '.join(str(round(v * dbu)) for v in box)} STRIPE\n")
    lines.append("\n# TopVia2 arrays where a strap meets its ring line or pad rail\n")
    for k, (net, box) in enumerate(arrays):
        columns = int((box[2] - box[0] - 2 * enclosure - cut) / (cut + cut_space)) + 1
        rows = int((box[3] - box[1] - 2 * enclosure - cut) / (cut + cut_space)) + 1
        centre = (round((box[0] + box[2]) / 2 * dbu), round((box[1] + box[3]) / 2 * dbu))
        lines.append(f"set via [odb::dbVia_create $block pad_strap_via_{k}]\n"
                     f"set params [odb::dbViaParams]\n"
                     f"$params setBottomLayer [$tech findLayer TopMetal1]\n"
                     f"$params setCutLayer [$tech findLayer TopVia2]\n"
                     f"$params setTopLayer [$tech findLayer TopMetal2]\n")
        for key, value in (("XCutSize", cut), ("YCutSize", cut), ("XCutSpacing", cut_space), ("YCutSpacing", cut_space),
                           ("XBottomEnclosure", enclosure), ("YBottomEnclosure", enclosure),
                           ("XTopEnclosure", enclosure), ("YTopEnclosure", enclosure)):
            lines.append(f"$params set{key} {round(value * dbu)}\n")
        lines.append(f"$params setNumCutRows {rows}\n$params setNumCutCols {columns}\n$via setViaParams $params\n"
                     f"odb::dbSBox_create $wire_{net} $via {centre[0]} {centre[1]} STRIPE\n")
    (out / "floorplan_pad_straps.tcl").write_text("".join(lines))

    toml = ["# power.sources: one point on each core supply pad's strap, layer and die coordinates in um"]
    for net in ("VDD", "VSS"):
        points = ", ".join(f'["{layer}", {x:.2f}, {y:.2f}]' for n, layer, x, y in sources if n == net)
        toml.append(f"sources.{net} = [{points}]")
    (out / "floorplan_sources.toml").write_text("\n".join(toml) + "\n")

    # ------------------------------------------------------------------------
    # Summary
    # ------------------------------------------------------------------------

    summary = [f"die        {die_side:g} x {die_side:g} um, core {core_w:g} x {core_h:g} um at ({core_x:g}, {core_y:g})",
               f"keep-out   core x {keepout[0]:g}..{keepout[2]:g}, y {keepout[1]:g}..{keepout[3]:g}",
               f"hub band   core y {hub[0]:g}..{hub[1]:g}; north channel y {north_channel[0]:.2f}..{north_channel[1]:.2f}"]
    for inst, x, y, orient, kind in places:
        summary.append(f"{kind:10s} {inst.getName():32s} core ({x:8.2f}, {y:8.2f}) {orient}")
    for side, plan in sides.items():
        summary.append(f"{plan.row:9s}  " + ", ".join(f"{name[6:]}@{position:g}" for name, position in placed[side]))
    (out / "floorplan_summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))


main()
