"""Bad and good inputs for the antenna check on the GDS.

Writes a layout of one memory, RM_IHPSG13_1P_64x64_c2_bm_bist from the
kit, whose A_ADDR[5] pin on Metal2 gets a 200 um Metal2 wire. The pin's gate
area is 0.20085 um2 (the memory's LEF), so the wire alone, 0.26 um wide,
gives a Metal2 ratio of about 259 against the kit's 200, and the check must
fail on it (the bad input). With --diode, an sg13g2_antennanp cell from the
kit's cells sits at the wire's far end, joined to it through a Via1 on its
pin, and the check must pass (the good input).

Usage: python bad_input.py MEMORY_GDS CELLS_GDS OUT_GDS [--diode]
"""
import sys

import klayout.db as db

MEMORY = "RM_IHPSG13_1P_64x64_c2_bm_bist"
DIODE = "sg13g2_antennanp"
METAL2 = (10, 0)
VIA1 = (19, 0)
# A_ADDR[5] pin of the memory's LEF: RECT 397.62 0 397.88 0.26
PIN = (397.62, 0.0, 397.88, 0.26)
WIRE_LENGTH = 200.0
# The diode's pin A of the cells' LEF has RECT 0.38 2.08 0.98 2.68 on
# Metal1; the cell is placed so that this rectangle's centre is under the
# wire's centre line, 200 um below the pin.
DIODE_ORIGIN = (397.75 - 0.68, -200.0 - 2.38)
VIA_HALF = 0.095


def main(memory_gds, cells_gds, out_gds, *options):
    layout = db.Layout()
    layout.read(memory_gds)
    memory = layout.cell(MEMORY)
    if memory is None:
        sys.exit(f"bad input: no cell {MEMORY} in {memory_gds}")
    top = layout.create_cell("antenna_bad")
    top.insert(db.DCellInstArray(memory.cell_index(), db.DTrans()))
    metal2 = layout.layer(*METAL2)
    x1, y1, x2, y2 = PIN
    top.shapes(metal2).insert(db.DBox(x1, y1 - WIRE_LENGTH - 0.3, x2, y2))
    what = "no diode"
    if "--diode" in options:
        cells = db.Layout()
        cells.read(cells_gds)
        diode = cells.cell(DIODE)
        if diode is None:
            sys.exit(f"good input: no cell {DIODE} in {cells_gds}")
        target = layout.create_cell(DIODE)
        target.copy_tree(diode)
        top.insert(db.DCellInstArray(target.cell_index(), db.DTrans(*DIODE_ORIGIN)))
        via1 = layout.layer(*VIA1)
        cx, cy = 397.75, -200.0
        top.shapes(via1).insert(db.DBox(cx - VIA_HALF, cy - VIA_HALF, cx + VIA_HALF, cy + VIA_HALF))
        what = f"an {DIODE} joined at its far end"
    layout.write(out_gds)
    print(f"antenna input: {out_gds}, {MEMORY} with a {WIRE_LENGTH:.0f} um Metal2 wire on A_ADDR[5] and {what}")


if __name__ == "__main__":
    main(*sys.argv[1:])
