#!/usr/bin/env python3
"""Functional ECO plan: the registers and outputs of a resynthesized netlist whose fan-in cones
differ from the released netlist's, and the cells that rebuild those cones.

Both netlists come from the same synthesis script, so registers, ports and macro instances keep
their names. A cone is compared by its structure down to registers, ports, macros and clock gates,
and where that differs, by its function in z3.
"""

import argparse
import hashlib
import json
import random
import re
import subprocess
import sys
import tempfile
from pathlib import Path

BOUNDARY_PREFIXES = ("sg13g2_dfrbp", "sg13g2_sdfrbp", "sg13g2_sdfbbp", "sg13g2_dll", "sg13g2_dlh",
                     "sg13g2_slgcp", "sg13g2_lgcp")
TIE_CELLS = {"sg13g2_tiehi": "1", "sg13g2_tielo": "0"}


SAMPLES = 4096


def fail(message):
    sys.exit(f"ECO PLAN FAIL: {message}")


def cell_functions(libraries, texts=None):
    """Output functions of the combinational cells, as Python expressions on packed samples."""
    functions = {}
    for library in libraries:
        cell = None
        pin = None
        for line in open(library):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                text = match.group(1).strip()
                if re.search(r"[^\w\s!*+^()]", text):
                    continue
                if texts is not None:
                    texts[(cell, pin)] = text
                expression = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "ZERO", text))
                expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                functions[(cell, pin)] = compile(expression, f"{cell}/{pin}", "eval")
    return functions


def smt_function(text, names):
    """A Liberty function as an SMT-LIB term, with its pins replaced by names[pin]."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    # Liberty precedence: ! over ^ over * (or juxtaposition) over +
    def factor():
        token = take()
        if token == "!":
            return f"(not {factor()})"
        if token == "(":
            term = either()
            if take() != ")":
                fail(f"unbalanced function {text}")
            return term
        if token == "0":
            return "false"
        if token == "1":
            return "true"
        if token not in names:
            fail(f"function {text} names an unknown pin {token}")
        return names[token]

    def exclusive():
        term = factor()
        while peek() == "^":
            take()
            term = f"(xor {term} {factor()})"
        return term

    def both():
        term = exclusive()
        while peek() not in (None, "+", ")"):
            if peek() == "*":
                take()
            term = f"(and {term} {exclusive()})"
        return term

    def either():
        term = both()
        while peek() == "+":
            take()
            term = f"(or {term} {both()})"
        return term

    result = either()
    if position != len(tokens):
        fail(f"function {text} not read to its end")
    return result


class Exact:
    """Exact comparison of nets of the two netlists by an SMT solver, over shared boundary sources."""

    def __init__(self, netlists, texts, work):
        self.netlists = netlists
        self.texts = texts
        self.work = Path(work)
        self.lines = []
        self.sources = set()
        self.defined = set()
        self.visiting = set()
        self.queries = []

    def source(self, key):
        name = "|" + key.replace("|", "_") + "|"
        if name not in self.sources:
            self.sources.add(name)
            self.lines.append(f"(declare-const {name} Bool)")
        return name

    def term(self, side, bit):
        """The SMT name of a net, defining its cone on first use."""
        if bit == "1":
            return "true"
        if bit in ("0", "x", "z"):
            return "false"
        netlist = self.netlists[side]
        if bit in netlist.inputs:
            return self.source("port:" + netlist.inputs[bit])
        if bit not in netlist.driver:
            return "false"
        name, pin = netlist.driver[bit]
        cell = netlist.cells[name]
        if netlist.boundary(name):
            return self.source(f"cell:{name}/{pin}")
        if cell["type"] in TIE_CELLS:
            return "true" if TIE_CELLS[cell["type"]] == "1" else "false"
        symbol = f"{side}_{bit}"
        if symbol in self.defined:
            return symbol
        if symbol in self.visiting:
            fail(f"combinational loop through net {bit} of the {side} netlist")
        self.visiting.add(symbol)
        names = {input_pin: self.term(side, pin_bits[0]) for input_pin, pin_bits in cell["connections"].items()
                 if cell["port_directions"][input_pin] == "input"}
        text = self.texts.get((cell["type"], pin))
        if text is None:
            fail(f"no function for {cell['type']}/{pin}")
        self.lines.append(f"(define-fun {symbol} () Bool {smt_function(text, names)})")
        self.defined.add(symbol)
        return symbol

    def ask(self, pairs):
        """Queue a question: do the patched and base nets of any pair differ?"""
        terms = [f"(xor {self.term('patched', p)} {self.term('base', b)})" for p, b in pairs]
        self.queries.append(terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})")
        return len(self.queries) - 1

    def answers(self):
        """True where a question's nets differ for some value of the sources; unknown counts as differ."""
        if not self.queries:
            return []
        script = self.work / "exact.smt2"
        with open(script, "w") as stream:
            stream.write("\n".join(self.lines) + "\n")
            for query in self.queries:
                stream.write(f"(push)\n(assert {query})\n(check-sat)\n(pop)\n")
        result = subprocess.run(["z3", "-smt2", str(script)], capture_output=True, text=True)
        verdicts = result.stdout.split()
        if result.returncode != 0 or len(verdicts) != len(self.queries) \
                or any(verdict not in ("sat", "unsat", "unknown") for verdict in verdicts):
            fail(f"z3 did not answer {len(self.queries)} questions on {script}: "
                 f"{(result.stdout + result.stderr).strip()[-400:]}")
        return [verdict != "unsat" for verdict in verdicts]


