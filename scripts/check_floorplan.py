# ============================================================================
# check_floorplan.py : placed design against its floorplan and scan targets
# ============================================================================

import math
import os
import re
import sys
import tomllib

import odb
from openroad import Design, Tech

BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

results = []
pending = set()
block_name = ""


def record(name, passed, detail):
    """A failure listed in signoff/pending as floorplan/BLOCK/NAME stays open and fails nothing."""
    key = f"floorplan/{block_name}/{name}"
    if not passed and key in pending:
        pending.discard(key)
        print(f"OPEN {name}: {detail}")
        return
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def read_pending(path):
    rows = set()
    for line in open(path):
        words = line.split()
        if words and not words[0].startswith("#"):
            rows.add(words[0])
    return rows


class Rect:
    """Corners of an odb box or rectangle."""

    def __init__(self, box):
        self.x0, self.y0, self.x1, self.y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()

    def xMin(self):
        return self.x0

    def yMin(self):
        return self.y0

    def xMax(self):
        return self.x1

    def yMax(self):
        return self.y1

    def dy(self):
        return self.y1 - self.y0


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def edge_of(block, box):
    """The die edge that a pin's box touches."""
    die = block.getDieArea()
    touches = {"west": box.xMin() <= die.xMin(), "east": box.xMax() >= die.xMax(),
               "south": box.yMin() <= die.yMin(), "north": box.yMax() >= die.yMax()}
    sides = [side for side, hit in touches.items() if hit]
    return sides[0] if len(sides) == 1 else "inside" if not sides else "corner"


def wire_shapes(wire):
    """Every segment and via shape of a routed net; a via has no single layer."""
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path, piece = odb.dbWirePath(), odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            yield piece.shape


def overlaps(box, region):
    return box.xMin() < region[2] and box.xMax() > region[0] and box.yMin() < region[3] and box.yMax() > region[1]


# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"(\w+): (.*)$", line.strip())
        if match:
            settings[match[1]] = match[2].strip()
    return settings


def check_settings(targets, settings):
    outline = [float(value) for value in settings.get("DIE_AREA", "").split()]
    wanted = [0.0, 0.0, *targets["outline_um"]]
    record("settings/outline", outline == wanted, f"DIE_AREA {outline}, target {wanted}")
    top = settings.get("MAX_ROUTING_LAYER")
    record("settings/top_layer", top == targets["routing"]["top_layer"],
           f"MAX_ROUTING_LAYER {top}, target {targets['routing']['top_layer']}")
    for key in targets["settings"]:
        value = settings.get(key)
        record(f"settings/{key}", value == targets["settings"][key], f"{key} {value!r}, target {targets['settings'][key]!r}")


# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

def check_outline(block, targets):
    die = block.getDieArea()
    size = [um(block, die.dx()), um(block, die.dy())]
    record("outline", size == targets["outline_um"], f"{size[0]:g} x {size[1]:g} um, target {targets['outline_um']}")


def cell_area(block, exclude):
    """Standard cells and macros of one level, without fill and decap."""
    return sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
               if (inst.getMaster().getType().startswith("CORE") or inst.getMaster().isBlock())
               and not re.match(exclude, inst.getMaster().getName()))


