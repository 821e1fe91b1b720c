"""Antenna check in which a driver or diode protects a gate only from the metal that joins it.

The kit's antenna deck counts a net's diode or driver at every layer once it is joined at any. This
check runs a copy of that deck, made at run time in the output folder, in which a diode or driver
zeroes a layer's ratio only where the layers made so far join it to the gate, and the cumulative
metal ratio (Ant.b) is judged against the technology's limit of 200. A ratio up to 220 stands and
is listed; any marker above 220, and any marker of another antenna rule, fails the check.

python3 scripts/antenna_strict.py --gds GDS --top CELL --out DIR [--threads N]

Exit status 0: no marker above the tolerance. 1: markers above it. 2: the check could not run
(no kit deck, a substitution that did not match, klayout failed, no report, an unparsed marker).
"""
import argparse
import os
import re
import subprocess
import sys

LIMIT = 200.0
TOLERANCE = 220.0
# property that holds the cumulative ratio of each Ant.b layer
CUMULATIVE = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
              "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
              "TopMetal2": "sum_m1_tm2"}


def fail(message):
    print(f"ANTENNA-STRICT ERROR: {message}")
    sys.exit(2)


def make_deck(path):
    deck_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech",
                            "drc", "rule_decks")
    source = os.path.join(deck_dir, "antenna.drc")
    if not os.path.isfile(source):
        fail(f"no kit deck {source}")
    text = open(source).read()
    # (pattern, replacement, matches expected)
    edits = [
        # the net-wide diode flag is never set
        (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
        # each layer's ratio sees the diodes joined through the layers made so far
        (r"\{ var =>", '{ "d" => diode, var =>', 1),
        (r"area\(#\{var\}\)", "area(d) > 0.16 ? 0 : area(#{var})", 1),
        # the rule files stay in the kit
        (r"(?m)^( *)script_dir = .*$", r"\1script_dir = '" + deck_dir + "'", 1),
    ]
    for pattern, replacement, expected in edits:
        text, count = re.subn(pattern, lambda m, r=replacement: m.expand(r), text)
        if count != expected:
            fail(f"the kit deck has {count} matches of {pattern!r}, expected {expected}")
    with open(path, "w") as stream:
        stream.write(text)


def read_report(path):
    if not os.path.isfile(path):
        fail(f"klayout wrote no report {path}")
    text = open(path).read()
    if "<report-database>" not in text:
        fail(f"{path} is not a report database")
    markers = []
    for item in re.findall(r"<item>(.*?)</item>", text, re.S):
        category = re.search(r"<category>'?([^<']*)'?</category>", item)
        polygon = re.search(r"<value>(?:polygon|box): \(([^)]*)\)</value>", item)
        if not category or not polygon:
            fail(f"unparsed marker in {path}: {item[:200]}")
        values = {key: float(value) for key, value in
                  re.findall(r"\[#(\w+)\] float: ([-\d.e+]+)", item)}
        first = polygon.group(1).split(";")[0]
        markers.append((category.group(1), first, values))
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.gds):
        fail(f"no layout {arguments.gds}")
    os.makedirs(arguments.out, exist_ok=True)
    deck = os.path.join(arguments.out, "strict.drc")
    report = os.path.join(arguments.out, "antenna.lyrdb")
    log = os.path.join(arguments.out, "klayout.log")
    make_deck(deck)
    if os.path.exists(report):
        os.remove(report)

    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(arguments.gds)}",
               "-rd", f"topcell={arguments.top}", "-rd", f"report={os.path.abspath(report)}",
               "-rd", f"threads={arguments.threads}"]
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"klayout ended with status {result.returncode} (see {log})")
    if re.search(r"^(ERROR|Error|.*ERROR :)", open(log).read(), re.M):
        fail(f"klayout reported an error (see {log})")

    markers = read_report(report)
    over = 0
    standing = 0
    gates_over = set()
    for category, point, values in markers:
        match = re.fullmatch(r"Ant\.b_(\w+)", category)
        if match:
            layer = match.group(1)
            name = CUMULATIVE.get(layer)
            if name is None or name not in values:
                fail(f"marker {category} at {point} carries no {name}")
            ratio = values[name]
            verdict = "over" if ratio > TOLERANCE else "stands"
            print(f"{category:16s} {ratio:8.1f} against {LIMIT:.0f} at ({point})  {verdict}")
        else:
            verdict = "over"
            print(f"{category:16s} {'':8s} at ({point})  {verdict}")
        if verdict == "over":
            over += 1
            gates_over.add(point)
        else:
            standing += 1
    print(f"{arguments.top} {arguments.gds}: {len(markers)} markers, {standing} up to "
          f"{TOLERANCE:.0f} standing, {over} over on {len(gates_over)} gates")
    if over:
        print("ANTENNA-STRICT FAIL")
        sys.exit(1)
    print("ANTENNA-STRICT PASS")


if __name__ == "__main__":
    main()
