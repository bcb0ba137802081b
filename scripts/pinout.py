# ============================================================================
# pinout.py : chip pinout from the final database
# ============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

from openroad import Design, Tech

PADS_PER_SIDE = 16
SIGNAL_PADS   = 34
CORE_SUPPLIES = 6
RESERVED      = ["monitor_pad", "fuse_pad"]
SIDES         = {"w": "west", "n": "north", "e": "east", "s": "south"}
ROWS          = {"IO_WEST": "w", "IO_NORTH": "n", "IO_EAST": "e", "IO_SOUTH": "s"}
SUPPLY        = {"sg13g2_IOPadVdd": ("vdd", "core"), "sg13g2_IOPadVss": ("vss", "core"),
                 "sg13g2_IOPadIOVdd": ("iovdd", "I/O"), "sg13g2_IOPadIOVss": ("iovss", "I/O")}


def fail(message):
    # openroad -python turns every sys.exit into status 1 with a traceback.
    print(f"FAIL pinout: {message}")
    sys.stdout.flush()
    os._exit(1)


def floorplan_places(path):
    """Row and position of every pad that the floorplan generator places."""
    places = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.startswith("place_pad"):
            continue
        found = re.fullmatch(r"place_pad -row (IO_\w+) -location (\S+) \{(\w+)\}", line.strip())
        if not found or found[1] not in ROWS:
            fail(f"{path.name}:{number}: cannot read '{line.strip()}'")
        places[found[3]] = (ROWS[found[1]], float(found[2]))
    return places


