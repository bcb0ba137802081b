# ============================================================================
# assemble_gds.py : seal ring and density fill of a GDS
# ============================================================================

import re
import sys
import time

import pya

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

def fail(message):
    """KLayout exits with 0 on sys.exit with a text, so print it and give the code."""
    print(f"assemble_gds: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def argument(name, default=None):
    value = globals().get(name, default)
    if value is None:
        fail(f"give -rd {name}=...")
    return value


in_gds   = argument("in_gds")
top_name = argument("top")
out_gds  = argument("out_gds")
die_def  = argument("die_def", "")
seal     = argument("seal", "1" if die_def else "0") == "1"
threads  = int(argument("threads", "3"))

# ----------------------------------------------------------------------------
# Kit figures, in um
# ----------------------------------------------------------------------------

SEAL_OFFSET = 70.0      # band at the die edge that holds the seal ring
SEAL_PCELL  = ("SG13_dev", "sealring")
FILL        = 22        # datatype of every filler layer
NOFILL      = 23

LAYERS = {"Activ": 1, "GatPoly": 5, "Cont": 6, "nSD": 7, "Metal1": 8, "Metal2": 10, "pSD": 14, "TRANS": 26,
          "SalBlock": 28, "Metal3": 30, "NWell": 31, "nBuLay": 32, "EdgeSeal": 39, "ThickGateOx": 44,
          "PWell": 46, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134, "NoMetFiller": 160}

# Front-end shapes of the top cell itself (the seal ring) that Activ and
# GatPoly fill keep clear of, with their datatypes. Shapes inside cells are
# covered by the cell outlines, which are far quicker to read.
FRONT_END = [("Activ", 0), ("GatPoly", 0), ("Cont", 0), ("NWell", 0), ("nBuLay", 0), ("pSD", 0), ("nSD", 21),
             ("SalBlock", 0), ("PWell", 21), ("TRANS", 0), ("ThickGateOx", 0), ("EdgeSeal", 0),
             ("Activ", NOFILL), ("GatPoly", NOFILL)]
FRONT_END_SPACE = 1.5   # AFil.i, the largest of AFil.c, .d, .e, .i and GFil.d, .e, .f

# One unit of front-end fill is an Activ square crossed by a GatPoly bar,
# the kit's own arrangement. The bar overhangs the square by 0.28 (GFil.j
# asks 0.18) and leaves 0.84 to the next bar (GFil.c asks 0.8).
ACTIV_SQUARE = 3.6
ACTIV_PITCH  = 5.0
POLY_BAR     = (4.16, 1.4)

# Metal fill: spacing to the layer's own shapes and to TRANS, the square
# side and pitch of each pass, and whether the room left over is cut into
# pieces afterwards. The spacing exceeds MFil.c (0.42) and TM1Fil.c /
# TM2Fil.c (3.0) so that the wide-metal spacing rules hold as well. The
# second, smaller pass reaches between the wires, which the first cannot.
METAL = {"Metal1":    (0.6, 1.0, [(3.0, 4.2),  (1.2, 1.8)], False),
         "Metal2":    (0.6, 1.0, [(3.0, 4.2)],              True),
         "Metal3":    (0.6, 1.0, [(3.0, 4.2)],              True),
         "Metal4":    (0.6, 1.0, [(3.0, 4.2),  (1.2, 1.8)], False),
         "Metal5":    (0.6, 1.0, [(3.0, 4.2),  (1.2, 1.8)], False),
         "TopMetal1": (3.1, 4.9, [(7.0, 10.0), (5.0, 8.0)], False),
         "TopMetal2": (3.1, 4.9, [(7.0, 10.0), (5.0, 8.0)], False)}

# Squares on a grid leave most of the room between the Metal2 and Metal3
# routes empty, so those layers fall short of Mn.j and MFil.h over the
# logic. On these layers the room that the squares leave is cut into
# pieces. A piece keeps MFil.c from the layer's shapes and 0.6 (Mn.f) from
# any part of them wider than 10 um. The squares go first, so open areas
# stay at the squares' 51% and clear of MFil.k.
PIECE_SIDE  = 5.0       # MFil.a2
PIECE_WIDTH = 1.0       # MFil.a1
PIECE_GAP   = 0.42      # MFil.b
PIECE_SPACE = 0.42      # MFil.c
WIDE_WIDTH  = 10.0      # Mn.f
WIDE_SPACE  = 0.6

# I/O cells carry their own metal and ESD structures, so no fill goes in them.
IO_CELL = re.compile(r"sg13g2_(IOPad|Corner|Filler\d)|bondpad")

# ----------------------------------------------------------------------------
# Layout and die
# ----------------------------------------------------------------------------

started = time.time()
layout = pya.Layout()
layout.read(in_gds)
if not layout.has_cell(top_name):
    fail(f"{in_gds} has no cell {top_name}; its top cells are "
             + ", ".join(cell.name for cell in layout.top_cells()))
top = layout.cell(top_name)
if top.bbox().empty():
    fail(f"{top_name} in {in_gds} is empty")
dbu = layout.dbu


def micron(value):
    return int(round(value / dbu))


def layer(name, datatype=0):
    return layout.layer(LAYERS[name], datatype)


if die_def:
    text = open(die_def).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    outline = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not outline:
        fail(f"{die_def} has no DIEAREA")
    scale = 1.0 / int(units.group(1))
    die = pya.Box(*(micron(int(value) * scale) for value in outline.groups()))
else:
    die = top.bbox()
if not top.bbox().inside(die):
    fail(f"{top_name} reaches outside the die {die.to_dtype(dbu)}")

# ----------------------------------------------------------------------------
# Seal ring
# ----------------------------------------------------------------------------

fill_area = pya.Region(die)
if seal:
    library = pya.Library.library_by_name(SEAL_PCELL[0])
    if library is None:
        fail("the kit's PCell library is not loaded; run klayout -n sg13g2 with KLAYOUT_PATH "
                 "at the kit's libs.tech/klayout")
    declaration = library.layout().pcell_declaration(SEAL_PCELL[1])
    defaults = {parameter.name: parameter.default for parameter in declaration.get_parameters()}
    edge_box = float(re.sub("[a-zA-Z]+", "", str(defaults["edgeBox"])))
    width = die.width() * dbu - 2 * edge_box
    height = die.height() * dbu - 2 * edge_box
    ring = layout.add_pcell_variant(library, declaration.id(), {"w": f"{width}u", "l": f"{height}u"})
    instance = top.insert(pya.CellInstArray(ring, pya.Trans(die.left, die.bottom)))

    # The ring's metal must stay in its band, outside the bond pads.
    ring_metal = pya.Region(layout.cell(ring).begin_shapes_rec(layer("Metal1"))).moved(die.left, die.bottom)
    inner = ring_metal.holes().bbox() if not ring_metal.holes().is_empty() else ring_metal.bbox()
    band = min(inner.left - die.left, inner.bottom - die.bottom, die.right - inner.right, die.top - inner.top) * dbu
    if band > SEAL_OFFSET or ring_metal.is_empty():
        fail(f"the seal ring reaches {band:.2f} um into the die, over its {SEAL_OFFSET:g} um band")
    instance.flatten()
    layout.cleanup()
    fill_area = pya.Region(die.enlarged(-micron(SEAL_OFFSET), -micron(SEAL_OFFSET)))
    print(f"seal ring: {die.width() * dbu:g} x {die.height() * dbu:g} um, metal within {band:.2f} um of the edge")

# ----------------------------------------------------------------------------
# Cell outlines
# ----------------------------------------------------------------------------

# Merged, the abutting cells would make one polygon of the whole core,
# which every tile would then read, so the boxes stay apart.
outlines, io_cells = pya.Region(), pya.Region()
for instance in top.each_inst():
    box = instance.bbox()
    outlines.insert(box)
    if IO_CELL.match(instance.cell.name):
        io_cells.insert(box)

# ----------------------------------------------------------------------------
# Fill in rows of arrays
# ----------------------------------------------------------------------------

TILE = 200.0


def source(name, datatype=0):
    index = layout.find_layer(LAYERS[name], datatype)
    return top.begin_shapes_rec(index) if index is not None else pya.Region()


def place(cell, unit, pitch, keep_clear):
    """One fill cell at every grid place whose unit box keeps clear of each
    (shapes, spacing) pair. Tiles are worked in threads and each reads the
    shapes within its border, so nothing is flattened whole."""
    area = fill_area.bbox()
    columns = int((area.width() - unit.width()) // pitch) + 1
    rows = int((area.height() - unit.height()) // pitch) + 1
    origin = pya.Point(area.left + (area.width() - (columns - 1) * pitch - unit.width()) // 2 - unit.left,
                       area.bottom + (area.height() - (rows - 1) * pitch - unit.height()) // 2 - unit.bottom)
    candidates = pya.Region()
    for row in range(rows):
        for column in range(columns):
            candidates.insert(unit.moved(origin.x + column * pitch, origin.y + row * pitch))
    candidates = candidates.inside(fill_area)

    tiles = pya.TilingProcessor()
    tiles.dbu = dbu
    tiles.threads = threads
    tiles.tile_size(TILE, TILE)
    border = (max(space for _, space in keep_clear) + 2 * max(unit.width(), unit.height())) * dbu
    tiles.tile_border(border, border)
    tiles.input("candidates", candidates)
    terms = []
    for at, (shapes, space) in enumerate(keep_clear):
        tiles.input(f"shapes{at}", shapes)
        terms.append(f"shapes{at}.sized({space})" if space else f"shapes{at}")
    kept = pya.Region()
    tiles.output("kept", kept)
    tiles.queue(f"var blocked = {' + '.join(terms)}; _output(kept, candidates.interacting(_tile).not_interacting(blocked), false)")
    tiles.execute(f"fill {cell.name}")
    kept.merge()

    places = sorted(((box.bottom - unit.bottom - origin.y) // pitch, (box.left - unit.left - origin.x) // pitch)
                    for box in (polygon.bbox() for polygon in kept.each()))
    count, run = 0, None
    for row, column in places + [(None, None)]:
        if run and row == run[0] and column == run[1] + run[2]:
            run[2] += 1
            continue
        if run:
            at = pya.Trans(origin.x + run[1] * pitch, origin.y + run[0] * pitch)
            top.insert(pya.CellInstArray(cell.cell_index(), at, pya.Vector(pitch, 0), pya.Vector(0, 0), run[2], 1))
            count += run[2]
        run = [row, column, 1] if row is not None else None
    return count


def carve(cell, name, keep_clear, wide):
    """Pieces in the room of the fill area that stays clear of each
    (shapes, spacing) pair, and WIDE_SPACE clear of the parts of wide that
    are broader than WIDE_WIDTH. The room is cut into cells of PIECE_SIDE
    and opened to PIECE_WIDTH. The opening can leave a neck or a corner
    contact that still breaks MFil.a1 or MFil.b, and such a piece is
    dropped. Tile edges run along the middle of the cuts, so no piece is
    split between tiles."""
    area = fill_area.bbox()
    side, gap = micron(PIECE_SIDE), micron(PIECE_GAP)
    pitch = side + gap
    cuts = pya.Region()
    for x in range(area.left + side, area.right, pitch):
        cuts.insert(pya.Box(x, area.bottom, x + gap, area.top))
    for y in range(area.bottom + side, area.top, pitch):
        cuts.insert(pya.Box(area.left, y, area.right, y + gap))

    tiles = pya.TilingProcessor()
    tiles.dbu = dbu
    tiles.threads = threads
    span = max(1, round(micron(TILE) / pitch)) * pitch * dbu
    tiles.tile_size(span, span)
    tiles.tile_origin((area.left + side + gap / 2 - pitch) * dbu, (area.bottom + side + gap / 2 - pitch) * dbu)
    reach = max([space for _, space in keep_clear] + [micron(WIDE_WIDTH + WIDE_SPACE)])
    border = (reach + micron(PIECE_WIDTH)) * dbu
    tiles.tile_border(border, border)
    tiles.input("area", fill_area)
    tiles.input("cuts", cuts)
    tiles.input("wide", wide)
    terms = [f"wide.sized({-micron(WIDE_WIDTH / 2)}).sized({micron(WIDE_WIDTH / 2)}).sized({micron(WIDE_SPACE)})"]
    for at, (shapes, space) in enumerate(keep_clear):
        tiles.input(f"shapes{at}", shapes)
        terms.append(f"shapes{at}.sized({space})" if space else f"shapes{at}")

    # The opening shrinks by 5 nm less than half the width, so that a piece
    # of exactly MFil.a1 survives and every edge stays on the 5 nm grid.
    half = micron(PIECE_WIDTH / 2) - micron(0.005)
    kept, dropped = pya.Region(), pya.Region()
    tiles.output("kept", kept)
    tiles.output("dropped", dropped)
    tiles.queue(f"var blocked = {' + '.join(terms)}; "
                f"var pieces = ((area & _tile) - cuts - blocked).sized(-{half}).sized({half}); "
                f"var faults = pieces.width_check({micron(PIECE_WIDTH)}).edges + pieces.space_check({gap}).edges; "
                f"_output(kept, pieces.not_interacting(faults), true); "
                f"_output(dropped, pieces.interacting(faults), true)")
    tiles.execute(f"fill {cell.name}")

    cell.shapes(layer(name, FILL)).insert(kept)
    top.insert(pya.CellInstArray(cell.cell_index(), pya.Trans()))
    print(f"fill {name} pieces: {kept.area() * dbu * dbu:.0f} um2 placed, "
          f"{dropped.area() * dbu * dbu:.0f} um2 in {dropped.count()} pieces dropped at a neck or corner")
    return kept.count()


def record(name, count):
    print(f"fill {name:15s} {count:9d}   {time.time() - started:5.0f} s", flush=True)


# Activ and GatPoly
cell = layout.create_cell("cdec_fill_activ")
square = pya.Box(0, 0, micron(ACTIV_SQUARE), micron(ACTIV_SQUARE))
bar = pya.Box(0, 0, micron(POLY_BAR[0]), micron(POLY_BAR[1])).moved(
    square.center() - pya.Point(micron(POLY_BAR[0]) // 2, micron(POLY_BAR[1]) // 2))
cell.shapes(layer("Activ", FILL)).insert(square)
cell.shapes(layer("GatPoly", FILL)).insert(bar)
keep_clear = [(outlines, micron(FRONT_END_SPACE))]
own_shapes = pya.Region()
for name, datatype in FRONT_END:
    index = layout.find_layer(LAYERS[name], datatype)
    if index is not None:
        own_shapes.insert(top.shapes(index))
keep_clear.append((own_shapes, micron(FRONT_END_SPACE)))
record("Activ, GatPoly", place(cell, square + bar, micron(ACTIV_PITCH), keep_clear))

# Metals
for name, (space, trans_space, passes, pieces) in METAL.items():
    others = [(source("TRANS"), micron(trans_space)), (source("EdgeSeal"), micron(trans_space)),
              (source("NoMetFiller"), 0), (io_cells, micron(space))]
    keep_clear = [(source(name, datatype), micron(space)) for datatype in (0, 2, NOFILL)] + others
    for number, (side, pitch) in enumerate(passes):
        cell = layout.create_cell(f"cdec_fill_{name}_{number}")
        box = pya.Box(0, 0, micron(side), micron(side))
        cell.shapes(layer(name, FILL)).insert(box)
        record(f"{name} {side:g} um", place(cell, box, micron(pitch), keep_clear + [(source(name, FILL), micron(space))]))
    if pieces:
        cell = layout.create_cell(f"cdec_fill_{name}_{len(passes)}")
        keep_clear = [(source(name, datatype), micron(PIECE_SPACE)) for datatype in (0, 2, NOFILL)] + others
        record(f"{name} pieces", carve(cell, name, keep_clear + [(source(name, FILL), micron(PIECE_GAP))], source(name)))

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

options = pya.SaveLayoutOptions()
options.write_context_info = False
options.select_cell(top.cell_index())
layout.write(out_gds, options)

print(f"assemble_gds: wrote {out_gds} in {time.time() - started:.0f} s")
