#!/usr/bin/env python3
"""Functional ECO plan: the registers and outputs of a resynthesized netlist whose fan-in cones
differ from the released netlist's, and the cells that rebuild those cones.

Both netlists come from the same synthesis script, so registers, ports and macro instances keep
their names. A cone is compared by its structure down to registers, ports, macros and clock gates.
"""

import argparse
import hashlib
import json
import subprocess
import sys
import tempfile
from pathlib import Path

BOUNDARY_PREFIXES = ("sg13g2_dfrbp", "sg13g2_sdfrbp", "sg13g2_sdfbbp", "sg13g2_dll", "sg13g2_dlh",
                     "sg13g2_slgcp", "sg13g2_lgcp")
TIE_CELLS = {"sg13g2_tiehi": "1", "sg13g2_tielo": "0"}


def fail(message):
    sys.exit(f"ECO PLAN FAIL: {message}")


def read_netlist(netlist, libraries, work):
    target = Path(work) / (Path(netlist).stem + ".json")
    script = "".join(f"read_liberty -lib {library}; " for library in libraries)
    script += f"read_verilog {netlist}; hierarchy -top stx_top; write_json {target}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys could not read {netlist}: {result.stderr.strip()[-400:]}")
    design = json.load(open(target))
    return design["modules"]["stx_top"]


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.inputs = {}
        self.outputs = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label = f"{name}[{index}]" if len(port["bits"]) > 1 else name
                if port["direction"] == "input":
                    self.inputs[bit] = label
                elif port["direction"] == "output":
                    self.outputs[label] = bit
                else:
                    fail(f"port {name} is {port['direction']}")
        self.driver = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if not directions:
                fail(f"cell {name} ({cell['type']}) has no pin directions: its library was not read")
            for pin, bits in cell["connections"].items():
                if directions[pin] == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.driver[bit] = (name, pin)
        self.memo = {}

    def boundary(self, name):
        kind = self.cells[name]["type"]
        return kind.startswith(BOUNDARY_PREFIXES) or not kind.startswith("sg13g2_")

    def signature(self, bit):
        if bit in ("0", "1"):
            return bit
        if bit in ("x", "z"):
            return "x"
        if bit in self.memo:
            return self.memo[bit]
        if bit in self.inputs:
            value = "port:" + self.inputs[bit]
        elif bit not in self.driver:
            value = "undriven"
        else:
            name, pin = self.driver[bit]
            cell = self.cells[name]
            if self.boundary(name):
                value = f"cell:{name}/{pin}"
            elif cell["type"] in TIE_CELLS:
                value = TIE_CELLS[cell["type"]]
            else:
                self.memo[bit] = "loop"
                parts = [cell["type"], pin]
                for input_pin in sorted(cell["connections"]):
                    if cell["port_directions"][input_pin] == "input":
                        parts.append(input_pin + "=" + ",".join(
                            self.signature(item) for item in cell["connections"][input_pin]))
                value = hashlib.sha1("|".join(parts).encode()).hexdigest()
        self.memo[bit] = value
        return value

    def input_signatures(self, name):
        cell = self.cells[name]
        return {pin: [self.signature(bit) for bit in bits] for pin, bits in cell["connections"].items()
                if cell["port_directions"][pin] == "input"}

    def cone(self, bits):
        found = set()
        stack = [bit for bit in bits if isinstance(bit, int)]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen or bit in self.inputs or bit not in self.driver:
                continue
            seen.add(bit)
            name, _ = self.driver[bit]
            if self.boundary(name):
                continue
            found.add(name)
            cell = self.cells[name]
            for pin, pin_bits in cell["connections"].items():
                if cell["port_directions"][pin] == "input":
                    stack.extend(item for item in pin_bits if isinstance(item, int))
        return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="released synthesized netlist")
    parser.add_argument("patched", help="resynthesized netlist of the patched RTL")
    parser.add_argument("--lib", action="append", required=True, help="Liberty of every cell and macro")
    parser.add_argument("--out", required=True, help="plan for the layout ECO")
    parser.add_argument("--work", default=None)
    arguments = parser.parse_args()

    work = arguments.work or tempfile.mkdtemp()
    Path(work).mkdir(parents=True, exist_ok=True)
    base = Netlist(read_netlist(arguments.base, arguments.lib, work))
    patched = Netlist(read_netlist(arguments.patched, arguments.lib, work))

    # registers, macros and clock gates whose inputs changed
    added, changed, removed = [], [], []
    for name in sorted(patched.cells):
        if not patched.boundary(name):
            continue
        if name not in base.cells:
            added.append(name)
        elif base.cells[name]["type"] != patched.cells[name]["type"]:
            fail(f"{name} is {base.cells[name]['type']} in the base and {patched.cells[name]['type']} now")
        elif base.input_signatures(name) != patched.input_signatures(name):
            changed.append(name)
    for name in sorted(base.cells):
        if base.boundary(name) and name not in patched.cells:
            removed.append(name)
    if removed:
        fail(f"{len(removed)} registers or macros of the base are gone: {removed[:8]}")
    outputs = [label for label, bit in patched.outputs.items()
               if label not in base.outputs or base.signature(base.outputs[label]) != patched.signature(bit)]

    # the cones that rebuild them
    roots = []
    for name in added + changed:
        cell = patched.cells[name]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "input":
                roots.extend(bits)
    roots.extend(patched.outputs[label] for label in outputs)
    cone = sorted(patched.cone(roots))

    # nets: a boundary source by its cell and pin or port, a cone net by its number
    def key(bit):
        if bit in ("0", "1"):
            return "const:" + bit
        if bit in patched.inputs:
            return "port:" + patched.inputs[bit]
        if bit not in patched.driver:
            fail(f"net {bit} of the cone has no driver")
        name, pin = patched.driver[bit]
        if name in cone or name in added:
            return f"new:{bit}"
        return f"cell:{name}/{pin}"

    lines = []
    for name in added + cone:
        cell = patched.cells[name]
        lines.append(["cell", name, cell["type"], "register" if name in added else "logic"])
    for name in added + cone:
        cell = patched.cells[name]
        for pin in sorted(cell["connections"]):
            for bit in cell["connections"][pin]:
                lines.append(["pin", name, pin, cell["port_directions"][pin], key(bit)])
    for name in changed:
        cell = patched.cells[name]
        for pin in sorted(cell["connections"]):
            if cell["port_directions"][pin] != "input":
                continue
            base_bits = base.cells[name]["connections"][pin]
            for bit, base_bit in zip(cell["connections"][pin], base_bits):
                if patched.signature(bit) != base.signature(base_bit):
                    lines.append(["rewire", name, pin, key(bit)])
    for label in outputs:
        lines.append(["output", label, key(patched.outputs[label])])

    with open(arguments.out, "w") as plan:
        for line in lines:
            plan.write("\t".join(line) + "\n")
    print(f"eco plan: {len(added)} registers added, {len(changed)} changed, {len(outputs)} outputs, "
          f"{len(cone)} logic cells in their cones")
    for name in added:
        print(f"  added {name} ({patched.cells[name]['type']})")
    for name in changed:
        print(f"  changed {name}")
    for label in outputs:
        print(f"  output {label}")


if __name__ == "__main__":
    main()
