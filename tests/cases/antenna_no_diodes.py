"""Antenna check on a GDS whose protection diodes are taken out

Writes a copy of the finished GDS in which the antenna diode cell sg13g2_antennanp is
left empty, so that every net that the flow protected with one has no diode, and the
strict antenna check must report the nets whose ratios then exceed the limits.

Usage: $PYTHON_EXE tests/cases/antenna_no_diodes.py IN.gds OUT.gds
"""

import sys

import klayout.db as db

DIODE = "sg13g2_antennanp"

layout = db.Layout()
layout.read(sys.argv[1])
cell = layout.cell(DIODE)
if cell is None:
    sys.exit(f"antenna_no_diodes: {sys.argv[1]} has no cell {DIODE}")
placed = sum(1 for _ in cell.each_parent_inst())
shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
if placed == 0 or shapes == 0:
    sys.exit(f"antenna_no_diodes: {DIODE} is placed {placed} times with {shapes} shapes")
cell.clear_shapes()
layout.write(sys.argv[2])
print(f"antenna_no_diodes: {shapes} shapes taken out of {DIODE}, placed {placed} times, in {sys.argv[2]}")
