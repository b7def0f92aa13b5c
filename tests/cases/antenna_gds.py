"""Two small layouts for the strict antenna check (scripts/check_antenna.sh).

usage: $PYTHON_EXE antenna_gds.py STDCELL.gds OUTPUT.gds

antenna_fail: an sg13g2_inv_1 whose input is joined on Metal1 to a 100 um2
plate, 413 times its gate area, with no diode, which the check must flag.
antenna_pass: the same with an sg13g2_antennanp joined to the plate on
Metal1, which the check must pass.
"""
import sys

import klayout.db as db

METAL1 = (8, 0)


def main(stdcell_gds, output):
    layout = db.Layout()
    layout.read(stdcell_gds)
    inv = layout.cell("sg13g2_inv_1")
    diode = layout.cell("sg13g2_antennanp")
    if inv is None or diode is None:
        sys.exit("antenna_gds: sg13g2_inv_1 or sg13g2_antennanp missing from " + stdcell_gds)
    metal1 = layout.layer(*METAL1)
    dbu = layout.dbu

    def box(x1, y1, x2, y2):
        return db.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu), round(y2 / dbu))

    for name, with_diode in (("antenna_fail", False), ("antenna_pass", True)):
        top = layout.create_cell(name)
        top.insert(db.CellInstArray(inv.cell_index(), db.Trans(0, 0)))
        # The inverter's input pin is Metal1 at (0.31, 1.52)-(0.625, 1.85):
        # a strip from it to a 50 x 2 um plate west of the cell
        top.shapes(metal1).insert(box(-20.0, 1.52, 0.625, 1.85))
        top.shapes(metal1).insert(box(-70.0, 0.8, -20.0, 2.8))
        if with_diode:
            # The diode's pin is Metal1 at (0.38, 1.13)-(0.63, 2.68)
            top.insert(db.CellInstArray(diode.cell_index(), db.Trans(round(-72.0 / dbu), 0)))
            top.shapes(metal1).insert(box(-71.62, 1.52, -70.0, 1.85))
    keep = [layout.cell("antenna_fail").cell_index(), layout.cell("antenna_pass").cell_index()]
    options = db.SaveLayoutOptions()
    options.select_all_cells = False
    options.clear_cells()
    for index in keep:
        options.add_cell(index)
    layout.write(output, options)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
