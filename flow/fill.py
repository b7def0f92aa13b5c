# Metal fill by the kit's filler macros, our own Activ and GatPoly fill in
# tiles, since the kit's Activ and GatPoly macro takes hours on a die this size,
# and our own Metal1 fill where the kit's leaves a density window short
# (klayout -n sg13g2 -zz -rd output=... -r flow/fill.py INPUT.gds, which makes
# INPUT the active layout that the kit's macros fill)
import os
import subprocess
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

# Core and monitor keep-out, worked out in dbu exactly as flow/floorplan.tcl
# does from flow/settings.tcl
names = ("die_width", "die_height", "pad_offset", "pad_depth", "core_gap", "site_width", "row_height",
         "keepout_fraction")
settings_file = os.path.join(os.path.dirname(os.path.abspath(__file__)), "settings.tcl")
script = f"source {{{settings_file}}}; puts [list {' '.join('$' + name for name in names)}]"

# tclsh gets the script as a file, because commands read from a pipe carry on
# past an error and still exit with 0
values = subprocess.run(["tclsh", "/dev/stdin"], input=script, capture_output=True, text=True,
                        check=True).stdout.split()
settings = dict(zip(names, (float(value) for value in values), strict=True))
site = um(settings["site_width"])
row = um(settings["row_height"])
margin = um(settings["pad_offset"] + settings["pad_depth"] + settings["core_gap"])
core = pya.Box(-(-margin // site) * site, -(-margin // row) * row,
               (um(settings["die_width"]) - margin) // site * site, (um(settings["die_height"]) - margin) // row * row)
keepout_side = settings["keepout_fraction"] * core.height()
keepout = pya.Box(core.right - int(keepout_side / site + 0.5) * site, core.top - int(keepout_side / row + 0.5) * row,
                  core.right, core.top)
note(f"core {core.to_dtype(dbu)}, keep-out {keepout.to_dtype(dbu)}")

# Metal1 density windows as the kit's deck steps them: 800 um every 400 um,
# plus a last row and column flush with the top and right edges
window_size = um(800.0)


def window_starts(low, high):
    starts = list(range(low, max(high - window_size, low) + 1, window_size // 2))
    if starts[-1] + window_size < high:
        starts.append(high - window_size)
    return starts


windows = [pya.Box(x, y, x + window_size, y + window_size)
           for x in window_starts(box.left, box.right) for y in window_starts(box.bottom, box.top)]
cuts_x = sorted({edge for window in windows for edge in (window.left, window.right)})
cuts_y = sorted({edge for window in windows for edge in (window.bottom, window.top)})
pieces = [pya.Box(x0, y0, x1, y1) for x0, x1 in zip(cuts_x, cuts_x[1:]) for y0, y1 in zip(cuts_y, cuts_y[1:])]


def densities_of(number):
    areas = {}
    for piece in pieces:
        areas[piece] = ((region(number, 0, piece) + region(number, 22, piece)) & pya.Region(piece)).area()
    densities = {}
    for window in windows:
        inside = [area for piece, area in areas.items() if window.contains(piece.p1) and window.contains(piece.p2)]
        densities[window] = sum(inside) / window.area()
    return densities


def report_worst(name, densities, when):
    worst = min(densities, key=densities.get)
    print(f"density {name} worst 800 um window {100.0 * densities[worst]:.1f}% at "
          f"({worst.left * dbu:.0f}, {worst.bottom * dbu:.0f}) um {when}", flush=True)


# Own Metal1 and Metal2 fill. The kit steps its small squares on a fixed
# 2.5 um grid that misses most empty rows of the core, which left the middle
# of the die near the kit's 25% minimum on Metal1, and one window of run S5 at
# the edge of the SRAMs under it on Metal2 (M2Fil.h). We step 1 um squares by
# the row height on Metal1, so that a line of them lands between the rails of
# every empty row, and on a 2 um grid on Metal2, and fill each window under
# 30% to leave a margin for later changes. The squares stay in the core, out
# of the SRAMs and out of the monitor keep-out, and keep the fill rules' space
# to drawn metal and fill (0.42 um), to TRANS (1 um) and off the no-fill layers.
macros = pya.Region([inst.bbox() for inst in top.each_inst() if inst.cell.name.startswith("RM_IHPSG13")])
# Metal2's squares stand on one grid from the core's corner: stepped from an
# origin of each part of a tile's free area, squares of two parts that meet
# stood 0.3 um apart (M2Fil.b, run R8). Metal1's, a line in each empty row,
# showed no such pair and keep an origin for each part.
for name, number, step_x, step_y, origin in (("Metal1", 8, 2.5, settings["row_height"], None),
                                             ("Metal2", 10, 2.0, 2.0, core.p1)):
    densities = densities_of(number)
    report_worst(name, densities, f"before our {name} fill")
    short = pya.Region([window for window, density in densities.items() if density < 0.30])
    fill_area = (short & pya.Region(core)) - macros - pya.Region(keepout)

    square = layout.create_cell(f"{name.upper()}_FILL")
    square.shapes(layout.layer(number, 22)).insert(pya.Box(0, 0, um(1.0), um(1.0)))
    square_box = pya.Box(0, 0, um(1.0), um(1.0))
    placed = 0
    area_box = fill_area.bbox()
    for x in range(area_box.left, area_box.right, tile):
        for y in range(area_box.bottom, area_box.top, tile):
            area = pya.Box(x, y, x + tile, y + tile)
            free = fill_area & pya.Region(area)
            if free.is_empty():
                continue

            # Our squares from the tiles before are on the filler layer too,
            # so tiles keep their spacing
            near = area.enlarged(context, context)
            keep = (region(number, 0, near) + region(number, 22, near)).sized(um(0.42)) \
                + region(26, 0, near).sized(um(1.0)) + region(number, 23, near) + region(number, 24, near) \
                + region(160, 0, near)
            room = free - keep
            if room.is_empty():
                continue
            before = top.child_instances()
            top.fill_region(room, square.cell_index(), square_box, pya.Vector(um(step_x), 0), pya.Vector(0, um(step_y)),
                            origin)
            placed += top.child_instances() - before
    note(f"own fill: {placed} arrays of {name}")

    # Our squares keep clear of all other metal of their layer, so their area
    # simply adds
    squares = pya.RecursiveShapeIterator(layout, top, layout.layer(number, 22))
    squares.unselect_all_cells()
    squares.select_cells([square.cell_index()])
    added = pya.Region(squares)
    report_worst(name, {window: density + (added & pya.Region(window)).area() / window.area()
                        for window, density in densities.items()}, f"with our {name} fill")

# Global densities over the die, drawn shapes and fill together
die_area = box.area()
for name, number in (("Activ", 1), ("GatPoly", 5), ("Metal1", 8), ("Metal2", 10), ("Metal3", 30),
                     ("Metal4", 50), ("Metal5", 67), ("TopMetal1", 126), ("TopMetal2", 134)):
    shapes = region(number, 0, box) + region(number, 22, box)
    print(f"density {name} {100.0 * shapes.merged().area() / die_area:.1f}%", flush=True)

layout.write(output)
note(f"wrote {output}")
