#!/usr/bin/env python3
import argparse
import csv
import json
import math
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from ir_check import FACTOR, SHARE_PCT, ReportError, read_drops  # noqa: E402

LOG_FIGURE = re.compile(r"^(Total power|Supply voltage)\s*:\s*([-+0-9.eE]+)\s*[WV]\s*$")
PLACE = re.compile(r"^\(([-0-9.]+), ([-0-9.]+)\)")
BOX = re.compile(r"^([0-9.]+) x ([0-9.]+) um$")


class InputError(Exception):
    pass


def need(path):
    if not path.is_file():
        raise InputError(f"missing input {path}")
    return path


def read_table(stem):
    # table and log of scripts/supply_em.tcl
    log_path = Path(f"{stem}.log")
    table_path = Path(f"{stem}.tsv")
    log = need(log_path).read_text()
    if "\nError:" in "\n" + log:
        raise InputError(f"supply EM ended in an error: {log_path}")
    verdict = [line for line in log.splitlines() if line.startswith("SUPPLY EM ")]
    if verdict not in (["SUPPLY EM PASS"], ["SUPPLY EM FAIL"]):
        raise InputError(f"no supply EM verdict in {log_path}")
    with open(need(table_path)) as stream:
        rows = list(csv.reader(stream, delimiter="\t"))
    header = ["net", "kind", "layer", "class", "rows", "ratio", "current_ma", "allowed_ma", "size", "place"]
    if not rows or rows[0] != header:
        raise InputError(f"{table_path} is not a supply EM table")
    if rows[-1][0] != "end" or len(rows[-1]) != 7:
        raise InputError(f"{table_path} is cut short")
    _, read, wires, vias, unmatched, factor, share = rows[-1]
    summary = {"rows": int(read), "wire_rows": int(wires), "via_rows": int(vias), "unmatched": int(unmatched),
               "factor": float(factor), "share": float(share), "verdict": verdict[0].split()[-1]}
    if summary["unmatched"]:
        raise InputError(f"supply EM left {unmatched} rows unmatched to a shape or via")
    items = []
    for row in rows[1:-1]:
        if len(row) != len(header):
            raise InputError(f"unparsed row in {table_path}: {row}")
        items.append(dict(zip(header, row)))
    return items, summary


