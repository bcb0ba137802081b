# ============================================================================
# keepout_view.py : black-box view of the monitor and fuse bank
# ============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as kdb
import odb

MACRO       = "cdec_monitor_fuse"
PADS        = {"monitor_pad": "u_pad_n_monitor_pad", "fuse_pad": "u_pad_n_fuse_pad"}
BLOCKED     = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
PIN_LAYER   = "Metal4"
PIN_WIDTH   = 2.0
PIN_DEPTH   = 2.0
SUPPLY_PIN  = {"TopMetal1": "south", "TopMetal2": "west"}
SUPPLY_DEPTH = 5.0
CLEARANCE   = {"Metal4": 0.42, "TopMetal1": 1.64, "TopMetal2": 2.0}   # obstruction kept this far from a pin
STRAP_REACH = 20.0        # a strap that stops this close to the keep-out ends at it
GDS_LAYERS  = {"Metal4": 50, "TopMetal1": 126, "TopMetal2": 134}
OUTLINE     = (189, 4)    # prBoundary boundary, as in the kit's cells; 189/0 would become the die outline for the density deck


def fail(message):
    # openroad -python turns every sys.exit into status 1 with a traceback.
    print(f"FAIL keepout_view: {message}")
    sys.stdout.flush()
    os._exit(1)


def keepout_box(pads_tcl):
    """The keep-out blockage of the generated pad script, in database units."""
    section = pads_tcl.read_text().partition("# Keep-out")[2]
    found = re.search(r"odb::dbBlockage_create \$block (\d+) (\d+) (\d+) (\d+)", section)
    if not found:
        fail(f"{pads_tcl} has no keep-out blockage")
    return [int(value) for value in found.groups()]


# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

def read_database(path, box):
    """Reserved pad terminals and the supply straps that end at the keep-out, in um."""
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    x0, y0, x1, y1 = box

    if not any((blockage.getBBox().xMin(), blockage.getBBox().yMin(), blockage.getBBox().xMax(), blockage.getBBox().yMax())
               == tuple(box) for blockage in block.getBlockages()):
        fail(f"{path.name} has no placement blockage at the floorplan's keep-out {box}")

    pads = {}
    for pin, name in PADS.items():
        inst = block.findInst(name)
        if inst is None:
            fail(f"{path.name} has no pad {name}")
        term = inst.findITerm("pad")
        if term is None or term.getNet() is None:
            fail(f"{name} has no net on its pad pin")
        # The reserved pads sit on the north row, so their core side is the
        # cell's lower edge in the die.
        transform = inst.getTransform()
        inner = inst.getBBox().yMin()
        core_side = []
        for terminal in ("pad", "padres"):
            for mpin in inst.getMaster().findMTerm(terminal).getMPins():
                for shape in mpin.getGeometry():
                    layer = shape.getTechLayer()
                    if layer is None or layer.getName() not in ("Metal2", "Metal3"):
                        continue
                    corners = [odb.Point(shape.xMin(), shape.yMin()), odb.Point(shape.xMax(), shape.yMax())]
                    for corner in corners:
                        transform.apply(corner)
                    xs, ys = sorted(corner.x() for corner in corners), sorted(corner.y() for corner in corners)
                    rect = odb.Rect(xs[0], ys[0], xs[1], ys[1])
                    if rect.yMin() <= inner + dbu:
                        core_side.append((terminal, layer.getName(), rect))
        direct = [item[2] for item in core_side if item[0] == "pad"]
        if not direct:
            fail(f"{name} has no core-side pad terminal")
        pads[pin] = {"instance": name, "net": term.getNet().getName(),
                     "terminals": [(terminal, layer, [v / dbu for v in (r.xMin(), r.yMin(), r.xMax(), r.yMax())])
                                   for terminal, layer, r in core_side],
                     "centre": (direct[0].xMin() + direct[0].xMax()) / 2 / dbu}

    # Straps of the grid near the keep-out, and any that cross it
    reach = round(STRAP_REACH * dbu)
    ends, crossing = [], []
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        if net is None:
            fail(f"{path.name} has no net {net_name}")
        for wire in net.getSWires():
            for shape in wire.getWires():
                if shape.isVia():
                    continue
                layer = shape.getTechLayer().getName()
                a, b, c, d = shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()
                if a < x1 and c > x0 and b < y1 and d > y0:
                    crossing.append(f"{net_name} {layer}")
                elif layer == "TopMetal1" and d - b > c - a and x0 <= a and c <= x1 and y0 - reach <= d <= y0:
                    ends.append((net_name, layer, [v / dbu for v in (a, b, c, d)]))
                elif layer == "TopMetal2" and c - a > d - b and y0 <= b and d <= y1 and x0 - reach <= c <= x0:
                    ends.append((net_name, layer, [v / dbu for v in (a, b, c, d)]))
    if crossing:
        fail(f"supply wires cross the keep-out: {', '.join(sorted(set(crossing)))}")
    for layer in SUPPLY_PIN:
        for net_name in ("VDD", "VSS"):
            if not any(end[0] == net_name and end[1] == layer for end in ends):
                fail(f"no {net_name} strap on {layer} ends at the keep-out")
    return pads, ends, dbu


# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------

def obstruction(layer, pins, width, height):
    """The whole outline less a clearance around the pins on one edge strip."""
    boxes = [box for box in pins if box[0] == layer]
    if not boxes:
        return [(0.0, 0.0, width, height)]
    space = CLEARANCE[layer]
    edges = {box[2] for box in boxes}
    if len(edges) != 1:
        fail(f"pins on {layer} sit on more than one edge")
    edge = edges.pop()
    vertical = edge in ("north", "south")
    depth = max((box[1][3] - box[1][1]) if vertical else (box[1][2] - box[1][0]) for box in boxes) + space
    cuts = sorted(value for box in boxes for value in
                  ((box[1][0] - space, box[1][2] + space) if vertical else (box[1][1] - space, box[1][3] + space)))
    span = width if vertical else height
    bounds = [0.0] + cuts + [span]
    gaps = [(round(max(0.0, low), 3), round(min(span, high), 3)) for low, high in zip(bounds[0::2], bounds[1::2])
            if high - low > 0]
    rects = {"north": [(0.0, 0.0, width, height - depth)] + [(low, height - depth, high, height) for low, high in gaps],
             "south": [(0.0, depth, width, height)] + [(low, 0.0, high, depth) for low, high in gaps],
             "west":  [(depth, 0.0, width, height)] + [(0.0, low, depth, high) for low, high in gaps],
             "east":  [(0.0, 0.0, width - depth, height)] + [(width - depth, low, width, high) for low, high in gaps]}
    return [tuple(round(value, 3) for value in rect) for rect in rects[edge]]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the LEF, outline GDS and Verilog stub of the keep-out's black box.")
    parser.add_argument("floorplan", help="folder with the chip floorplan generator's output (floorplan_pads.tcl)")
    parser.add_argument("out", help="folder for the LEF, GDS and Verilog")
    parser.add_argument("--pad-lef", required=True, help="the kit's I/O LEF")
    parser.add_argument("--odb", help="the chip's final database, for the pad terminals and the grid")
    args = parser.parse_args()

    pads_tcl = Path(args.floorplan) / "floorplan_pads.tcl"
    for path in (pads_tcl, Path(args.pad_lef)):
        if not path.is_file():
            fail(f"{path} is missing")
    if not args.odb:
        fail("the supply pins need the chip's final database (--odb)")
    if not Path(args.odb).is_file():
        fail(f"{args.odb} is missing")

    # ------------------------------------------------------------------------
    # Outline, signal pins under the reserved pads and supply pins at the straps
    # ------------------------------------------------------------------------

    box = keepout_box(pads_tcl)
    pads, ends, dbu = read_database(Path(args.odb), box)
    origin = (box[0] / dbu, box[1] / dbu)
    width, height = (box[2] - box[0]) / dbu, (box[3] - box[1]) / dbu

    pins = []
    for pin, pad in pads.items():
        centre = pad["centre"] - origin[0]
        if not PIN_WIDTH / 2 <= centre <= width - PIN_WIDTH / 2:
            fail(f"{pin} pad terminal at x {pad['centre']:g} is not over the keep-out "
                 f"({origin[0]:g} to {origin[0] + width:g})")
        pins.append((PIN_LAYER, (round(centre - PIN_WIDTH / 2, 3), round(height - PIN_DEPTH, 3),
                                 round(centre + PIN_WIDTH / 2, 3), round(height, 3)), "north", pin, "SIGNAL"))
    for net, layer, (a, b, c, d) in sorted(ends, key=lambda end: (end[1], end[2][0], end[2][1])):
        if SUPPLY_PIN[layer] == "south":
            rect = (round(a - origin[0], 3), 0.0, round(c - origin[0], 3), SUPPLY_DEPTH)
        else:
            rect = (0.0, round(b - origin[1], 3), SUPPLY_DEPTH, round(d - origin[1], 3))
        pins.append((layer, rect, SUPPLY_PIN[layer], net, "POWER" if net == "VDD" else "GROUND"))

    # ------------------------------------------------------------------------
    # LEF
    # ------------------------------------------------------------------------

    def rect(values):
        return "RECT " + " ".join(f"{value:.3f}" for value in values) + " ;"

    source = f"{Path(args.odb).parent.name}/{Path(args.odb).name}"
    lines = [f"# Generated by scripts/keepout_view.py from {pads_tcl.name} and {source}; edit the generator, not this file.",
             "VERSION 5.8 ;",
             'BUSBITCHARS "[]" ;',
             'DIVIDERCHAR "/" ;',
             "",
             f"MACRO {MACRO}",
             "  CLASS BLOCK ;",
             "  ORIGIN 0 0 ;",
             f"  FOREIGN {MACRO} 0 0 ;",
             f"  SIZE {width:.3f} BY {height:.3f} ;",
             "  SYMMETRY X Y ;"]
    for name in [*pads, "VDD", "VSS"]:
        shapes = [pin for pin in pins if pin[3] == name]
        use = shapes[0][4]
        lines += [f"  PIN {name}",
                  "    DIRECTION INOUT ;",
                  f"    USE {use} ;"]
        lines.append("    PORT")
        for layer in sorted({shape[0] for shape in shapes}):
            lines.append(f"      LAYER {layer} ;")
            lines += [f"        {rect(shape[1])}" for shape in shapes if shape[0] == layer]
        lines += ["    END", f"  END {name}"]
    lines.append("  OBS")
    for layer in BLOCKED:
        lines.append(f"    LAYER {layer} ;")
        lines += [f"      {rect(piece)}" for piece in obstruction(layer, [(p[0], p[1], p[2]) for p in pins], width, height)]
    lines += ["  END", f"END {MACRO}", "", "END LIBRARY", ""]

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / f"{MACRO}.lef").write_text("\n".join(lines))

    # ------------------------------------------------------------------------
    # Outline GDS
    # ------------------------------------------------------------------------

    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(MACRO)
    cell.shapes(layout.layer(*OUTLINE)).insert(kdb.DBox(0, 0, width, height))
    for layer, values, edge, name, use in pins:
        number = GDS_LAYERS[layer]
        cell.shapes(layout.layer(number, 2)).insert(kdb.DBox(*values))
        cell.shapes(layout.layer(number, 25)).insert(kdb.DText(name, (values[0] + values[2]) / 2, (values[1] + values[3]) / 2))
    layout.write(str(out / f"{MACRO}.gds"))

    # ------------------------------------------------------------------------
    # Verilog stub
    # ------------------------------------------------------------------------

    ports = [f"    inout {name}" for name in pads]
    (out / f"{MACRO}.v").write_text("\n".join([
        "// " + "=" * 76,
        f"// {MACRO}.v : black box of the process monitor and fuse bank",
        "// " + "=" * 76,
        "",
        f"// Generated by scripts/keepout_view.py from {pads_tcl.name} and {source}.",
        "",
        "(* blackbox *)",
        f"module {MACRO} (",
        "`ifdef USE_POWER_PINS",
        "    inout VDD,",
        "    inout VSS,",
        "`endif",
        ",\n".join(ports),
        ");",
        "endmodule",
        ""]))

    # ------------------------------------------------------------------------
    # Summary
    # ------------------------------------------------------------------------

    print(f"{MACRO}: {width:g} x {height:g} um at die ({origin[0]:g}, {origin[1]:g})")
    for pin, pad in pads.items():
        terminals = ", ".join(f"{terminal} {layer} x {r[0]:g}..{r[2]:g} y {r[1]:g}..{r[3]:g}"
                              for terminal, layer, r in pad["terminals"])
        print(f"  {pin}: net {pad['net']} of {pad['instance']}, pin at x {pad['centre']:g}; core-side terminals {terminals}")
    for layer, edge in SUPPLY_PIN.items():
        for net in ("VDD", "VSS"):
            group = [end for end in ends if end[0] == net and end[1] == layer]
            gaps = [box[1] / dbu - end[2][3] if edge == "south" else box[0] / dbu - end[2][2] for end in group]
            print(f"  {net} {layer}: {len(group)} straps end at the {edge} edge, "
                  f"{min(gaps):.2f} to {max(gaps):.2f} um short of it")


main()