def check_utilisation(block, targets):
    """Flat at a level with partitions: each partition counts with its own cells and macros, not its outline."""
    wanted = targets["utilisation"]
    partitions = wanted.get("partition", {})
    core = block.getCoreArea()
    scale = block.getDbUnitsPerMicron()
    inside = {master: [] for master in partitions}
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() in partitions:
            inside[master.getName()].append(inst)
        elif (master.getType().startswith("CORE") or master.isBlock()) and not re.match(wanted["exclude"], master.getName()):
            area += master.getWidth() * master.getHeight()
    notes = []
    for name, path in partitions.items():
        if not os.path.exists(path):
            record("utilisation", False, f"no database of {name} at {path}")
            return
        database = odb.dbDatabase.create()
        odb.read_db(database, path)
        part = database.getChip().getBlock()
        own = cell_area(part, wanted["exclude"]) * (scale / part.getDbUnitsPerMicron()) ** 2
        area += own * len(inside[name])
        notes.append(f"{len(inside[name])} x {name} at {own / scale**2:,.0f} um2 from {path}")
    room = core.dx() * core.dy()
    for _, region in keepout_regions(block, targets):
        room -= max(0, min(region[2], core.xMax()) - max(region[0], core.xMin())) * \
                max(0, min(region[3], core.yMax()) - max(region[1], core.yMin()))
    percent = 100.0 * area / room
    routed = any(net.getWire() is not None for net in block.getNets())
    bar = wanted.get("routed_max_pct", wanted["max_pct"]) if routed else wanted["max_pct"]
    detail = f"{percent:.1f}% of {room / scale**2:,.0f} um2, at most {bar}%"
    record("utilisation", percent <= bar, detail + (f" ({'; '.join(notes)})" if notes else ""))


def check_macros(block, targets):
    core = block.getCoreArea()
    keepouts = []
    for entry in targets["macro"]:
        found = [inst for inst in block.getInsts() if inst.getMaster().getName() == entry["master"]]
        record(f"macro/{entry['master']}/count", len(found) == entry["count"], f"{len(found)}, target {entry['count']}")
        for inst in found:
            box = Rect(inst.getBBox())
            name = inst.getName()
            record(f"macro/{name}/status", inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
                   f"{inst.getPlacementStatus()}")
            if "edge" in entry:
                distance = {"south": box.yMin() - core.yMin(), "north": core.yMax() - box.yMax(),
                            "west": box.xMin() - core.xMin(), "east": core.xMax() - box.xMax()}[entry["edge"]]
                record(f"macro/{name}/edge", 0 <= um(block, distance) <= entry["edge_gap_um"],
                       f"{um(block, distance):.2f} um from the core's {entry['edge']} edge, at most {entry['edge_gap_um']}")
            if "pins_face" in entry:
                ys, xs = [], []
                for term in inst.getITerms():
                    if term.getSigType() in ("POWER", "GROUND") or not term.getMTerm().getMPins():
                        continue
                    pin = term.getBBox()
                    ys.append((pin.yMin() + pin.yMax()) / 2)
                    xs.append((pin.xMin() + pin.xMax()) / 2)
                middle = {"north": box.yMax(), "south": box.yMin()}[entry["pins_face"]]
                facing = all(abs(y - middle) < box.dy() * 0.05 for y in ys)
                record(f"macro/{name}/pins_face", facing and bool(ys),
                       f"{len(ys)} signal pins, orientation {inst.getOrient()}, target facing {entry['pins_face']}")
            if "halo_um" in entry:
                halo = round(entry["halo_um"] * block.getDbUnitsPerMicron())
                keepouts.append((f"halo of {name}", (box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo), inst))
    for label, region, owner in keepouts:
        inside = [inst.getName() for inst in block.getInsts()
                  if inst is not owner and not inst.getMaster().isBlock() and inst.isPlaced()
                  and overlaps(Rect(inst.getBBox()), region)]
        record(f"keepout/{label}", not inside, f"{len(inside)} cells inside{': ' + ', '.join(inside[:5]) if inside else ''}")


def keepout_regions(block, targets):
    """Keep-out boxes in database units, given as a die box or as a square at a corner of the core."""
    scale = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    regions = []
    for region in targets.get("keepout", []):
        if "box_um" in region:
            box = tuple(round(value * scale) for value in region["box_um"])
        else:
            side = round(core.dx() * region["core_share"])
            x = core.xMax() - side if "east" in region["corner"] else core.xMin()
            y = core.yMax() - side if "north" in region["corner"] else core.yMin()
            box = (x, y, x + side, y + side)
        regions.append((region["name"], box))
    return regions


