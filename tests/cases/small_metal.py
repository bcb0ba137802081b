# ============================================================================
# small_metal.py : two metal islands below the kit's minimum area
# ============================================================================

# Planted fault for scripts/min_area.drc: a 0.2 x 0.3 um square of Metal2
# and one of Metal3 (0.06 um2, below Mn.d's 0.144 um2), each alone in a
# 4 um window that holds no other shape on Metal1 to Metal5.
#   klayout -b -r tests/cases/small_metal.py -rd in_gds=GDS -rd top=TOP -rd out_gds=OUT

import pya

layout = pya.Layout()
layout.read(in_gds)
top_cell = layout.cell(top)
metals = [layout.find_layer(number, 0) for number in (8, 10, 30, 50, 67)]
metals = [index for index in metals if index is not None]


def empty(box):
    for index in metals:
        if not pya.RecursiveShapeIterator(layout, top_cell, index, box, True).at_end():
            return False
    return True


def free_spot(start):
    step = int(5.0 / layout.dbu)
    for ring in range(200):
        for dx in range(-ring, ring + 1):
            for dy in range(-ring, ring + 1):
                if max(abs(dx), abs(dy)) != ring:
                    continue
                centre = pya.Point(start.x + dx * step, start.y + dy * step)
                half = int(2.0 / layout.dbu)
                if empty(pya.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half)):
                    return centre
    raise RuntimeError("small_metal.py: no empty 4 um window found")


box = top_cell.bbox()
for number, where in ((10, pya.Point(box.center().x, box.center().y)),
                      (30, pya.Point((box.left + box.center().x) // 2, box.center().y))):
    centre = free_spot(where)
    width, height = int(0.2 / layout.dbu), int(0.3 / layout.dbu)
    top_cell.shapes(layout.layer(number, 0)).insert(pya.Box(centre.x, centre.y, centre.x + width, centre.y + height))
    print(f"small_metal.py: {number}/0 island at ({centre.x * layout.dbu:.3f}, {centre.y * layout.dbu:.3f})")

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(out_gds, options)
