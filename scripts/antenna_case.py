"""Small layouts for the antenna check's own cases.

Writes a top cell that holds one SRAM at the origin and a Metal2 wire that
runs from the SRAM's A_ADDR[5] pin (Metal2, on the SRAM's south edge) away
from it. With --diode the wire ends on an sg13g2_antennanp, joined through
Via1 to its Metal1 pin; without, nothing else joins the wire, so the pin's
gates carry the wire, and the SRAM's own metal, unprotected.

Run with klayout's Python:
  $PYTHON_EXE scripts/antenna_case.py SRAM_GDS CELL_GDS OUT_GDS LENGTH_UM [--diode]
"""

import sys

import klayout.db as db

SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
DIODE = "sg13g2_antennanp"
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
# A_ADDR[5] in the SRAM's LEF: RECT 397.62 0 397.88 0.26 on Metal2
PIN_LEFT, PIN_RIGHT = 397.62, 397.88


def main(argv):
    if len(argv) not in (5, 6) or (len(argv) == 6 and argv[5] != "--diode"):
        sys.exit(__doc__)
    sram_gds, cell_gds, out_gds, length = argv[1], argv[2], argv[3], float(argv[4])
    diode = len(argv) == 6

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")
    for path in (sram_gds, cell_gds):
        source = db.Layout()
        source.read(path)
        for cell in source.each_cell():
            if cell.name not in (SRAM, DIODE):
                continue
            target = layout.cell(cell.name) or layout.create_cell(cell.name)
            target.copy_tree(cell)
    for name in (SRAM, DIODE):
        if layout.cell(name) is None:
            sys.exit(f"antenna_case: no cell {name} in the given GDS files")

    top.insert(db.DCellInstArray(layout.cell(SRAM).cell_index(), db.DTrans(0, 0)))
    metal1 = layout.layer(*METAL1)
    via1 = layout.layer(*VIA1)
    metal2 = layout.layer(*METAL2)
    bottom = -length
    if diode:
        # The diode's A pin spans x 0.38 to 0.98 and y 1.13 to 2.68 in the
        # cell; its origin goes 3 um below the wire's end, under the wire.
        origin_x = PIN_LEFT - 0.42
        origin_y = -length - 3.0
        top.insert(db.DCellInstArray(layout.cell(DIODE).cell_index(), db.DTrans(origin_x, origin_y)))
        via_y = origin_y + 1.6
        top.shapes(via1).insert(db.DBox(PIN_LEFT + 0.035, via_y, PIN_LEFT + 0.225, via_y + 0.19))
        top.shapes(metal1).insert(db.DBox(PIN_LEFT - 0.04, via_y - 0.1, PIN_RIGHT + 0.04, via_y + 0.29))
        bottom = via_y - 0.1
    top.shapes(metal2).insert(db.DBox(PIN_LEFT, bottom, PIN_RIGHT, 0.26))
    layout.write(out_gds)
    print(f"antenna_case: {out_gds}: {SRAM} with a {length:.1f} um Metal2 wire on A_ADDR[5], "
          f"{'ending on a diode' if diode else 'nothing else joined'}")


if __name__ == "__main__":
    main(sys.argv)
