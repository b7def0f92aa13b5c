# Metal fill by the kit's filler macros, and our own Activ and GatPoly fill in
# tiles, since the kit's Activ and GatPoly macro takes hours on a die this size
# (klayout -n sg13g2 -zz -rd output=... -r flow/fill.py INPUT.gds, which makes
# INPUT the active layout that the kit's macros fill)
import os
import time

import pya

started = time.time()


def note(text):
    print(f"{time.time() - started:7.0f} s  {text}", flush=True)



macros = os.path.join(os.environ["KLAYOUT_PATH"], "tech", "macros")
for area in ("Metal", "TopMetal"):
    note(f"kit fill: {area}")
    pya.Macro(os.path.join(macros, f"sg13g2_filler_{area}.lym")).run()

layout = pya.CellView.active().layout()
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def region(number, datatype, box):
    index = layout.find_layer(number, datatype)
    if index is None:
        return pya.Region()
    return pya.Region(top.begin_shapes_rec_touching(index, box))


def edge_band(shapes, distance):
    return shapes.sized(um(distance)) - shapes.sized(-um(distance))


# One fill cell holds an Activ square of 4 um and a GatPoly bar of 5 by 1.4 um
# across it, on a 6 by 5 um grid. The bar runs 0.5 um past the square at each
# end, as a gate does, because a bar that stopped inside a square broke the
# end cap rule GFil.j.
def fill_cell(name):
    cell = layout.create_cell(name)
    cell.shapes(layout.layer(1, 22)).insert(pya.Box(um(0.5), um(0.5), um(4.5), um(4.5)))
    cell.shapes(layout.layer(5, 22)).insert(pya.Box(0, um(1.8), um(5.0), um(3.2)))
    return cell.cell_index()


fill_cell_index = fill_cell("ACTIV_GATPOLY_FILL")
fill_step = pya.Box(0, 0, um(6.0), um(5.0))

# Fill goes only inside the seal ring
seal = region(39, 0, top.bbox()).merged()
inside = seal.holes()

tile = um(250.0)
context = um(5.0)
box = top.bbox()
placed = 0
for x in range(box.left, box.right, tile):
    for y in range(box.bottom, box.top, tile):
        area = pya.Box(x, y, min(x + tile, box.right), min(y + tile, box.top))
        near = area.enlarged(context, context)
        activ = region(1, 0, near)
        gatpoly = region(5, 0, near)
        contact = region(6, 0, near)
        trans = region(26, 0, near)
        nwell = region(31, 0, near).merged()
        pwell_block = region(46, 21, near).merged()
        free = inside & pya.Region(area)
        if free.is_empty():
            continue

        # Activ: AFil.c, c1, d, e and the PWell block edge, and its no-fill layer
        activ_keepout = (gatpoly + contact).sized(um(1.1)) + activ.sized(um(0.42)) + trans.sized(um(1.0)) \
            + edge_band(nwell, 1.0) + edge_band(pwell_block, 1.5) + region(1, 23, near)
        # GatPoly: GFil.d, e, f and its no-fill layer
        gatpoly_keepout = (activ + gatpoly + contact + region(14, 0, near) + region(7, 21, near)
                           + region(28, 0, near)).sized(um(1.1)) + trans.sized(um(1.1)) \
            + edge_band(nwell, 1.1) + region(5, 23, near)

        room = free - activ_keepout - gatpoly_keepout
        if room.is_empty():
            continue
        before = top.child_instances()
        top.fill_region(room, fill_cell_index, fill_step, pya.Point(box.left, box.bottom))
        placed += top.child_instances() - before
note(f"own fill: {placed} arrays of Activ and GatPoly")

# Global densities over the die, drawn shapes and fill together
die_area = box.area()
for name, number in (("Activ", 1), ("GatPoly", 5), ("Metal1", 8), ("Metal2", 10), ("Metal3", 30),
                     ("Metal4", 50), ("Metal5", 67), ("TopMetal1", 126), ("TopMetal2", 134)):
    shapes = region(number, 0, box) + region(number, 22, box)
    print(f"density {name} {100.0 * shapes.merged().area() / die_area:.1f}%", flush=True)

layout.write(output)
note(f"wrote {output}")
