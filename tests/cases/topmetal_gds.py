"""Small layouts for the top-metal checks (scripts/layout_rules.mk).

usage: $PYTHON_EXE topmetal_gds.py OUTPUT.gds

Two cells, each with TopMetal2 lines 4 um apart over a run of 100 um, which
the recommended TopMetal2 space (TM2.bR: 5.0 um beside a line wider than
5 um over a run of more than 50 um) forbids:
topmetal_wide_narrow: a 10 um and a 3 um line, which the kit's deck flags;
topmetal_wide_wide: two 10 um lines, as the core rings stood at 4 um, which
the kit's deck does not flag and scripts/tm2_wide_space.drc must.
"""
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)


def main(output):
    layout = db.Layout()
    layout.dbu = 0.001
    layer = layout.layer(*TOPMETAL2)
    for name, second in (("topmetal_wide_narrow", 3.0), ("topmetal_wide_wide", 10.0)):
        top = layout.create_cell(name)
        top.shapes(layer).insert(db.DBox(0.0, 0.0, 100.0, 10.0))
        top.shapes(layer).insert(db.DBox(0.0, 14.0, 100.0, 14.0 + second))
    layout.write(output)


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
