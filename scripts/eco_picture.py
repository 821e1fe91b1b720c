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
zoom_out = sys.argv[4] if len(sys.argv) > 4 else None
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


def draw(path, bounds, title, size):
    figure, axes = plt.subplots(figsize=size, dpi=100)
    for name, master, x, y, width, height in rows:
        x, y, width, height = (int(value) / 1000 for value in (x, y, width, height))
        if master.startswith("stx_engine"):
            axes.add_patch(Rectangle((x, y), width, height, color="#dddddd"))
            continue
        colour = "#d62728" if new(name) else "#9ecae1"
        smallest = 4 if bounds[1] - bounds[0] > 2000 else 0
        axes.add_patch(Rectangle((x, y), max(width, smallest), max(height, smallest), color=colour,
                                 linewidth=0))
    axes.set_xlim(bounds[0], bounds[1])
    axes.set_ylim(bounds[2], bounds[3])
    axes.set_aspect("equal")
    axes.set_title(title)
    axes.set_xlabel("um")
    figure.tight_layout()
    figure.savefig(path)


count = sum(new(row[0]) for row in rows)
draw(out, (0, 3588.48, 0, 2642.22), f"ECO'd stx_top: {count} ECO cells (red) on release 1.3's placement",
     (9, 6.6))

# the ECO's area: 700 x 350 um round the median of its cells
if zoom_out:
    xs = sorted(int(row[2]) / 1000 for row in rows if new(row[0]))
    ys = sorted(int(row[3]) / 1000 for row in rows if new(row[0]))
    centre_x, centre_y = xs[len(xs) // 2], ys[len(ys) // 2]
    bounds = (centre_x - 350, centre_x + 350, centre_y - 175, centre_y + 175)
    inside = sum(bounds[0] <= x <= bounds[1] and bounds[2] <= y <= bounds[3]
                 for x, y in zip([int(row[2]) / 1000 for row in rows if new(row[0])],
                                 [int(row[3]) / 1000 for row in rows if new(row[0])]))
    draw(zoom_out, bounds, f"ECO'd stx_top: {inside} of the {count} ECO cells (red) in this window", (9, 5))
