"""Write the layouts that the top-metal rule check is tried on (tests/cases/topmetal).

python3 scripts/make_topmetal_cases.py tests/cases/topmetal

bad.gds:  two TopMetal2 lines 10 um wide and 100 um long, 4 um apart: TM2.bR must mark them.
good.gds: the same lines 5 um apart, and two lines 4.8 um wide 3 um apart: no marker.
"""
import os
import sys

import klayout.db as kdb

TOPMETAL2 = (134, 0)


def write(path, space, narrow):
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("topmetal_case")
    shapes = cell.shapes(layout.layer(*TOPMETAL2))
    shapes.insert(kdb.DBox(0, 0, 100, 10))
    shapes.insert(kdb.DBox(0, 10 + space, 100, 20 + space))
    if narrow:
        shapes.insert(kdb.DBox(0, 60, 100, 64.8))
        shapes.insert(kdb.DBox(0, 67.8, 100, 72.6))
    options = kdb.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(path, options)


out = sys.argv[1]
os.makedirs(out, exist_ok=True)
write(os.path.join(out, "bad.gds"), 4.0, False)
write(os.path.join(out, "good.gds"), 5.0, True)
