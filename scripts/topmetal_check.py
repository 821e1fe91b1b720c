"""TopMetal2 wide-line spacing (the kit's TM2.bR) on a GDS.

TM2.bR: lines wider than 5.0 um that run side by side for more than 50.0 um must stand 5.0 um
apart. The kit's deck here writes the rule as a separation between TopMetal2 and its own wide
part, which marks nothing on tests/cases/topmetal/bad.gds (two 10 um lines 4 um apart over
100 um), so this check measures the rule itself: every TopMetal2 space under 5.0 um with a
parallel run over 50.0 um that touches a line wider than 5.0 um (a line that survives a shrink
and grow by 2.5 um, as in the kit's deck) is a marker.

python3 scripts/topmetal_check.py --gds GDS --top CELL --out DIR

Exit status 0: no marker. 1: markers. 2: the check could not run.
"""
import argparse
import os
import re
import subprocess
import sys

RULE = """
source($input, $topcell)
report("TM2.bR", $report)
deep
topmetal2 = input(134, 0)
wide = topmetal2.sized(-2.5.um).sized(2.5.um)
near = topmetal2.space(5.0.um, projection, projection_limits(50.001.um, nil))
marked = near.polygons.interacting(wide)
puts "TopMetal2 shapes: #{topmetal2.count}, wide: #{wide.count}, spaces under 5 um: #{near.count}"
marked.output("TM2.bR", "TopMetal2 space under 5.0 um beside a line wider than 5.0 um over a run of more than 50.0 um")
puts "TM2.bR markers: #{marked.count}"
"""


def fail(message):
    print(f"TOPMETAL ERROR: {message}")
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.gds):
        fail(f"no layout {arguments.gds}")
    os.makedirs(arguments.out, exist_ok=True)
    deck = os.path.join(arguments.out, "tm2_br.drc")
    report = os.path.join(arguments.out, "tm2_br.lyrdb")
    log = os.path.join(arguments.out, "klayout.log")
    with open(deck, "w") as stream:
        stream.write(RULE)
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(arguments.gds)}",
               "-rd", f"topcell={arguments.top}", "-rd", f"report={os.path.abspath(report)}"]
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    text = open(log).read()
    if result.returncode != 0:
        fail(f"klayout ended with status {result.returncode} (see {log})")
    counts = re.search(r"TM2\.bR markers: (\d+)", text)
    shapes = re.search(r"TopMetal2 shapes: (\d+), wide: (\d+), spaces under 5 um: (\d+)", text)
    if not counts or not shapes or not os.path.isfile(report):
        fail(f"klayout gave no count or no report (see {log})")
    if int(shapes.group(1)) == 0:
        fail(f"{arguments.gds} has no TopMetal2 in {arguments.top}")
    items = re.findall(r"<item>.*?<value>(?:polygon|box): \(([^)]*)\)</value>", open(report).read(), re.S)
    if len(items) != int(counts.group(1)):
        fail(f"{report} holds {len(items)} markers, klayout counted {counts.group(1)}")
    for item in items[:20]:
        print(f"TM2.bR at ({item})")
    print(f"{arguments.top} {arguments.gds}: {shapes.group(1)} TopMetal2 shapes, {shapes.group(2)} wider "
          f"than 5 um, {shapes.group(3)} spaces under 5 um over a run of 50 um, {len(items)} TM2.bR markers")
    if items:
        print("TOPMETAL FAIL")
        sys.exit(1)
    print("TOPMETAL PASS")


if __name__ == "__main__":
    main()