def read_netlist(netlist, libraries, work, top="stx_top"):
    target = Path(work) / (Path(netlist).stem + ".json")
    script = "".join(f"read_liberty -lib {library}; " for library in libraries)
    script += f"read_verilog {netlist}; hierarchy -top {top}; write_json {target}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys could not read {netlist}: {result.stderr.strip()[-400:]}")
    design = json.load(open(target))
    return design["modules"][top]


# ABC script of the cone's second mapping
AREA_SCRIPT = "+strash;&get,-n;&fraig,-x;&put;dc2;strash;&get,-n;&dch,-f;&nf,-R,1000;&put;"


def remap(lines, library, work):
    """The plan's logic mapped again for area over the same boundary nets, once yosys proves the two
    cones equal. The patched synthesis mapped it for the whole block's timing, and the cones only
    reach registers on tck and a few record bits with several nanoseconds to spare."""
    work = Path(work)
    kinds = {line[1]: (line[2], line[3]) for line in lines if line[0] == "cell"}
    logic = [name for name, (_, kind) in kinds.items() if kind == "logic"]
    pins = {}
    for line in lines:
        if line[0] == "pin":
            pins.setdefault(line[1], []).append(line[2:])
    driven = {key for name in logic for pin, direction, key in pins[name] if direction == "output"}
    inputs = sorted({key for name in logic for pin, direction, key in pins[name]
                     if direction == "input" and key not in driven})
    outputs = set()
    for line in lines:
        if line[0] == "pin" and kinds[line[1]][1] == "register" and line[3] == "input" and line[4] in driven:
            outputs.add(line[4])
        if line[0] == "rewire" and line[3] in driven:
            outputs.add(line[3])
        if line[0] == "output" and line[2] in driven:
            outputs.add(line[2])
    outputs = sorted(outputs)
    port = {key: f"p{index}" for index, key in enumerate(inputs + outputs)}
    wire = {key: f"w{index}" for index, key in enumerate(sorted(driven - set(outputs)))}
    net = lambda key: port.get(key) or wire[key]

    text = [f"module cone({', '.join(port[key] for key in inputs + outputs)});"]
    text += [f"  input {port[key]};" for key in inputs]
    text += [f"  output {port[key]};" for key in outputs]
    text += [f"  wire {name};" for name in wire.values()]
    for index, name in enumerate(logic):
        connections = ", ".join(f".{pin}({net(key)})" for pin, _, key in pins[name])
        text.append(f"  {kinds[name][0]} cell{index} ({connections});")
    text.append("endmodule")
    (work / "cone.v").write_text("\n".join(text) + "\n")

    script = (f"read_liberty -ignore_miss_func {library}; read_verilog {work}/cone.v; hierarchy -top cone; "
              f"flatten; opt; abc -liberty {library} -script \"{AREA_SCRIPT}\"; "
              f"hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO; opt_clean; "
              f"write_verilog -noattr {work}/cone_area.v")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys could not map the cone again: {result.stderr.strip()[-400:]}")
    script = (f"read_liberty -ignore_miss_func {library}; read_verilog {work}/cone.v; rename cone gold; "
              f"read_verilog {work}/cone_area.v; rename cone gate; flatten; "
              f"miter -equiv -flatten -make_assert gold gate miter; hierarchy -top miter; "
              f"sat -verify -prove-asserts miter")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    (work / "cone_equiv.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"the cone mapped for area is not proved equal: {result.stderr.strip()[-400:]}")
    module = read_netlist(work / "cone_area.v", [library], work, top="cone")

    # boundary bits keep their keys, and a cone output that became another output or an input
    # takes that net's key in every line outside the cone
    keys, alias = {}, {}
    for name, entry in module["ports"].items():
        key = (inputs + outputs)[int(name[1:])]
        bit = entry["bits"][0]
        if entry["direction"] == "input":
            keys[bit] = key
    for name, entry in sorted(module["ports"].items(), key=lambda item: int(item[0][1:])):
        if entry["direction"] != "output":
            continue
        key = (inputs + outputs)[int(name[1:])]
        bit = entry["bits"][0]
        if bit in ("0", "1", "x", "z"):
            fail(f"cone output {key} is constant {bit} after the second mapping")
        if bit in keys:
            alias[key] = keys[bit]
        else:
            keys[bit] = key
    new = [["cell", f"_area{index}_", cell["type"], "logic"]
           for index, (name, cell) in enumerate(sorted(module["cells"].items()))]
    for (_, cell_name, _, _), (name, cell) in zip(new, sorted(module["cells"].items())):
        for pin in sorted(cell["connections"]):
            for bit in cell["connections"][pin]:
                if bit in ("0", "1", "x", "z"):
                    fail(f"cell {name} of the second mapping has a constant on {pin}")
                new.append(["pin", cell_name, pin, cell["port_directions"][pin],
                            keys.get(bit, f"new:area{bit}")])
    rest = []
    for line in lines:
        if line[0] in ("cell", "pin") and kinds[line[1]][1] == "logic":
            continue
        rest.append([alias.get(field, field) for field in line])
    registers = [line for line in rest if line[0] == "cell"]
    others = [line for line in rest if line[0] != "cell"]
    print(f"eco plan: {len(logic)} logic cells mapped again for area as {len(module['cells'])}, "
          f"{len(alias)} cone outputs joined to other nets")
    return registers + new + others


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
        self.values = {}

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

    def value(self, bit, sources, functions):
        """Packed samples of a net, with every boundary source drawn from sources."""
        if bit == "0":
            return 0
        if bit == "1":
            return (1 << SAMPLES) - 1
        if bit in self.values:
            return self.values[bit]
        if bit in self.inputs:
            result = sources("port:" + self.inputs[bit])
        elif bit not in self.driver:
            result = 0
        else:
            name, pin = self.driver[bit]
            cell = self.cells[name]
            if self.boundary(name):
                result = sources(f"cell:{name}/{pin}")
            elif cell["type"] in TIE_CELLS:
                result = 0 if TIE_CELLS[cell["type"]] == "0" else (1 << SAMPLES) - 1
            else:
                function = functions.get((cell["type"], pin))
                if function is None:
                    fail(f"no function for {cell['type']}/{pin}")
                self.values[bit] = 0
                names = {"MASK": (1 << SAMPLES) - 1, "ZERO": 0}
                for input_pin, pin_bits in cell["connections"].items():
                    if cell["port_directions"][input_pin] == "input":
                        names[input_pin] = self.value(pin_bits[0], sources, functions)
                result = eval(function, {}, names) & ((1 << SAMPLES) - 1)
        self.values[bit] = result
        return result

    def input_signatures(self, name):
        cell = self.cells[name]
        return {pin: [self.signature(bit) for bit in bits] for pin, bits in cell["connections"].items()
                if cell["port_directions"][pin] == "input"}

    def cone(self, bits, reused=()):
        found = set()
        stack = [bit for bit in bits if isinstance(bit, int)]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen or bit in self.inputs or bit not in self.driver or bit in reused:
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
    parser.add_argument("--held", help="names of the layout's instances, one a line; only these are reused")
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
    # A structural difference may be only the mapper's: such a cone is kept only if random
    # samples of its boundary sources give another value.
    texts = {}
    functions = cell_functions(arguments.lib, texts)
    draws = {}

    # Samples come in groups of one-bit densities 1/2, 1/16, 15/16, 1/256 and 255/256, so that
    # decoders of wide fields (an address equal to 0) are reached as well.
    def sources(key):
        if key not in draws:
            generator = random.Random(key)
            group = SAMPLES // 8
            words = [generator.getrandbits(group) for _ in range(3)]
            for depth, dense in ((4, False), (4, True), (8, False), (8, True), (8, False)):
                parts = [generator.getrandbits(group) for _ in range(depth)]
                word = parts[0]
                for part in parts[1:]:
                    word = word | part if dense else word & part
                words.append(word)
            value = 0
            for index, word in enumerate(words):
                value |= word << (index * group)
            draws[key] = value
        return draws[key]

    sys.setrecursionlimit(100000)

    # Samples missed rare decodes (an APB write to CTRL with a restart open, a capture of
    # BIST_STATUS), so every input bit of a register that differs in structure is compared exactly.
    exact = Exact({"base": base, "patched": patched}, texts, work)
    questions = {}
    for name in changed:
        for pin, bits in patched.cells[name]["connections"].items():
            if patched.cells[name]["port_directions"][pin] != "input":
                continue
            base_bits = base.cells[name]["connections"][pin]
            for index, (bit, base_bit) in enumerate(zip(bits, base_bits)):
                questions[(name, pin, index)] = exact.ask([(bit, base_bit)])
    sampled = set()
    for name in changed:
        for pin, bits in patched.cells[name]["connections"].items():
            if patched.cells[name]["port_directions"][pin] != "input":
                continue
            base_bits = base.cells[name]["connections"][pin]
            if any(patched.value(bit, sources, functions) != base.value(base_bit, sources, functions)
                   for bit, base_bit in zip(bits, base_bits)):
                sampled.add(name)
    output_questions = {label: exact.ask([(bit, base.outputs[label])])
                        for label, bit in patched.outputs.items() if label in base.outputs}
    differs = exact.answers()
    functional = sorted({name for (name, _, _), question in questions.items() if differs[question]})
    missed = sorted(set(functional) - sampled)
    if sampled - set(functional):
        fail(f"samples differ where the solver proves equal: {sorted(sampled - set(functional))[:8]}")
    print(f"eco plan: {len(changed)} registers differ in structure, {len(functional)} in function "
          f"({len(sampled)} found by {SAMPLES} samples, {len(missed)} only by the solver)")
    for name in missed:
        print(f"  found only by the solver: {name}")
    changed = functional
    for name in sorted(base.cells):
        if base.boundary(name) and name not in patched.cells:
            removed.append(name)
    if removed:
        fail(f"{len(removed)} registers or macros of the base are gone: {removed[:8]}")
    outputs = [label for label in patched.outputs
               if label not in base.outputs or differs[output_questions[label]]]

    # the cones that rebuild them
    roots = []
    for name in added + changed:
        cell = patched.cells[name]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "input":
                roots.extend(bits)
    roots.extend(patched.outputs[label] for label in outputs)

    # Logic that the base already has is taken from it: a cone net whose samples equal those of a
    # net driven by a base cell that the layout still holds under its name is not rebuilt.
    held = set(open(arguments.held).read().split()) if arguments.held else None
    base_nets = {}
    for name in sorted(base.cells):
        cell = base.cells[name]
        if base.boundary(name) or cell["type"] in TIE_CELLS or (held is not None and name not in held):
            continue
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "output" and isinstance(bits[0], int):
                base_nets.setdefault(base.value(bits[0], sources, functions), f"cell:{name}/{pin}")
    candidates = {}
    for bit in sorted(patched.driver):
        name, _ = patched.driver[bit]
        if patched.boundary(name) or patched.cells[name]["type"] in TIE_CELLS:
            continue
        sample = patched.value(bit, sources, functions)
        if sample in base_nets and sample not in (0, (1 << SAMPLES) - 1):
            candidates[bit] = base_nets[sample]
    # a sampled match is reused only where the solver proves it
    confirm = Exact({"base": base, "patched": patched}, texts, work)
    base_outputs = {}
    for name in base.cells:
        for pin, bits in base.cells[name]["connections"].items():
            if base.cells[name]["port_directions"][pin] == "output" and isinstance(bits[0], int):
                base_outputs[f"cell:{name}/{pin}"] = bits[0]
    reuse_questions = {bit: confirm.ask([(bit, base_outputs[net])]) for bit, net in candidates.items()}
    reuse_differs = confirm.answers()
    reused = {bit: net for bit, net in candidates.items() if not reuse_differs[reuse_questions[bit]]}
    if len(reused) < len(candidates):
        print(f"eco plan: {len(candidates) - len(reused)} sampled matches with base nets not proved, not reused")
    cone = sorted(patched.cone(roots, reused))

    # nets: a boundary source by its cell and pin or port, a cone net by its number
    def key(bit):
        if bit in ("0", "1"):
            return "const:" + bit
        if bit in patched.inputs:
            return "port:" + patched.inputs[bit]
        if bit not in patched.driver:
            fail(f"net {bit} of the cone has no driver")
        if bit in reused:
            return reused[bit]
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
            for index, bit in enumerate(cell["connections"][pin]):
                if differs[questions[(name, pin, index)]]:
                    lines.append(["rewire", name, pin, key(bit)])
    for label in outputs:
        lines.append(["output", label, key(patched.outputs[label])])

    lines = remap(lines, arguments.lib[0], work)
    with open(arguments.out, "w") as plan:
        for line in lines:
            plan.write("\t".join(line) + "\n")
    taken = set(line[4] for line in lines if line[0] == "pin" and line[4] in reused.values())
    print(f"eco plan: {len(added)} registers added, {len(changed)} changed, {len(outputs)} outputs, "
          f"{len(cone)} logic cells in their cones, {len(taken)} nets of the base reused")
    for name in added:
        print(f"  added {name} ({patched.cells[name]['type']})")
    for name in changed:
        print(f"  changed {name}")
    for label in outputs:
        print(f"  output {label}")


if __name__ == "__main__":
    main()
