import os
import re
import sys

import odb

from engine_shapes import box_rect, net_shapes

database = os.environ["ENGINE_ODB"]
lef_path = os.path.join(os.environ["ABSTRACT_DIR"], "stx_engine.lef")

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
# A placed engine has no wires to measure. Its abstract serves synthesis and placement of the top
# and keeps no antenna areas, which flow/stx_top/antennas.tcl refuses before global routing.
if not any(net.getWire() is not None for net in block.getNets()):
    print(f"note: {database} has no routed wires, so the abstract carries no antenna areas")
    sys.exit(0)


def largest(pairs):
    return max((area for area, _ in pairs), default=0.0)


def gate_area(mterm):
    if mterm.getIoType() != "INPUT" or not mterm.hasDefaultAntennaModel():
        return 0.0
    return largest(mterm.getDefaultAntennaModel().getGateArea())


def union_area(rects):
    xs = sorted({x for r in rects for x in (r[0], r[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= left and r[2] >= right)
        covered, top = 0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area / (dbu * dbu)


def cut_area(rects):
    return sum((r[2] - r[0]) * (r[3] - r[1]) for r in rects) / (dbu * dbu)


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def metal_level(layer):
    if layer.getType() == "ROUTING":
        return layer.getRoutingLevel()
    return layer.getUpperLayer().getRoutingLevel()


def joins(a, b):
    if a.getType() == "ROUTING" and b.getType() == "ROUTING":
        return a == b
    return a.getUpperLayer() == b or a.getLowerLayer() == b or \
        b.getUpperLayer() == a or b.getLowerLayer() == a


# cells joined to the pin, layer by layer
# A cell counts from the lowest metal at which the wires built so far join it to the pin, as the
# layers are made one after another.
def joined_cells(bterm, shapes, top_level):
    nodes = [(layer, rect, None) for layer, rects in shapes.items() for rect in rects]
    for iterm in bterm.getNet().getITerms():
        for layer, rect in iterm.getGeometries():
            if layer.getType() == "ROUTING":
                nodes.append((layer, box_rect(rect), iterm))
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            nodes.append((box.getTechLayer(), box_rect(box), bterm))
    neighbours = [[] for _ in nodes]
    for i, (layer_a, rect_a, _) in enumerate(nodes):
        for j in range(i):
            layer_b, rect_b, _ = nodes[j]
            if touches(rect_a, rect_b) and joins(layer_a, layer_b):
                neighbours[i].append(j)
                neighbours[j].append(i)

    level_of = {}
    for level in range(1, top_level + 1):
        active = [metal_level(node[0]) <= level for node in nodes]
        seen = {i for i, node in enumerate(nodes) if node[2] is bterm and active[i]}
        stack = list(seen)
        while stack:
            for j in neighbours[stack.pop()]:
                if active[j] and j not in seen:
                    seen.add(j)
                    stack.append(j)
        for i in seen:
            if nodes[i][2] is not None and nodes[i][2] is not bterm:
                level_of.setdefault(nodes[i][2], level)
    return level_of


# antenna statements of each signal pin
tech = db.getTech()
statements = {}
late_drivers = []
for bterm in block.getBTerms():
    net = bterm.getNet()
    if net is None or bterm.getSigType() in ("POWER", "GROUND"):
        continue
    pin_layers = [box.getTechLayer() for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    pin_level = min(layer.getRoutingLevel() for layer in pin_layers)

    shapes = net_shapes(net)
    routing = sorted((layer for layer in shapes if layer.getType() == "ROUTING"),
                     key=lambda layer: layer.getRoutingLevel())
    cuts = sorted((layer for layer in shapes if layer.getType() == "CUT"),
                  key=lambda layer: layer.getNumber())
    top_level = max([pin_level] + [layer.getRoutingLevel() for layer in routing])
    level_of = joined_cells(bterm, shapes, top_level)
    unjoined = [iterm for iterm in net.getITerms() if iterm not in level_of]
    if unjoined:
        sys.exit(f"{bterm.getName()}: no wire reaches {unjoined[0].getInst().getName()}")

    # gate and diffusion areas at each layer where they change, counted from the pin's own layer
    gate_lines, diffusion_lines = [], []
    gate_before = diffusion_before = 0.0
    for level in range(pin_level, top_level + 1):
        joined = [iterm for iterm, first in level_of.items() if first <= level]
        gate = sum(gate_area(iterm.getMTerm()) for iterm in joined)
        diffusion = sum(largest(iterm.getMTerm().getDiffArea()) for iterm in joined)
        name = tech.findRoutingLayer(level).getName()
        if gate > gate_before:
            gate_lines.append(f"  ANTENNAGATEAREA {gate:.4f} LAYER {name} ;")
            gate_before = gate
        if diffusion > diffusion_before:
            diffusion_lines.append(f"ANTENNADIFFAREA {diffusion:.4f} LAYER {name} ;")
            diffusion_before = diffusion

    lines = []
    for layer in routing:
        lines.append(f"ANTENNAPARTIALMETALAREA {union_area(shapes[layer]):.4f} LAYER {layer.getName()} ;")
    for layer in cuts:
        lines.append(f"ANTENNAPARTIALCUTAREA {cut_area(shapes[layer]):.4f} LAYER {layer.getName()} ;")
    lines += diffusion_lines
    if gate_lines:
        lines += ["ANTENNAMODEL OXIDE1 ;"] + gate_lines
    statements[bterm.getName()] = lines

    if bterm.getIoType() == "OUTPUT" and diffusion_lines and not diffusion_lines[0].endswith(
            f"LAYER {tech.findRoutingLayer(pin_level).getName()} ;"):
        late_drivers.append(bterm.getName())

# statements go ahead of each pin's first PORT
# write_abstract_lef gives every pin the same layout: PIN, DIRECTION, USE, then PORT.
text = open(lef_path).read().split("\n")
output = []
pin = None
written = set()
for line in text:
    match = re.match(r"^  PIN (\S+)$", line)
    if match:
        pin = match.group(1)
    elif pin is not None and line.strip() == "PORT":
        for statement in statements.get(pin, []):
            output.append("    " + statement)
        written.add(pin)
        pin = None
    output.append(line)

missing = set(statements) - written
if missing:
    sys.exit(f"pins of the database not found in {lef_path}: {sorted(missing)[:10]}")
open(lef_path, "w").write("\n".join(output))

inputs = [name for name in statements if block.findBTerm(name).getIoType() == "INPUT"]
print(f"antenna data for {len(statements)} pins ({len(inputs)} inputs)")
print(f"inputs without gate area: {sum(1 for name in inputs if not any('GATEAREA' in s for s in statements[name]))}")
print(f"pins without diffusion area: {sum(1 for name in statements if not any('DIFFAREA' in s for s in statements[name]))}")
print(f"outputs whose driver joins above the pin layer: {len(late_drivers)}")