def check_keepouts(block, targets):
    """Fill cells may go into a keep-out; no other cell, macro or wire may."""
    fill = targets["utilisation"]["exclude"]
    for name, region in keepout_regions(block, targets):
        inside = [inst.getName() for inst in block.getInsts()
                  if inst.isPlaced() and not re.match(fill, inst.getMaster().getName())
                  and overlaps(Rect(inst.getBBox()), region)]
        record(f"keepout/{name}/cells", not inside,
               f"{len(inside)} instances inside{': ' + ', '.join(inside[:5]) if inside else ''}")

        wires = set()
        for net in block.getNets():
            for swire in net.getSWires():
                if any(overlaps(box, region) for box in swire.getWires()):
                    wires.add(f"{net.getName()} (special)")
            if net.getWire() is not None and any(overlaps(box, region) for box in wire_shapes(net.getWire())):
                wires.add(net.getName())
        wires = sorted(wires)
        record(f"keepout/{name}/wires", not wires,
               f"{len(wires)} nets routed over it{': ' + ', '.join(wires[:5]) if wires else ''}")


def check_pins(block, targets):
    wanted = targets["ports"]
    wrong, layers = [], set()
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            for box in pin.getBoxes():
                layers.add(box.getTechLayer().getName())
                side = edge_of(block, Rect(box))
                if side != wanted["edge"]:
                    wrong.append(f"{term.getName()} ({side})")
    record("ports/edge", not wrong, f"{len(wrong)} ports off the {wanted['edge']} edge{': ' + ', '.join(wrong[:5]) if wrong else ''}")
    top = targets["routing"]["top_layer"]
    high = sorted(layer for layer in layers if SIGNAL_LAYERS.index(layer) > SIGNAL_LAYERS.index(top))
    record("ports/layers", not high, f"signal pins on {sorted(layers)}, none above {top}")
    supply = set()
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            supply |= {box.getTechLayer().getName() for pin in term.getBPins() for box in pin.getBoxes()}
    record("ports/supply_layer", supply == {wanted["supply_layer"]}, f"supply pins on {sorted(supply)}, target {wanted['supply_layer']}")


def check_wires(block, targets):
    top = SIGNAL_LAYERS.index(targets["routing"]["top_layer"])
    high = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        for box in wire_shapes(net.getWire()):
            layer = box.getTechLayer()
            if layer is not None and layer.getName() in SIGNAL_LAYERS and SIGNAL_LAYERS.index(layer.getName()) > top:
                high.add(net.getName())
    record("routing/layers", not high, f"{len(high)} signal nets above {targets['routing']['top_layer']}")


# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

