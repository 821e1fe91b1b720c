"""Placed cells coloured by unit, from the table that unit_cells.tcl writes."""
import csv
import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.patches
import matplotlib.pyplot as pyplot


def main(table, image, title):
    with open(table) as handle:
        rows = list(csv.DictReader(handle))
    if not any(row["kind"] == "cell" for row in rows):
        sys.exit(f"no placed cells in {table}")
    units = sorted({row["unit"] for row in rows if row["kind"] == "cell" and row["unit"]})
    palette = ["#e6194b", "#3cb44b", "#4363d8", "#f58231", "#911eb4", "#42d4f4", "#f032e6", "#bfef45",
               "#469990", "#9a6324", "#800000", "#808000", "#000075", "#fabed4", "#dcbeff", "#ffd8b1"]
    colour = {unit: palette[index % len(palette)] for index, unit in enumerate(units)}
    figure, axes = pyplot.subplots(figsize=(10, 7.5), dpi=90)
    for row in rows:
        x0, y0, x1, y1 = (float(row[key]) for key in ("x0", "y0", "x1", "y1"))
        if row["kind"] == "block":
            axes.add_patch(matplotlib.patches.Rectangle((x0, y0), x1 - x0, y1 - y0, color="0.85"))
            axes.text((x0 + x1) / 2, (y0 + y1) / 2, row["name"], ha="center", va="center")
        elif row["kind"] == "region":
            axes.add_patch(matplotlib.patches.Rectangle((x0, y0), x1 - x0, y1 - y0, fill=False,
                                                        edgecolor=colour.get(row["unit"], "k"), linewidth=0.8))
    for unit in [""] + units:
        cells = [row for row in rows if row["kind"] == "cell" and row["unit"] == unit]
        xs = [(float(row["x0"]) + float(row["x1"])) / 2 for row in cells]
        ys = [(float(row["y0"]) + float(row["y1"])) / 2 for row in cells]
        axes.scatter(xs, ys, s=0.4, color=colour.get(unit, "0.3"), label=unit or "other", linewidths=0)
    axes.set_aspect("equal")
    axes.autoscale()
    axes.set_title(title)
    axes.legend(markerscale=12, fontsize=7, loc="upper left", ncol=4)
    figure.tight_layout()
    figure.savefig(image)


if __name__ == "__main__":
    main(*sys.argv[1:4])