def read_log(path):
    figures = {}
    for line in need(path).read_text().splitlines():
        match = LOG_FIGURE.match(line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    if len(figures) != 2:
        raise InputError(f"{path} gives no total power and supply voltage")
    return figures["Total power"], figures["Supply voltage"]


def read_voltages(path):
    import numpy
    with open(need(path)) as stream:
        if stream.readline().strip() != "Instance,Terminal,Layer,X location,Y location,Voltage":
            raise InputError(f"{path} is not a voltage file of the power grid analysis")
    try:
        data = numpy.loadtxt(path, delimiter=",", skiprows=1, usecols=(3, 4, 5), ndmin=2)
    except ValueError as error:
        raise InputError(f"unparsed line in {path}: {error}")
    if len(data) == 0 or not numpy.all(numpy.isfinite(data)):
        raise InputError(f"{path} holds no voltages")
    names = numpy.loadtxt(path, delimiter=",", skiprows=1, usecols=0, dtype=str, ndmin=1)
    return data, names


def table(headings, rows):
    cells = [headings] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(headings, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells[1:]]
    lines.append(rule)
    return "\n".join(lines)


def drop_map(level, net, run_name, data, names, nominal, worst_mv, feeds, path):
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.patches
    import matplotlib.pyplot as pyplot
    import numpy

    x, y = data[:, 0], data[:, 1]
    drop = numpy.abs(data[:, 2] - nominal) * 1e3
    order = numpy.argsort(drop)
    width, height = x.max(), y.max()
    figure, axes = pyplot.subplots(figsize=(6.4, 1.2 + 5.2 * min(1.0, height / width)), dpi=90)
    colours = {"cmap": "inferno_r", "vmin": 0, "vmax": max(worst_mv, 1e-3)}
    shown = axes.scatter(x[order], y[order], c=drop[order], s=1.5, linewidths=0, **colours)
    figure.colorbar(shown, ax=axes, label="static drop (mV)")

    # A macro that the level's analysis sees as one supply point would vanish among the cells, so
    # points alone within 50 um are drawn large and named.
    cells = numpy.stack([(x // 50).astype(int), (y // 50).astype(int)], axis=1)
    _, inverse, counts = numpy.unique(cells, axis=0, return_inverse=True, return_counts=True)
    alone = numpy.flatnonzero(counts[inverse.ravel()] == 1)
    if len(alone):
        axes.scatter(x[alone], y[alone], c=drop[alone], s=60, edgecolors="black", **colours)
        for index in alone[:12]:
            axes.annotate(names[index], (x[index], y[index]), xytext=(6, 6), textcoords="offset points", fontsize=7)

    for centre_x, centre_y, box_width, box_height in feeds:
        if max(box_width / width, box_height / height) > 0.02:
            axes.add_patch(matplotlib.patches.Rectangle((centre_x - box_width / 2, centre_y - box_height / 2),
                                                        box_width, box_height, fill=False, color="tab:cyan"))
        else:
            axes.plot(centre_x, centre_y, "s", color="tab:cyan", markersize=4)
    worst = numpy.argmax(drop)
    axes.plot(x[worst], y[worst], "x", color="tab:blue", markersize=8)
    axes.set_xlim(0, width * 1.01)
    axes.set_ylim(0, height * 1.01)
    axes.set_aspect("equal")
    axes.set_title(f"{level} {net}, run {run_name}: worst {drop.max():.3f} mV (x) at the workload\n"
                   "feed points in cyan", fontsize=9)
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    figure.tight_layout()
    figure.savefig(path)
    pyplot.close(figure)

    # a palette of 64 colours keeps the committed pictures small
    from PIL import Image
    with Image.open(path) as picture:
        small = picture.convert("RGB").quantize(64)
    small.save(path, optimize=True)
    return drop.max()


def main():
    parser = argparse.ArgumentParser(description="supply EM and static drop of one level, per rail")
    parser.add_argument("--level", required=True)
    parser.add_argument("--run", required=True, type=Path, help="the level's sign-off run folder")
    parser.add_argument("--supply-em", required=True, type=Path, help="stem of supply_em.tcl's table and log")
    parser.add_argument("--limits", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    try:
        summary, misses = report(arguments)
    except (InputError, ReportError, OSError, KeyError, ValueError) as error:
        print(f"em-ir-report: {arguments.level}: {error}")
        print("EM IR REPORT FAIL")
        return 1
    print("\n".join(summary))
    if misses:
        print("\n".join(f"em-ir-report: {arguments.level}: {miss}" for miss in misses))
        print("EM IR REPORT FAIL")
        return 1
    print("EM IR REPORT PASS")
    return 0


def report(arguments):
    run = arguments.run
    run_report = json.loads(need(run / "report.json").read_text())
    run_name = run.resolve().name
    run_text = f"sign-off run {run_name} of {run_report['name']} (verdict {run_report['verdict']})"
    drops, _, drop_texts = read_drops(run / "report.json")
    with open(need(arguments.limits), "rb") as stream:
        limit_pct = tomllib.load(stream)["limits"]["ir_drop_pct"]
    items, em = read_table(arguments.supply_em)
    _, volts = read_log(run / "ir" / "VDD.log")
    power_mw = run_report["figures"]["power_mw"]
    total_ma = power_mw / volts

    arguments.out.mkdir(parents=True, exist_ok=True)
    summary = []
    misses = []
    for net in sorted(drops):
        net_items = [item for item in items if item["net"] == net]
        graded = [item for item in net_items if item["kind"] in ("segment", "via")]
        feeds = [item for item in net_items if item["kind"] == "feed"]
        if not graded or not feeds:
            raise InputError(f"the supply EM table has no rows or feed points for {net}")
        _, nominal = read_log(run / "ir" / f"{net}.log")
        voltages, names = read_voltages(run / "ir" / f"{net}.voltage.csv")

        # supply em by layer
        em_rows = []
        for item in sorted(graded, key=lambda item: (item["kind"] != "segment", item["class"] != "grid", item["layer"])):
            current = float(item["current_ma"])
            ratio = float(item["ratio"])
            em_rows.append([item["layer"], item["kind"], item["class"], item["rows"], f"{current:.4f}",
                            f"{em['factor'] * current:.4f}", item["allowed_ma"], f"{ratio:.4f}",
                            "pass" if ratio <= 1.0 else "over", item["size"], item["place"]])
        worst = max(graded, key=lambda item: float(item["ratio"]))

        # feed points
        feed_rows = []
        feed_total = 0.0
        places = []
        for item in feeds:
            current = float(item["current_ma"])
            feed_total += current
            match = PLACE.match(item["place"])
            if not match:
                raise InputError(f"unparsed feed point {item['place']}")
            box = BOX.match(item["size"])
            if not box:
                raise InputError(f"unparsed feed point box {item['size']}")
            places.append((float(match.group(1)), float(match.group(2)), float(box.group(1)), float(box.group(2))))
            feed_rows.append([item["place"], item["layer"], item["size"], f"{current:.3f}",
                              f"{FACTOR * current:.3f}"])
        feed_rows.append(["all", "", "", f"{feed_total:.3f}", f"{FACTOR * feed_total:.3f}"])
        if not math.isclose(feed_total, total_ma, rel_tol=0.01):
            raise InputError(f"{net} feed points carry {feed_total:.3f} mA, but the analysis drew {total_ma:.3f} mA")

        # static drop
        drop = drops[net]
        scaled = FACTOR * drop
        drop_passed = scaled <= SHARE_PCT and drop <= limit_pct
        picture = arguments.out / f"{arguments.level}_{net}_drop.png"
        map_worst = drop_map(arguments.level, net, run_name, voltages, names, nominal,
                             drop / 100 * volts * 1e3, places, picture)

        lines = [f"{arguments.level} {net}", "=" * len(f"{arguments.level} {net}"), "",
                 f"From the {run_text}, folder {run}.", "",
                 "Supply EM", "---------", "",
                 f"Each layer's worst grid segment and via group, at {em['factor']:g} times the workload's current "
                 f"against {em['share']:g} of the technology LEF's DC limit (scripts/supply_em.tcl, "
                 f"{em['rows']} rows read, {em['unmatched']} unmatched, verdict {em['verdict']}). "
                 "Rows on the pins of a named macro are judged as grid and listed by its name.", "",
                 table(["layer", "kind", "carried by", "rows", "mA", f"x{em['factor']:g} mA", "allowed mA", "ratio",
                        "", "width or cuts", "place"], em_rows), ""]
        pins = [item for item in net_items if item["kind"] == "pins"]
        if pins:
            lines += ["Rows inside cells and macros are not judged, because their own layout answers for them:", ""]
            lines += [f"- {item['layer']} on {item['class']} pins: {item['rows']} rows, up to {item['current_ma']} mA"
                      for item in pins]
            lines.append("")
        lines += ["Static drop", "-----------", "",
                  f"The level's share of the 2% budget is {SHARE_PCT:g}% at {FACTOR:g} times the workload's power, "
                  f"which is {limit_pct:g}% at the workload (ir_drop_pct of {arguments.limits.name}).", "",
                  table(["rail", "drop %", "mV", f"x{FACTOR:g} %", "share %", "verdict", "worst"],
                        [[net, f"{drop:.4f}", f"{drop / 100 * volts * 1e3:.3f}", f"{scaled:.4f}", f"{SHARE_PCT:g}",
                          "pass" if drop_passed else "over", drop_texts[net]]]), "",
                  f"The drop map ({picture.name}) is drawn from ir/{net}.voltage.csv, {len(voltages)} supply pins, "
                  f"worst {map_worst:.3f} mV.", "",
                  "Feed points", "-----------", "",
                  f"Current through each box that the analysis held at the supply, at the workload and at "
                  f"{FACTOR:g} times. The workload's power is {power_mw:.2f} mW, which is {total_ma:.3f} mA at {volts:g} V.", "",
                  table(["centre (um)", "layer", "box", "mA", f"x{FACTOR:g} mA"], feed_rows), ""]
        (arguments.out / f"{arguments.level}_{net}.rst").write_text("\n".join(lines))

        summary.append(f"{arguments.level} {net} ({run_name}): worst EM ratio {float(worst['ratio']):.4f} on "
                       f"{worst['layer']} ({worst['kind']}), drop {drop:.4f}% x{FACTOR:g} = {scaled:.4f}% of "
                       f"{SHARE_PCT:g}%, {len(feeds)} feed points {feed_total:.3f} mA")
        if float(worst["ratio"]) > 1.0:
            misses.append(f"{net} supply EM over the bar")
        if not drop_passed:
            misses.append(f"{net} drop over the level's share")
    for net in ("VDD", "VSS"):
        if net not in drops:
            raise InputError(f"the run's ir check has no drop for {net}")
    return summary, misses


if __name__ == "__main__":
    sys.exit(main())
