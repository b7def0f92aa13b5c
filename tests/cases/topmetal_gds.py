"""A small layout for the top-metal check (scripts/layout_rules.mk).

usage: $PYTHON_EXE topmetal_gds.py OUTPUT.gds

topmetal_space: a 10 um wide and a 3 um wide TopMetal2 line 4 um apart over
a run of 100 um, which the kit's recommended TopMetal2 space (TM2.bR, 5.0 um
beside a line wider than 5 um over a run of more than 50 um) must flag. The
kit's deck checks the space between the drawn lines and their wide parts,
and on a small layout it flags a wide line beside a narrow one; two plain
rectangles that are both wide it does not flag there.
"""
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)


def main(output):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("topmetal_space")
    layer = layout.layer(*TOPMETAL2)
    top.shapes(layer).insert(db.DBox(0.0, 0.0, 100.0, 10.0))
    top.shapes(layer).insert(db.DBox(0.0, 14.0, 100.0, 17.0))
    layout.write(output)


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
