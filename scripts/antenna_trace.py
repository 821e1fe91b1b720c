"""Trace each marker of an antenna deck's report to its gate, pin and net. A probe, not a check.

openroad -python -no_init -exit scripts/antenna_trace.py, with TRACE_REPORT (.lyrdb), TRACE_TOP and
TRACE_ENGINE (routed .odb), TRACE_OUT (tab-separated table) and PDK_ROOT set.
"""
import collections
import os
import re
import sys

import klayout.db as kdb
import odb

PDK = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
# GDS layers from gate to Metal4, in the order they join
CHAIN = [("GatPoly", 5), ("Cont", 6), ("Metal1", 8), ("Via1", 19), ("Metal2", 10),
         ("Via2", 29), ("Metal3", 30), ("Via3", 49), ("Metal4", 50)]
ACTIV = 1
WINDOW = 80.0


# markers of the report, one per gate polygon
# The deck marks a gate once for every layer at which its cumulative ratio is over the limit.
def read_markers(path):
    text = open(path).read()
    markers = collections.OrderedDict()
    for item in re.findall(r"<item>(.*?)</item>", text, re.S):
        category = re.search(r"<category>'?([^<']*)'?</category>", item).group(1)
        cell = re.search(r"<cell>([^<]*)</cell>", item).group(1)
        polygon = re.search(r"<value>(?:polygon|box): \(([^)]*)\)</value>", item).group(1)
        values = {key: float(value) for key, value in re.findall(r"\[#(\w+)\] float: ([-\d.e+]+)", item)}
        points = [tuple(float(v) for v in point.split(",")) for point in polygon.split(";")]
        marker = markers.setdefault((cell, polygon), {"cell": cell, "points": points,
                                                      "categories": [], "values": values})
        marker["categories"].append(category)
    return list(markers.values())


def to_master(inst, x, y):
    box = inst.getBBox()
    master = inst.getMaster()
    u, v = x - box.xMin(), y - box.yMin()
    if inst.getOrient() in ("MX", "R180"):
        v = master.getHeight() - v
    if inst.getOrient() in ("MY", "R180"):
        u = master.getWidth() - u
    return u, v


# input pin of a master whose gate lies at (u, v), in database units
# The cell's layout is read from its GDS and followed from the gate through GatPoly, Cont and the
# metals up to Metal4 until it meets one of the master's pin shapes.
layouts = {}


def pin_at(master, u, v, dbu):
    name = master.getName()
    library = "sg13g2_stdcell" if name.startswith("sg13g2_") else "sg13g2_sram"
    path = os.path.join(PDK, library, "gds", f"{library}.gds" if library == "sg13g2_stdcell" else f"{name}.gds")
    if path not in layouts:
        layout = kdb.Layout()
        layout.read(path)
        layouts[path] = layout
    layout = layouts[path]
    cell = layout.cell(layout.cell_by_name(name))
    scale = layout.dbu * dbu
    point = kdb.Point(round(u / scale), round(v / scale))
    window = kdb.Box(point, point).enlarged(round(WINDOW * dbu / scale))
    window = window & kdb.Box(0, 0, round(master.getWidth() / scale), round(master.getHeight() / scale))

    def region(number):
        return kdb.Region(cell.begin_shapes_rec_touching(layout.layer(number, 0), window)).merged()

    shapes = {layer: region(number) for layer, number in CHAIN}
    gate = shapes["GatPoly"] & region(ACTIV)
    start = gate.interacting(kdb.Region(kdb.Box(point, point).enlarged(1)))
    if start.is_empty():
        return None
    reached = {layer: kdb.Region() for layer, _ in CHAIN}
    reached["GatPoly"] = shapes["GatPoly"].interacting(start)
    changed = True
    while changed:
        changed = False
        for (lower, _), (upper, _) in list(zip(CHAIN, CHAIN[1:])) + list(zip(CHAIN[1:], CHAIN)):
            grown = shapes[upper].interacting(reached[lower])
            if grown.count() > reached[upper].count():
                reached[upper] = grown
                changed = True

    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND") or mterm.getIoType() != "INPUT":
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                if layer is None or layer.getName() not in reached:
                    continue
                pin = kdb.Region(kdb.Box(round(box.xMin() / scale), round(box.yMin() / scale),
                                         round(box.xMax() / scale), round(box.yMax() / scale)))
                if not reached[layer.getName()].interacting(pin).is_empty():
                    return mterm.getName()
    return None


