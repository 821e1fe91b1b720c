"""Write the layouts that scripts/antenna_strict.py is tried on (tests/cases/antenna_strict).

python3 scripts/make_antenna_cases.py tests/cases/antenna_strict

bad.gds:  one gate of 0.2 um2 joined by contact to a Metal1 wire of 50 um2, ratio 250 at Metal1,
          with no diffusion on the net: the check must fail.
good.gds: the same gate and wire, with an n+ diffusion of 0.36 um2 joined to the wire by contact:
          the check must pass.
standing.gds: the same gate with a Metal1 wire of 42 um2 and no diffusion, ratio 210, which is
          over the limit of 200 and within the tolerance of 220: the check must pass and list it.
"""
import os
import sys

import klayout.db as kdb

ACTIV, GATPOLY, CONT, METAL1 = (1, 0), (5, 0), (6, 0), (8, 0)


def write(path, with_diode, length=100.0):
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("antenna_case")

    def box(layer, x0, y0, x1, y1):
        cell.shapes(layout.layer(*layer)).insert(kdb.DBox(x0, y0, x1, y1))

    box(ACTIV, 0.0, 0.0, 1.0, 1.0)
    box(GATPOLY, 0.4, -0.5, 0.6, 2.0)
    box(CONT, 0.42, 1.6, 0.58, 1.76)
    box(METAL1, 0.3, 1.5, 0.8, 1.5 + length)
    if with_diode:
        box(ACTIV, 2.0, 50.0, 2.6, 50.6)
        box(CONT, 2.22, 50.22, 2.38, 50.38)
        box(METAL1, 0.8, 49.9, 2.7, 50.7)
    options = kdb.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(path, options)


out = sys.argv[1]
os.makedirs(out, exist_ok=True)
write(os.path.join(out, "bad.gds"), False)
write(os.path.join(out, "good.gds"), True)
write(os.path.join(out, "standing.gds"), False, 84.0)