def check_spares(block, targets):
    """Spares by cluster, named PREFIX<cluster>_..., and the distance from each flop to its nearest cluster."""
    wanted = targets["spares"]
    prefix = wanted["prefix"]
    ignore = targets["utilisation"]["exclude"]
    logic = [inst for inst in block.getInsts()
             if (inst.getMaster().getType().startswith("CORE") or inst.getMaster().isBlock())
             and not re.match(ignore, inst.getMaster().getName())
             and not inst.getMaster().getType().startswith("CORE_ANTENNA")]
    spares = [inst for inst in logic if inst.getName().startswith(prefix)]
    share = 100.0 * len(spares) / max(1, len(logic))
    record("spares/count", share >= wanted["share_pct"],
           f"{len(spares)} of {len(logic)} instances, {share:.2f}%, at least {wanted['share_pct']}%")

    def kind(master):
        for label in ("flop", "tie"):
            if re.match(wanted[label], master):
                return label
        return "gate"

    clusters = {}
    for inst in spares:
        cluster = inst.getName()[len(prefix):].split("_")[0]
        box = inst.getBBox()
        entry = clusters.setdefault(cluster, {"gate": 0, "flop": 0, "tie": 0, "x": [], "y": []})
        entry[kind(inst.getMaster().getName())] += 1
        entry["x"].append((box.xMin() + box.xMax()) / 2)
        entry["y"].append((box.yMin() + box.yMax()) / 2)
    short = [f"{prefix}{name} ({entry['gate']}/{entry['flop']}/{entry['tie']})" for name, entry in sorted(clusters.items())
             if any(entry[label] < wanted["mix"][label] for label in ("gate", "flop", "tie"))]
    mix = wanted["mix"]
    record("spares/mix", bool(clusters) and not short,
           f"{len(clusters)} clusters, {len(short)} short of {mix['gate']} gates, {mix['flop']} flops and {mix['tie']} ties"
           + (f": {', '.join(short[:5])}" if short else ""))

    centres = [(sum(entry["x"]) / len(entry["x"]), sum(entry["y"]) / len(entry["y"])) for entry in clusters.values()]
    flops = [inst for inst in logic if re.match(wanted["flop"], inst.getMaster().getName())
             and not inst.getName().startswith(prefix)]
    worst, farthest = 0.0, None
    for inst in flops:
        box = inst.getBBox()
        x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
        distance = min((math.hypot(x - cx, y - cy) for cx, cy in centres), default=math.inf)
        if distance > worst:
            worst, farthest = distance, inst.getName()
    bar = wanted["max_distance_um"]
    record("spares/distance", bool(flops) and um(block, worst) <= bar,
           f"{len(flops)} flops, farthest {um(block, worst):.1f} um from a cluster ({farthest}), at most {bar} um")


# ----------------------------------------------------------------------------
# Pad ring
# ----------------------------------------------------------------------------

def expand(names):
    """Port names with bus ranges written out: if_data[1:0] gives if_data[1] and if_data[0]."""
    ports = []
    for name in names:
        match = re.match(r"(\w+)\[(\d+):(\d+)\]$", name)
        if match:
            high, low = int(match[2]), int(match[3])
            ports += [f"{match[1]}[{bit}]" for bit in range(high, low - 1, -1)]
        else:
            ports.append(name)
    return ports


def side_of(block, box):
    """The die edge nearest to a pad."""
    die = block.getDieArea()
    x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
    gaps = {"west": x - die.xMin(), "east": die.xMax() - x, "south": y - die.yMin(), "north": die.yMax() - y}
    return min(gaps, key=gaps.get)