def instance_at(block, x, y):
    hits = []
    for inst in block.getInsts():
        box = inst.getBBox()
        if box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax():
            hits.append(inst)
    return hits


# gate, pin and net of one marker
def locate(blocks, marker):
    block = blocks[marker["cell"]]
    dbu = block.getDbUnitsPerMicron()
    xs = [point[0] for point in marker["points"]]
    ys = [point[1] for point in marker["points"]]
    x = round((min(xs) + max(xs)) / 2 * dbu)
    y = round((min(ys) + max(ys)) / 2 * dbu)
    context = None
    for _ in range(2):
        hits = instance_at(block, x, y)
        engines = [inst for inst in hits if inst.getMaster().getName() == "stx_engine"]
        if engines:
            context = engines[0]
            x, y = to_master(context, x, y)
            block = blocks["stx_engine"]
            continue
        for inst in hits:
            if inst.getMaster().getType() in ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL"):
                continue
            u, v = to_master(inst, x, y)
            pin = pin_at(inst.getMaster(), u, v, dbu)
            if pin is not None:
                return context, inst, pin
        break
    return context, None, None


def net_summary(net):
    summary = {"engine_inputs": [], "engine_outputs": [], "drivers": [], "diodes": 0, "loads": 0,
               "ports": [bterm.getName() for bterm in net.getBTerms()], "clock": net.getSigType() == "CLOCK"}
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster().getName()
        if master == "stx_engine":
            key = "engine_inputs" if iterm.isInputSignal() else "engine_outputs"
            summary[key].append(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}")
        elif master == "sg13g2_antennanp":
            summary["diodes"] += 1
        elif iterm.isOutputSignal():
            summary["drivers"].append(f"{iterm.getInst().getName()} ({master})")
        elif iterm.isInputSignal():
            summary["loads"] += 1
            if iterm.getMTerm().getSigType() == "CLOCK" or iterm.getMTerm().getName() == "CLK":
                summary["clock"] = True
    return summary


def main():
    markers = read_markers(os.environ["TRACE_REPORT"])
    blocks = {}
    for cell, key in (("stx_top", "TRACE_TOP"), ("stx_engine", "TRACE_ENGINE")):
        db = odb.dbDatabase.create()
        odb.read_db(db, os.environ[key])
        blocks[cell] = db.getChip().getBlock()

    columns = ["deck_cell", "engine", "instance", "master", "pin", "net", "top_net", "ratio", "layers",
               "categories", "drivers", "diodes", "loads", "engine_pins", "clock"]
    out = open(os.environ["TRACE_OUT"], "w")
    out.write("\t".join(columns) + "\n")
    untraced = 0
    for marker in markers:
        context, inst, pin = locate(blocks, marker)
        values = marker["values"]
        ratio = max(value for name, value in values.items() if name.startswith("sum_") or name == "m1_ratio")
        layers = ",".join(name[:-6] for name, value in values.items() if name.endswith("_ratio") and value >= 1.0)
        row = {"deck_cell": marker["cell"], "engine": context.getName() if context else "-",
               "ratio": f"{ratio:.1f}", "layers": layers, "categories": len(marker["categories"])}
        if inst is None:
            row.update(instance="untraced")
            untraced += 1
        else:
            net = inst.findITerm(pin).getNet()
            summary = net_summary(net)
            top_net = "-"
            if context is not None and summary["ports"]:
                top = context.findITerm(summary["ports"][0]).getNet()
                top_net = top.getName()
                top_summary = net_summary(top)
                summary["drivers"] += top_summary["drivers"]
                summary["diodes"] += top_summary["diodes"]
                summary["loads"] += top_summary["loads"]
                summary["engine_inputs"] += top_summary["engine_inputs"]
                summary["engine_outputs"] += top_summary["engine_outputs"]
            row.update(instance=inst.getName(), master=inst.getMaster().getName(), pin=pin,
                       net=net.getName(), top_net=top_net, drivers=";".join(summary["drivers"]) or "-",
                       diodes=summary["diodes"], loads=summary["loads"],
                       engine_pins=";".join(summary["engine_inputs"] + summary["engine_outputs"]) or "-",
                       clock=int(summary["clock"]))
        out.write("\t".join(str(row.get(column, "-")) for column in columns) + "\n")
    out.close()
    print(f"{len(markers)} marked gates, {untraced} untraced")
    if untraced:
        sys.exit(f"{untraced} marked gates not traced to a pin")


main()