def main():
    parser = argparse.ArgumentParser(description="Write the chip pinout from its final database.")
    parser.add_argument("odb", help="final database of the chip")
    parser.add_argument("floorplan", help="the floorplan generator's pad script (floorplan_pads.tcl)")
    parser.add_argument("out", help="reStructuredText pinout")
    args = parser.parse_args()
    source, pads_tcl = Path(args.odb), Path(args.floorplan)
    for path in (source, pads_tcl):
        if not path.is_file():
            fail(f"no file {path}")

    places = floorplan_places(pads_tcl)
    tech = Tech()
    design = Design(tech)
    design.readDb(str(source))
    block = design.getBlock()
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    # ------------------------------------------------------------------------
    # Pads of the database
    # ------------------------------------------------------------------------

    pads = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.getType().startswith("PAD") or master.getType() == "PAD_SPACER":
            continue
        name = inst.getName()
        found = re.fullmatch(r"u_pad_([nesw])_\w+", name)
        if not found:
            fail(f"pad {name} has no side in its name")
        side = found[1]
        box = inst.getBBox()
        centre = ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
        gaps = {"w": centre[0] - die.xMin(), "e": die.xMax() - centre[0],
                "s": centre[1] - die.yMin(), "n": die.yMax() - centre[1]}
        if min(gaps, key=gaps.get) != side:
            fail(f"{name} sits on the {SIDES[min(gaps, key=gaps.get)]} side")

        # Placed where the floorplan generator put it
        if name not in places:
            fail(f"{name} is in {source.name} but not placed by {pads_tcl.name}")
        row_side, location = places.pop(name)
        along = box.yMin() if side in "we" else box.xMin()
        if row_side != side or abs(along / scale - location) > 0.001:
            fail(f"{name} is at {along / scale:g} on side {SIDES[side]}, "
                 f"{pads_tcl.name} places it at {location:g} on side {SIDES[row_side]}")

        bond = block.findInst(f"IO_BOND_{name}")
        if bond is None:
            fail(f"{name} has no bond pad")
        bond_box = bond.getBBox()
        x = (bond_box.xMin() + bond_box.xMax()) / 2 / scale
        y = (bond_box.yMin() + bond_box.yMax()) / 2 / scale

        kind = master.getName()
        if kind in SUPPLY:
            pin, domain = SUPPLY[kind]
            term = inst.findITerm(pin)
            if term is None or term.getNet() is None:
                fail(f"{name} has no net on its {pin} pin")
            signal, direction, supply = term.getNet().getName(), "--", f"{domain} {term.getNet().getName()}"
        else:
            term = inst.findITerm("pad")
            net = term.getNet() if term is not None else None
            if net is None:
                fail(f"{name} has no net on its pad pin")
            ports = net.getBTerms()
            if ports:
                signal = ports[0].getName()
                direction = {"INPUT": "in", "OUTPUT": "out"}.get(ports[0].getIoType(), ports[0].getIoType().lower())
            elif net.getName() in RESERVED:
                signal, direction = net.getName(), "reserved"
            else:
                fail(f"{name} drives {net.getName()}, which is neither a port nor a reserved pad net")
            supply = "--"
        pads.append({"side": side, "along": along, "x": x, "y": y, "cell": kind, "signal": signal,
                     "direction": direction, "supply": supply})

    if places:
        fail(f"{pads_tcl.name} places {', '.join(sorted(places))}, which {source.name} lacks")

    # ------------------------------------------------------------------------
    # Counts of the specification
    # ------------------------------------------------------------------------

    by_side = {side: sorted((pad for pad in pads if pad["side"] == side), key=lambda pad: pad["along"]) for side in SIDES}
    for side, group in by_side.items():
        if len(group) != PADS_PER_SIDE:
            fail(f"{len(group)} pads on the {SIDES[side]} side, {PADS_PER_SIDE} expected")
        for net in ("VDD", "VSS"):
            if not any(pad["supply"] == f"core {net}" for pad in group):
                fail(f"no core {net} pad on the {SIDES[side]} side")
    signals = [pad for pad in pads if pad["direction"] in ("in", "out")]
    ports = [term.getName() for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")]
    if len(signals) != SIGNAL_PADS or sorted(pad["signal"] for pad in signals) != sorted(ports):
        fail(f"{len(signals)} signal pads for {len(ports)} ports, {SIGNAL_PADS} expected")
    for net in ("VDD", "VSS"):
        count = sum(pad["supply"] == f"core {net}" for pad in pads)
        if count != CORE_SUPPLIES:
            fail(f"{count} core {net} pads, {CORE_SUPPLIES} expected")
    reserved = [pad for pad in pads if pad["direction"] == "reserved"]
    if sorted(pad["signal"] for pad in reserved) != sorted(RESERVED) or any(pad["side"] != "n" for pad in reserved):
        fail(f"reserved pads {[(pad['signal'], SIDES[pad['side']]) for pad in reserved]}, expected {RESERVED} on the north side")

    # ------------------------------------------------------------------------
    # Document
    # ------------------------------------------------------------------------

    def table(header, rows, caption):
        widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
        rule = "   " + "  ".join("=" * width for width in widths)
        line = lambda cells: "   " + "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
        return [f".. table:: {caption}", "", rule, line(header), rule, *map(line, rows), rule, ""]

    die_side = die.dx() / scale
    text = ["..",
            "   " + "=" * 74,
            "   pinout.rst : Gemshorn-CDEC pads, places and signals",
            "   " + "=" * 74,
            "",
            f"   Generated by scripts/pinout.py from {source.parent.name}/{source.name} and",
            f"   {pads_tcl.parent.name}/{pads_tcl.name}; edit the generator or the floorplan, not this file.",
            "",
            "======================",
            "Gemshorn-CDEC pinout",
            "======================",
            "",
            "1. Pads",
            "=======",
            "",
            f"The die is {die_side:g} x {die_side:g} µm with {len(pads)} pads, {PADS_PER_SIDE} on each side. "
            "Coordinates are the",
            "centres of the bond pads in µm, with the origin at the die's south-west corner. Pads",
            "are numbered along each side from west to east on the north and south sides and",
            "from south to north on the west and east sides. Every pad cell takes VDD, VSS, IOVDD",
            "and IOVSS from the pad ring by abutment. The pads are listed below.",
            ""]
    rows = []
    for side in SIDES:
        for number, pad in enumerate(by_side[side], 1):
            rows.append([SIDES[side], number, f"{pad['x']:.1f}", f"{pad['y']:.1f}", f"``{pad['cell']}``",
                         f"``{pad['signal']}``", pad["direction"], pad["supply"]])
    text += table(["Side", "No.", "x (µm)", "y (µm)", "Pad cell", "Signal", "Dir.", "Supply"], rows, "Pads")

    text += ["2. Core supply pads",
             "===================",
             "",
             "Only the core supply pads feed the core grid, each through its own strap to the core",
             "ring. The I/O supply pads feed the pad ring alone. The supply pads of each side",
             "are counted below.",
             ""]
    rows = []
    for side in SIDES:
        group = by_side[side]
        count = lambda label: sum(pad["supply"] == label for pad in group)
        numbers = lambda label: ", ".join(str(k) for k, pad in enumerate(group, 1) if pad["supply"] == label)
        rows.append([SIDES[side], count("core VDD"), numbers("core VDD"), count("core VSS"), numbers("core VSS"),
                     count("I/O IOVDD") + count("I/O IOVSS")])
    totals = ["total", *(sum(row[k] for row in rows) if k in (1, 3, 5) else "" for k in range(1, 6))]
    text += table(["Side", "VDD", "VDD pads", "VSS", "VSS pads", "I/O supply"], rows + [totals], "Supply pads by side")

    text += ["3. Reserved pads",
             "================",
             "",
             "The two reserved pads carry ``sg13g2_IOPadAnalog`` cells whose nets reach the bond pads",
             "only. They are connected to the process monitor and fuse bank at assembly",
             "(Gemshorn-CDEC integration notes, section 7).",
             ""]
    rows = [[f"``{pad['signal']}``", SIDES[pad["side"]], by_side[pad["side"]].index(pad) + 1,
             f"{pad['x']:.1f}", f"{pad['y']:.1f}"] for pad in sorted(reserved, key=lambda pad: pad["x"])]
    text += table(["Net", "Side", "No.", "x (µm)", "y (µm)"], rows, "Reserved pads")

    Path(args.out).write_text("\n".join(text).rstrip() + "\n")
    print(f"pinout: {len(pads)} pads, {len(signals)} signals, "
          f"{sum(pad['supply'].startswith('core') for pad in pads)} core supply, "
          f"{sum(pad['supply'].startswith('I/O') for pad in pads)} I/O supply, {len(reserved)} reserved, in {args.out}")


main()
