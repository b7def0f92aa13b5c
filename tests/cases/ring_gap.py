"""A copy of the final GDS with the core rings 4 um apart, as they stood
before the flow widened their spacing to 5.0 um.

usage: $PYTHON_EXE ring_gap.py FINAL.gds OUTPUT.gds

The inner ring's TopMetal2 sides (the second lowest and second highest
TopMetal2 lines longer than 2000 um in the top cell; the straps lie between
them) move 1 um toward the outer ring. Prints the lines it moved.
"""
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)


def main(source, output):
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    layer = layout.layer(*TOPMETAL2)
    long_lines = [s for s in top.shapes(layer).each() if s.bbox().width() * layout.dbu > 2000.0]
    spans = sorted({(s.bbox().bottom, s.bbox().top) for s in long_lines})
    if len(spans) < 4:
        sys.exit(f"ring_gap: {len(spans)} long TopMetal2 lines in {source}, expected the two rings and straps")
    step = round(1.0 / layout.dbu)
    moves = {spans[1]: -step, spans[-2]: step}
    moved = 0
    for shape in long_lines:
        key = (shape.bbox().bottom, shape.bbox().top)
        if key in moves:
            shape.transform(db.Trans(0, moves[key]))
            moved += 1
    for (bottom, top_y), dy in moves.items():
        print(f"moved TopMetal2 line {bottom * layout.dbu:.2f}-{top_y * layout.dbu:.2f} um by {dy * layout.dbu:+.2f} um")
    if moved != 2:
        sys.exit(f"ring_gap: moved {moved} shapes, expected 2")
    layout.write(output)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
