"""Port skew of each edge interface of the top, from a sign-off run's clock arrivals.

python3 scripts/port_skew_edges.py PORT_REGISTERS SIGNOFF_RUN [MODE]

PORT_REGISTERS is the flow's port_registers.tsv (edge and register, written by
flow/stx_top/trunk.tcl). The arrivals, the mean of each clock and the limit come from the run's
timing facts and report. Prints a table of the largest distance from the mean by edge and corner.
"""
import collections
import json
import os
import re
import sys


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    registers, run = sys.argv[1], sys.argv[2]
    mode = sys.argv[3] if len(sys.argv) == 4 else "func"

    edges = collections.defaultdict(set)
    for line in open(registers):
        edge, name = line.rstrip("\n").split("\t")
        edges[edge].add(name.replace("\\", ""))
    if not edges:
        sys.exit(f"{registers}: no port registers")

    report = json.load(open(os.path.join(run, "report.json")))
    limits = {}
    for item in report["checks"]["clocks"]["items"]:
        found = re.match(r"port_skew/(\w+)/(\w+)/(\w+)$", item["name"])
        if found and found.group(1) == mode:
            limits[found.group(2), found.group(3)] = float(re.search(r"at most ([\d.]+)", item["text"]).group(1))
    if not limits:
        sys.exit(f"{run}: no port skew items for mode {mode}")

    rows = []
    for corner in sorted({corner for corner, _ in limits}):
        facts = os.path.join(run, "timing", mode, corner, "sta.tsv")
        arrivals = collections.defaultdict(dict)
        for line in open(facts):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink":
                arrivals[fields[1]][fields[2].rsplit("/", 1)[0]] = float(fields[3])
        if not arrivals:
            sys.exit(f"{facts}: no clock sinks")
        known = set().union(*(pins.keys() for pins in arrivals.values()))
        for edge in sorted(edges):
            missing = edges[edge] - known
            if missing:
                sys.exit(f"{facts}: {len(missing)} port registers of the {edge} edge have no clock arrival, "
                         f"such as {sorted(missing)[0]}")
            clocks = {clock for clock, pins in arrivals.items() if edges[edge] & pins.keys()}
            for clock in sorted(clocks):
                pins = arrivals[clock]
                mean = sum(pins.values()) / len(pins)
                found = [(abs(pins[name] - mean), name) for name in edges[edge] if name in pins]
                worst, name = max(found)
                limit = limits[corner, clock]
                rows.append((edge, clock, corner, len(found), worst, limit, limit - worst, name))

    print("| Edge | Clock | Corner | Registers | Worst from the mean (ns) | Limit (ns) | Margin (ns) | Register |")
    print("|---|---|---|---|---|---|---|---|")
    for edge, clock, corner, count, worst, limit, margin, name in rows:
        print(f"| {edge} | {clock} | {corner} | {count} | {worst:.3f} | {limit:.3f} | {margin:.3f} | {name} |")


if __name__ == "__main__":
    main()