def check_pads(block, targets):
    wanted = targets["pads"]
    masters = wanted["masters"]
    sides = {side: {"pads": [], "signals": set(), "core_vdd": 0, "core_vss": 0, "io": 0, "reserved": []}
             for side in ("north", "east", "south", "west")}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if not inst.getMaster().getType().startswith("PAD") or inst.getMaster().getType() == "PAD_SPACER":
            continue
        side = sides[side_of(block, inst.getBBox())]
        side["pads"].append(inst)
        if master == masters["core_vdd"]:
            side["core_vdd"] += 1
        elif master == masters["core_vss"]:
            side["core_vss"] += 1
        elif master in (masters["io_vdd"], masters["io_vss"]):
            side["io"] += 1
        elif master == masters["reserved"]:
            side["reserved"].append(inst)
        else:
            for term in inst.getITerms():
                if term.getNet() is not None and term.getNet().getSigType() not in ("POWER", "GROUND"):
                    side["signals"].update(port.getName() for port in term.getNet().getBTerms())

    for name, side in sides.items():
        target = wanted[name]
        record(f"pads/{name}/count", len(side["pads"]) == wanted["per_side"],
               f"{len(side['pads'])} pads, target {wanted['per_side']}")
        supply = side["core_vdd"] + side["core_vss"]
        record(f"pads/{name}/core_supply",
               supply == wanted["core_supply_per_side"] and side["core_vdd"] >= 1 and side["core_vss"] >= 1,
               f"{side['core_vdd']} VDD and {side['core_vss']} VSS, target {wanted['core_supply_per_side']} with one of each")
        ports = set(expand(target["signals"]))
        missing, extra = sorted(ports - side["signals"]), sorted(side["signals"] - ports)
        record(f"pads/{name}/signals", not missing and not extra,
               f"{len(side['signals'])} signal pads, target {len(ports)}"
               + (f", missing {', '.join(missing[:5])}" if missing else "")
               + (f", not wanted {', '.join(extra[:5])}" if extra else ""))

    totals = {label: sum(side[label] for side in sides.values()) for label in ("core_vdd", "core_vss", "io")}
    record("pads/supply_total",
           totals["core_vdd"] == wanted["core_vdd"] and totals["core_vss"] == wanted["core_vss"] and totals["io"] == wanted["io_supply"],
           f"{totals['core_vdd']} core VDD, {totals['core_vss']} core VSS, {totals['io']} I/O supply, "
           f"target {wanted['core_vdd']}, {wanted['core_vss']}, {wanted['io_supply']}")

    # Reserved pads over the keep-out's span of their side
    regions = dict(keepout_regions(block, targets))
    region = regions.get(wanted["reserved_beside"])
    placed = [(name, inst) for name, side in sides.items() for inst in side["reserved"]]
    astray = [f"{inst.getName()} ({name})" for name, inst in placed
              if name != wanted["reserved_side"] or region is None
              or not region[0] <= (inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 <= region[2]]
    record("pads/reserved", len(placed) == wanted["reserved"] and not astray,
           f"{len(placed)} reserved pads, target {wanted['reserved']} on the {wanted['reserved_side']} side over the keep-out"
           + (f", astray {', '.join(astray)}" if astray else ""))


def check_sources(block, targets):
    """Each IR feed point lies on its own core supply pad's strap, between the pad and the core.

    The points are the [power] sources of the sign-off configuration, which the
    IR-drop runs read as well. FLOORPLAN_SOURCES names another table.
    """
    masters = targets["pads"]["masters"]
    path = os.environ.get("FLOORPLAN_SOURCES", targets["pads"]["sources"])
    try:
        sources = tomllib.load(open(path, "rb"))["power"]["sources"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        record("pads/sources", False, f"no feed points read from {path}: {error}")
        return

    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    pads = {net: [inst for inst in block.getInsts() if inst.getMaster().getName() == masters[f"core_{net.lower()}"]]
            for net in ("VDD", "VSS")}
    faults, fed = [], set()
    for net in ("VDD", "VSS"):
        points = sources.get(net, [])
        shapes = [box for swire in block.findNet(net).getSWires() for box in swire.getWires()
                  if not box.isVia()]
        for layer, x_um, y_um in points:
            x, y = round(x_um * dbu), round(y_um * dbu)
            label = f"{net} {layer} ({x_um:g}, {y_um:g})"
            if core.xMin() <= x <= core.xMax() and core.yMin() <= y <= core.yMax():
                faults.append(f"{label} inside the core")
                continue
            if not any(box.getTechLayer().getName() == layer and box.xMin() <= x <= box.xMax()
                       and box.yMin() <= y <= box.yMax() for box in shapes):
                faults.append(f"{label} on no {net} strap")
                continue
            owners = []
            for inst in pads[net]:
                box = inst.getBBox()
                side = side_of(block, box)
                if side in ("west", "east"):
                    beside = box.yMin() <= y <= box.yMax() and (x < core.xMin() if side == "west" else x > core.xMax())
                else:
                    beside = box.xMin() <= x <= box.xMax() and (y < core.yMin() if side == "south" else y > core.yMax())
                if beside:
                    owners.append(inst.getName())
            if len(owners) != 1:
                faults.append(f"{label} beside {len(owners)} {net} pads")
            elif owners[0] in fed:
                faults.append(f"{label} is a second point of {owners[0]}")
            else:
                fed.add(owners[0])
        unfed = [inst.getName() for inst in pads[net] if inst.getName() not in fed]
        if unfed:
            faults.append(f"{net} pads without a point: {', '.join(unfed)}")
    count = sum(len(points) for points in sources.values())
    record("pads/sources", not faults,
           f"{count} feed points from {path}" + (f", {'; '.join(faults[:4])}" if faults else ""))


# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

def driver(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    return None


def through_buffers(net):
    """The net ahead of any chain of buffers that drives this one, and its driver pin or port."""
    while net is not None:
        term = driver(net)
        if term is None:
            return net, net.getBTerms()[0].getName() if net.getBTerms() else None
        inst = term.getInst()
        if not BUFFER.match(inst.getMaster().getName()):
            return net, term
        net = inst.findITerm("A").getNet()
    return None, None


def check_chains(block, targets):
    spare = targets.get("spares", {}).get("prefix", "spare_")
    flops = {inst.getName(): inst for inst in block.getInsts()
             if inst.getMaster().findMTerm("SCD") is not None and inst.getMaster().findMTerm("SCE") is not None
             and not inst.getName().startswith(spare)}
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(targets["scan"]["plain_flop"], inst.getMaster().getName())]
    record("scan/replaced", not plain, f"{len(plain)} flops without scan{': ' + ', '.join(plain[:5]) if plain else ''}")
    chained = set()
    if "chain" not in targets["scan"]:
        return
    for chain in targets["scan"]["chain"]:
        port = block.findBTerm(chain["out"])
        net, term = through_buffers(port.getNet()) if port else (None, None)
        length, broken = 0, None
        while True:
            if term is None or isinstance(term, str):
                broken = None if term == chain["in"] else f"reaches {term or 'nothing'}"
                break
            inst = term.getInst()
            if inst.getName() not in flops or term.getMTerm().getName() not in ("Q", "Q_N"):
                broken = f"reaches {inst.getName()}/{term.getMTerm().getName()}"
                break
            if inst.getName() in chained:
                broken = f"loops at {inst.getName()}"
                break
            chained.add(inst.getName())
            length += 1
            enable, source = through_buffers(inst.findITerm("SCE").getNet())
            if source != chain["enable"]:
                broken = f"{inst.getName()} shifts on {source if isinstance(source, str) else 'another net'}"
                break
            scd = inst.findITerm("SCD").getNet()
            net, term = through_buffers(scd) if scd else (None, None)
        record(f"scan/chain/{chain['in']}", broken is None, f"{length} flops" + (f", {broken}" if broken else ""))
    left = sorted(set(flops) - chained)
    record("scan/every_flop", not left, f"{len(left)} scan flops on no chain{': ' + ', '.join(left[:5]) if left else ''}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    global block_name
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: openroad -python check_floorplan.py TARGETS.toml PLACED.odb SETTINGS.txt [PENDING]")
    targets = tomllib.load(open(sys.argv[1], "rb"))
    tech = Tech()
    design = Design(tech)
    design.readDb(sys.argv[2])
    block = design.getBlock()
    block_name = block.getName()
    if len(sys.argv) == 5 and os.path.exists(sys.argv[4]):
        pending.update(row for row in read_pending(sys.argv[4]) if row.startswith(f"floorplan/{block_name}/"))

    check_settings(targets, read_settings(sys.argv[3]))
    check_outline(block, targets)
    check_utilisation(block, targets)
    check_macros(block, targets)
    check_keepouts(block, targets)
    if "ports" in targets:
        check_pins(block, targets)
    if "pads" in targets:
        check_pads(block, targets)
        check_sources(block, targets)
    check_wires(block, targets)
    if "spares" in targets:
        check_spares(block, targets)
    check_chains(block, targets)
    for key in sorted(pending):
        record(key, False, "listed in signoff/pending, but nothing fails under it")

    failed = results.count(False)
    print(f"floorplan checks of {block.getName()}: {len(results) - failed} passed, {failed} failed")
    if failed:
        # openroad -python turns every sys.exit into status 1 with a traceback.
        sys.stdout.flush()
        os._exit(1)


main()
