#!/usr/bin/env python3
"""Placement of the ECO's cells over the released top's, from a cell table written from the ECO'd
database (name, master, x, y, width, height in database units)."""

import csv
import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
from matplotlib.patches import Rectangle

cells, plan, out = sys.argv[1:4]
registers = set()
for line in open(plan):
    fields = line.rstrip("\n").split("\t")
    if fields[0] == "cell" and fields[3] == "register":
        registers.add(fields[1])
rows = list(csv.reader(open(cells)))
if not rows:
    sys.exit("ECO PICTURE FAIL: no cells in " + cells)


def new(name):
    return name.startswith("eco_") or name.replace("\\[", "[").replace("\\]", "]") in registers


figure, axes = plt.subplots(figsize=(9, 6.6), dpi=100)
for name, master, x, y, width, height in rows:
    x, y, width, height = (int(value) / 1000 for value in (x, y, width, height))
    if master.startswith("stx_engine"):
        axes.add_patch(Rectangle((x, y), width, height, color="#dddddd"))
        continue
    colour = "#d62728" if new(name) else "#9ecae1"
    axes.add_patch(Rectangle((x, y), max(width, 4), max(height, 4), color=colour, linewidth=0))
axes.set_xlim(0, 3588.48)
axes.set_ylim(0, 2642.22)
axes.set_aspect("equal")
axes.set_title(f"stx_top release 1.4: {sum(new(row[0]) for row in rows)} ECO cells (red) on release 1.3's placement")
axes.set_xlabel("um")
figure.tight_layout()
figure.savefig(out)
