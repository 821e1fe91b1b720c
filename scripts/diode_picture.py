"""Antenna diodes of a level over its macros, from the table that diode_cells.tcl writes.

python3 scripts/diode_picture.py TABLE IMAGE TITLE
"""
import csv
import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.patches
import matplotlib.pyplot as pyplot


def main(table, image, title):
    with open(table) as handle:
        rows = list(csv.DictReader(handle))
    die = [row for row in rows if row["kind"] == "die"]
    if len(die) != 1:
        sys.exit(f"{table} has no outline")
    figure, axes = pyplot.subplots(figsize=(10, 7), dpi=90)
    for row in rows:
        x0, y0, x1, y1 = (float(row[key]) for key in ("x0", "y0", "x1", "y1"))
        if row["kind"] == "die":
            axes.add_patch(matplotlib.patches.Rectangle((x0, y0), x1 - x0, y1 - y0, fill=False, edgecolor="k"))
        elif row["kind"] == "block":
            axes.add_patch(matplotlib.patches.Rectangle((x0, y0), x1 - x0, y1 - y0, color="0.85"))
            axes.text((x0 + x1) / 2, (y0 + y1) / 2, row["name"].split(".")[0], ha="center", va="center", fontsize=8)
    counts = {}
    for kind, colour, label in (("flow_diode", "tab:blue", "diodes of the flow's antenna repair"),
                                ("block_diode", "tab:red", "diodes beside block inputs (block_diodes.tcl)")):
        points = [((float(row["x0"]) + float(row["x1"])) / 2, (float(row["y0"]) + float(row["y1"])) / 2)
                  for row in rows if row["kind"] == kind]
        counts[kind] = len(points)
        if points:
            axes.scatter([p[0] for p in points], [p[1] for p in points], s=4, color=colour,
                         label=f"{label}: {len(points)}")
    x0, y0, x1, y1 = (float(die[0][key]) for key in ("x0", "y0", "x1", "y1"))
    axes.set_xlim(x0 - 10, x1 + 10)
    axes.set_ylim(y0 - 10, y1 + 10)
    axes.set_aspect("equal")
    axes.set_title(title)
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.legend(loc="center", fontsize=8, markerscale=3)
    figure.tight_layout()
    figure.savefig(image)
    print(f"{image}: {counts}")


if __name__ == "__main__":
    main(*sys.argv[1:4])
