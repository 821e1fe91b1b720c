#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

MACRO = re.compile(r"RM_IHPSG13_\w+_bm_bist$")
PHYSICAL = re.compile(r"\s*sg13g2_(fill|decap|antenna)\w*\s+(\S+)\s*\(.*\);\s*$")
INSTANCE = re.compile(r"^(\s*)([A-Za-z_][A-Za-z0-9_]*)(\s+)(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)(\s*)\(")
MODULE = re.compile(r"^module\s+(\w+)\s*\(([^)]*)\)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output)\s+wire\s*(\[[^\]]+\])?\s*(\w+)")
IOPATH = re.compile(r"\(IOPATH (\S+) (\S+) (\([^()]*\)) (\([^()]*\))\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}
PREFIX = "bist_final_"


def fail(message):
    print(f"bist-final: {message}")
    sys.exit(1)


def split_path(path):
    parts = []
    current = ""
    escaped = False
    for character in path:
        if escaped:
            current += character
            escaped = False
        elif character == "\\":
            escaped = True
        elif character == ".":
            parts.append(current)
            current = ""
        else:
            current += character
    parts.append(current)
    return tuple(parts)


def typical(text):
    values = [triple.split(":") for triple in re.findall(r"\(([^()]*)\)", text)]
    values = [float(triple[1]) for triple in values if len(triple) == 3 and triple[1]]
    return sum(values) / len(values) if values else None


def read_sdf(path):
    """Wire delay of every sink pin and arc delays of every cell, typical column."""
    wires = {}
    cells = {}
    cell = []
    depth = 0
    with path.open() as handle:
        for line in handle:
            stripped = line.strip()
            if depth == 0:
                if stripped.startswith("(CELL"):
                    cell = [line]
                    depth = line.count("(") - line.count(")")
                continue
            depth += line.count("(") - line.count(")")
            if stripped.startswith("(INTERCONNECT"):
                fields = stripped.split(maxsplit=3)
                sink = split_path(fields[2])
                wires[(sink[:-1], sink[-1])] = typical(fields[3])
            else:
                cell.append(line)
            if depth == 0:
                text = "".join(cell)
                instance = re.search(r"\(INSTANCE ?([^()]*)\)", text).group(1).strip()
                if instance:
                    cell_type = re.search(r'\(CELLTYPE "([^"]+)"\)', text).group(1)
                    text = re.sub(r"\(TIMINGCHECK.*", "", text, flags=re.S)
                    arcs = defaultdict(float)
                    for match in IOPATH.finditer(text):
                        delay = typical(match.group(3) + match.group(4))
                        if delay is not None:
                            key = (match.group(1), match.group(2))
                            arcs[key] = max(arcs[key], delay)
                    cells[split_path(instance)] = (cell_type, dict(arcs))
    return wires, cells


def kit_ports(cell_models):
    ports = {}
    text = cell_models.read_text()
    for match in MODULE.finditer(text):
        body = text[match.end():text.index("endmodule", match.end())]
        inputs = []
        outputs = []
        for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
            (inputs if direction == "input" else outputs).extend(name.strip() for name in names.split(","))
        ports[match.group(1)] = (inputs, outputs)
    return ports


def sequential(cell):
    return re.match(r"sg13g2_(sdf|dfr|dfs|dll|dlh|slgcp|lgcp)", cell) is not None


def cell_wrapper(cell, inputs, outputs):
    parameters = [f"parameter real D_{name} = 0.0" for name in inputs]
    if sequential(cell):
        parameters += [f"parameter real D_{name} = 0.0" for name in outputs]
    lines = [f"module {PREFIX}{cell} #({', '.join(parameters)}) ({', '.join(outputs + inputs)});"]
    lines.append(f"    output {', '.join(outputs)};")
    if inputs:
        lines.append(f"    input {', '.join(inputs)};")
        lines.append(f"    wire {', '.join(name.lower() + '_delayed' for name in inputs)};")
    if sequential(cell):
        lines.append(f"    wire {', '.join(name.lower() + '_early' for name in outputs)};")
    lines.append("")
    for name in inputs:
        lines.append(f"    assign #(D_{name}) {name.lower()}_delayed = {name};")
    connections = [f".{name}({name.lower()}_early)" if sequential(cell) else f".{name}({name})" for name in outputs]
    connections += [f".{name}({name.lower()}_delayed)" for name in inputs]
    lines.append(f"    {cell} u_cell ({', '.join(connections)});")
    if sequential(cell):
        for name in outputs:
            lines.append(f"    assign #(D_{name}) {name} = {name.lower()}_early;")
    lines.append("endmodule\n")
    return "\n".join(lines)


def macro_wrapper(model):
    cell = model.name.removesuffix(".sv")
    ports = []
    for line in model.read_text().splitlines():
        match = PORT.match(line)
        if match:
            ports.append((match.group(1), match.group(2) or "", match.group(3)))
        if line.startswith(");"):
            break
    outputs = [(width, name) for direction, width, name in ports if direction == "output"]
    parameters = ", ".join(f"parameter real {name[0]}_ACCESS = 0.0" for _, name in outputs)
    lines = [f"module {PREFIX}{cell} #({parameters}) ("]
    lines.append(",\n".join(" ".join(["    " + direction, "wire"] + ([width] if width else []) + [name])
                            for direction, width, name in ports))
    lines.append(");\n")
    for width, name in outputs:
        lines.append(f"    wire {width} {name.lower()};")
    connections = ",\n".join(f"        .{name}({name.lower() if direction == 'output' else name})"
                             for direction, _, name in ports)
    lines.append(f"\n    {cell} u_model (\n{connections}\n    );\n")
    for _, name in outputs:
        lines.append(f"    assign #({name[0]}_ACCESS) {name} = {name.lower()};")
    lines.append("\nendmodule\n")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, type=Path)
    parser.add_argument("--engine", required=True, type=Path)
    parser.add_argument("--cells", required=True, type=Path)
    parser.add_argument("--models", required=True, type=Path)
    parser.add_argument("--sdf", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()
    for path in (arguments.top, arguments.engine, arguments.cells, arguments.sdf):
        if not path.is_file():
            fail(f"no file {path}")
    arguments.out.mkdir(parents=True, exist_ok=True)

    # Icarus's $sdf_annotate finds each instance by a linear search of its scope and takes over half an
    # hour a run on this design, so the delays are written into the netlists instead. A cell's inputs are
    # delayed by their wires and, for combinational cells, by the arc from the pin (mean of rise and fall).
    # Flops and clock gates take their arc on the output, so that they sample at their clock pin's arrival.
    wires, cells = read_sdf(arguments.sdf)
    ports = kit_ports(arguments.cells)
    counts = Counter()
    unused = set(wires)
    lost = Counter()
    removed = set()

    # The SRAM models have no timing, so each wrapper delays a read port by the largest
    # clock-to-output delay of its type.
    access = defaultdict(lambda: defaultdict(float))
    for path, (cell_type, arcs) in cells.items():
        if MACRO.match(cell_type):
            counts["macros"] += 1
            for (_, pin), delay in arcs.items():
                access[cell_type][pin[0]] = max(access[cell_type][pin[0]], delay)
    if counts["macros"] != 20:
        fail(f"{arguments.sdf} holds {counts['macros']} macros, expected 20")
    for cell_type, values in access.items():
        for port, delay in values.items():
            if not 0.5 < delay < 8.696:
                fail(f"{cell_type} port {port} read delay {delay} ns is out of range")

    def parameters(scope, name, cell):
        """Instance parameters of one cell, from its SDF entry and the wires to its pins."""
        path = scope + (name,)
        entry = cells.get(path)
        if entry is None:
            counts["cells without delays" if ports[cell][0] else "tie cells"] += 1
            return None
        cell_type, arcs = entry
        if cell_type != cell:
            fail(f"{'.'.join(path)} is {cell} in the netlist but {cell_type} in the SDF")
        inputs, outputs = ports[cell]
        if sequential(cell) != any(source == "CLK" for source, _ in arcs):
            fail(f"{cell} is {'' if sequential(cell) else 'not '}taken as a flop or clock gate, against its arcs")
        values = {}
        for pin in inputs:
            wire = wires.get((path, pin), 0.0)
            unused.discard((path, pin))
            arc = 0.0 if sequential(cell) else max((delay for (source, _), delay in arcs.items() if source == pin),
                                                   default=0.0)
            values[pin] = wire + arc
        if sequential(cell):
            for pin in outputs:
                values[pin] = max((delay for (source, sink), delay in arcs.items()
                                   if sink == pin and source == "CLK"), default=0.0)
                if values[pin] <= 0.0:
                    fail(f"{'.'.join(path)} has no clock-to-output delay at {pin}")
        counts["cells with delays"] += 1
        return ", ".join(f".D_{pin}({value:.4f})" for pin, value in values.items() if value)

    def rewrite(text, scope, engine_module):
        lines = []
        wrapped = set()
        for line in text.splitlines(keepends=True):
            match = PHYSICAL.match(line)
            if match:
                counts["physical cells removed"] += 1
                removed.add(scope + (match.group(2).lstrip("\\"),))
                continue
            match = INSTANCE.match(line)
            if match and match.group(2) not in KEYWORDS:
                indent, cell, gap, name, space = match.groups()
                bare = name[1:] if name.startswith("\\") else name
                if cell == "stx_engine":
                    cell = f"{engine_module}{bare[-1]}"
                elif MACRO.match(cell):
                    values = ", ".join(f".{port}_ACCESS({delay:.4f})"
                                       for port, delay in sorted(access[cell].items()))
                    cell = f"{PREFIX}{cell} #({values})"
                    counts["macros wrapped"] += 1
                elif cell in ports:
                    values = parameters(scope, bare, cell)
                    if values is not None:
                        wrapped.add(cell)
                        cell = f"{PREFIX}{cell}" + (f" #({values})" if values else "")
                else:
                    fail(f"no model of {cell}")
                line = f"{indent}{cell}{gap}{name}{space}(" + line[match.end():]
            lines.append(line)
        return "".join(lines), wrapped

    # top, then an engine module for each engine instance, since their delays differ at the ports
    top_text, wrapped = rewrite(arguments.top.read_text(), (), "stx_engine_")
    engine_text = arguments.engine.read_text()
    if not re.search(r"^module stx_engine\b", engine_text, re.M):
        fail(f"{arguments.engine} holds no module stx_engine")
    copies = []
    for engine in range(4):
        text, more = rewrite(engine_text, (f"u_engine{engine}",), "stx_engine_")
        copies.append(re.sub(r"^module stx_engine\b", f"module stx_engine_{engine}", text, flags=re.M))
        wrapped |= more
    if counts["macros wrapped"] != 20:
        fail(f"{counts['macros wrapped']} macros wrapped, expected 20")
    (arguments.out / "stx_top.v").write_text(top_text)
    (arguments.out / "stx_engine.v").write_text("".join(copies))

    wrappers = ["`timescale 1ns / 1ps\n"]
    wrappers += [cell_wrapper(cell, *ports[cell]) for cell in sorted(wrapped)]
    wrappers += [macro_wrapper(model) for model in sorted(arguments.models.glob("RM_IHPSG13_*_bm_bist.sv"))]
    (arguments.out / "wrappers.v").write_text("\n".join(wrappers))

    # wires whose sink is neither a delayed pin nor an input of a wrapped cell
    macros = {path for path, (cell_type, _) in cells.items() if MACRO.match(cell_type)}
    for path, pin in unused:
        kind = ("macro input" if path in macros else "output port" if not path
                else "physical cell" if path in removed else "other")
        counts[f"wires left out, {kind}"] += 1
        lost[kind] = max(lost[kind], wires[(path, pin)])

    # the same design with one read a period late, for the run that shows the delays are applied
    late = access["RM_IHPSG13_1P_256x48_c2_bm_bist"]["A"] + 8.696
    (arguments.out / "late_read.v").write_text(
        "module bist_final_late_read;\n"
        f"    defparam stx_top_bist_final_tb.dut.u_engine2.\\u_path_cost.u_macro .A_ACCESS = {late:.4f};\n"
        "endmodule\n")
    for cell_type, values in sorted(access.items()):
        delays = ", ".join(f"{port} {delay:.3f} ns" for port, delay in sorted(values.items()))
        print(f"bist-final: {cell_type} read delay {delays}")
    print("bist-final: " + ", ".join(f"{name} {count}" for name, count in sorted(counts.items())))
    print("bist-final: longest wire left out " + ", ".join(
        f"{kind} {delay * 1000:.0f} ps" for kind, delay in sorted(lost.items())))
    if counts["cells without delays"] or lost["other"]:
        fail("cells or wires of the SDF are not applied")


if __name__ == "__main__":
    main()
