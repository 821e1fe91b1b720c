#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

LEVELS = ["stx_engine", "stx_top"]
CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "shift", "mbist"]
LIBERTY_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
SRAM_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m55C"}
SRAMS = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x16_c2_bm_bist",
         "RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"]
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2")
SRAM_LIBRARIES = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lib")
# the kit's bit cells carry no shapes of their own
EMPTY_ALLOWED = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_.*")
SLACK_TOLERANCE_NS = 0.0005

faults = []


def fault(text):
    faults.append(text)
    print(f"FAULT {text}")


def view_files(views):
    files = {}
    for level in LEVELS:
        folder = os.path.join(views, level)
        names = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}_physical.v"]
        names += [f"{level}_{corner}.lib" for corner in CORNERS]
        names += [f"{level}_{corner}.spef" for corner in CORNERS]
        names += [f"{level}_{mode}.sdc" for mode in MODES]
        files[level] = {name: os.path.join(folder, name) for name in names}
    return files


def run(command, log, timeout=1800):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
    with open(log) as text:
        return result.returncode, text.read()


def session_faults(label, outcome):
    if outcome is None:
        fault(f"{label}: timed out")
        return None
    code, text = outcome
    if code != 0:
        fault(f"{label}: exit {code}")
    for line in text.splitlines():
        if re.match(r"(\[ERROR|Error|ERROR)", line):
            fault(f"{label}: {line.strip()}")
    return text


# lef
def lef_pins(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)", text, re.M)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M)
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        body = match.group(2)
        use = re.search(r"USE (\w+)", body)
        pins[match.group(1)] = {
            "use": use.group(1) if use else "SIGNAL",
            "shapes": len(re.findall(r"\bRECT\b|\bPOLYGON\b", body)),
            "antenna": bool(re.search(r"ANTENNA(GATE|DIFF)AREA", body)),
        }
    return {
        "macro": macro.group(1) if macro else None,
        "size": (float(size.group(1)), float(size.group(2))) if size else None,
        "pins": pins,
        "obstructions": len(re.findall(r"^\s*OBS\b", text, re.M)),
    }


def check_lef(level, path):
    lef = lef_pins(path)
    if lef["macro"] != level:
        fault(f"{path}: macro {lef['macro']}, not {level}")
    if not lef["size"] or min(lef["size"]) <= 0:
        fault(f"{path}: no size")
    signals = [name for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")]
    supplies = [name for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")]
    if not signals:
        fault(f"{path}: no signal pins")
    if sorted(supplies) != ["VDD", "VSS"]:
        fault(f"{path}: supply pins {supplies}, not VDD and VSS")
    for name, pin in lef["pins"].items():
        if not pin["shapes"]:
            fault(f"{path}: pin {name} has no shape")
    if not lef["obstructions"]:
        fault(f"{path}: no obstructions")
    # The engine's abstract carries the antenna areas that the top's router and checker need. The
    # top's own abstract is written by write_abstract_lef alone, which gives none.
    bare = [name for name in signals if not lef["pins"][name]["antenna"]]
    if bare and level == "stx_engine":
        fault(f"{path}: {len(bare)} of {len(signals)} signal pins without antenna data (first {bare[0]})")
    elif bare:
        print(f"note: {path}: {len(bare)} of {len(signals)} signal pins without antenna data")
    print(f"lef {level}: {len(signals)} signal pins, size {lef['size']}, "
          f"{len(signals) - len(bare)} with antenna data")
    return lef


# gds
def check_gds(level, path, lef):
    import klayout.db as db
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fault(f"{path}: klayout can't read it: {error}")
        return
    tops = [cell.name for cell in layout.top_cells()]
    if level not in tops:
        fault(f"{path}: top cells {tops[:5]}, none named {level}")
        return
    cell = layout.cell(level)
    box = cell.dbbox()
    if lef["size"] and (abs(box.width() - lef["size"][0]) > 0.01 or abs(box.height() - lef["size"][1]) > 0.01):
        fault(f"{path}: outline {box.width():.3f} x {box.height():.3f} um, LEF {lef['size']}")
    empty = [layout.cell(index).name for index in cell.called_cells()
             if layout.cell(index).is_empty() and not EMPTY_ALLOWED.match(layout.cell(index).name)]
    if empty:
        fault(f"{path}: {len(empty)} empty cells, first {empty[0]}")
    called = {layout.cell(index).name for index in cell.called_cells()}
    if level == "stx_top" and "stx_engine" not in called:
        fault(f"{path}: no stx_engine cell below the top")
    print(f"gds {level}: {box.width():.2f} x {box.height():.2f} um, {len(called)} cells, "
          f"{len(list(layout.layer_indexes()))} layers")


# liberty and lef read in openroad
def liberty_script(files, work):
    lines = [f"read_lef {PLATFORM}/lef/sg13g2_tech.lef"]
    for level in LEVELS:
        lines.append(f"read_lef {files[level][level + '.lef']}")
    for level in LEVELS:
        lines.append(f"set master [[ord::get_db] findMaster {level}]")
        lines.append(f"set count [open {os.path.join(work, level + '.terms')} w]")
        lines.append("puts $count [expr {$master eq \"NULL\" ? 0 : [$master getMTermCount]}]")
        lines.append("close $count")
        for corner in CORNERS:
            lines.append(f"read_liberty {files[level][f'{level}_{corner}.lib']}")
            lines.append(f"set names [open {os.path.join(work, f'{level}_{corner}.pins')} w]")
            lines.append(f"puts $names [llength [get_lib_cells -quiet {level}_{corner}/{level}]]")
            lines.append(f"foreach pin [get_lib_pins -quiet {level}_{corner}/{level}/*] {{ puts $names [get_name $pin] }}")
            lines.append("close $names")
    path = os.path.join(work, "liberty.tcl")
    open(path, "w").write("\n".join(lines) + "\n")
    return path


def check_liberty(files, work, lefs):
    for stale in os.listdir(work):
        if stale.endswith((".pins", ".terms")):
            os.remove(os.path.join(work, stale))
    script = liberty_script(files, work)
    text = session_faults("openroad lef and liberty",
                          run(["openroad", "-no_splash", "-no_init", "-exit", script], os.path.join(work, "liberty.log")))
    if text is None:
        return
    found = {}
    for level in LEVELS:
        for corner in CORNERS:
            path = os.path.join(work, f"{level}_{corner}.pins")
            if os.path.exists(path):
                lines = open(path).read().split()
                found[(level, corner)] = (int(lines[0]) if lines else 0, set(lines[1:]))
    for level in LEVELS:
        terms = os.path.join(work, level + ".terms")
        count = int(open(terms).read().split()[0]) if os.path.exists(terms) else 0
        if count != len(lefs[level]["pins"]):
            fault(f"{level}.lef: openroad reads {count} pins, the file has {len(lefs[level]['pins'])}")
        signals = {name for name, pin in lefs[level]["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
        for corner in CORNERS:
            if (level, corner) not in found or found[(level, corner)][0] != 1:
                fault(f"{level}_{corner}.lib: no cell {level}")
                continue
            names = found[(level, corner)][1]
            buses = {name for name in names if any(other.startswith(name + "[") for other in names)}
            ports = names - buses - {"VDD", "VSS"}
            if ports != signals:
                fault(f"{level}_{corner}.lib: pins differ from the LEF "
                      f"({len(ports - signals)} extra, {len(signals - ports)} missing)")
            arcs = len(re.findall(r"\btiming\s*\(", open(files[level][f"{level}_{corner}.lib"]).read()))
            if not arcs:
                fault(f"{level}_{corner}.lib: no timing arcs")
            print(f"liberty {level} {corner}: {len(ports)} pins, {arcs} arcs")


# netlist, parasitics and constraints read in sta
def library_lines(level, corner, views):
    lines = [f"read_liberty {PLATFORM}/lib/sg13g2_stdcell_{LIBERTY_CORNERS[corner]}.lib"]
    if level == "stx_engine":
        lines += [f"read_liberty {SRAM_LIBRARIES}/{sram}_{SRAM_CORNERS[corner]}.lib" for sram in SRAMS]
    else:
        lines.append(f"read_liberty {views}/stx_engine/stx_engine_{corner}.lib")
    return lines


# A driver without parasitics passes only where its net has no load (the tree's dummy loads and
# unused outputs).
LOADED_DRIVERS = """
report_parasitic_annotation -report_unannotated > {report}
set report [open {report}]
foreach line [split [read $report] \\n] {{
  if {{![regexp {{^ (\\S+)$}} $line -> name]}} continue
  set pin [get_pins -quiet $name]
  set nets [expr {{[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}}]
  set loads 0
  foreach net $nets {{
    if {{$net eq "NULL"}} continue
    foreach other [get_pins -quiet -of_objects $net] {{ incr loads [expr {{[get_full_name $other] ne $name}}] }}
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]
  }}
  if {{$loads}} {{ puts "UNANNOTATED $name $loads" }}
  incr unannotated
}}
close $report
puts "UNANNOTATED_DRIVERS [incr unannotated 0]"
"""


def timing_script(level, mode, corner, netlist, spef, sdc, views, work, name):
    lines = library_lines(level, corner, views)
    lines += [f"read_verilog {netlist}", f"link_design {level}"]
    if spef:
        lines += [f"read_spef {spef}", LOADED_DRIVERS.format(report=os.path.join(work, name + ".annotation"))]
    lines += [f"read_sdc {sdc}", f"check_setup -verbose > {os.path.join(work, name + '.setup')}",
              "puts \"SLACK [sta::worst_slack -max] [sta::worst_slack -min]\""]
    return lines


def check_timing(files, work, views, jobs):
    sessions = []
    for level in LEVELS:
        physical = files[level][f"{level}_physical.v"]
        for corner in CORNERS:
            sessions.append((level, "func", corner, physical, files[level][f"{level}_{corner}.spef"]))
        for mode in MODES[1:]:
            sessions.append((level, mode, "slow", physical, files[level][f"{level}_slow.spef"]))
        sessions.append((level, "func", "slow", files[level][f"{level}.v"], None))

    def one(session):
        level, mode, corner, netlist, spef = session
        name = f"{level}_{mode}_{corner}" + ("" if spef else "_logical")
        script = os.path.join(work, name + ".tcl")
        sdc = files[level][f"{level}_{mode}.sdc"]
        open(script, "w").write("\n".join(timing_script(level, mode, corner, netlist, spef, sdc, views, work, name)) + "\n")
        return session, name, run(["sta", "-no_init", "-no_splash", "-exit", script], os.path.join(work, name + ".log"))

    with ThreadPoolExecutor(jobs) as pool:
        outcomes = list(pool.map(one, sessions))

    for (level, mode, corner, netlist, spef), name, outcome in outcomes:
        text = session_faults(f"sta {name}", outcome)
        if text is None:
            continue
        for line in text.splitlines():
            if re.match(r"Warning", line):
                fault(f"sta {name}: {line.strip()}")
        for line in re.findall(r"^UNANNOTATED (.*)$", text, re.M):
            fault(f"sta {name}: driver without parasitics on a loaded net: {line}")
        annotation = os.path.join(work, name + ".annotation")
        if spef and not (os.path.exists(annotation) and "Found 0 partially unannotated drivers" in open(annotation).read()
                         and "UNANNOTATED_DRIVERS" in text):
            fault(f"sta {name}: parasitics leave drivers partly unannotated, or the report is missing")
        setup_report = os.path.join(work, name + ".setup")
        recorded_setup = os.path.join(views, "slack", f"{level}_{mode}.setup")
        if not os.path.exists(setup_report) or not os.path.exists(recorded_setup):
            fault(f"sta {name}: no check_setup report to compare")
        elif open(setup_report).read() != open(recorded_setup).read():
            fault(f"sta {name}: check_setup differs from the project's SDC ({setup_report}, {recorded_setup})")
        slack = re.search(r"^SLACK (\S+) (\S+)$", text, re.M)
        if not slack:
            fault(f"sta {name}: no slack reported")
            continue
        setup, hold = float(slack.group(1)), float(slack.group(2))
        recorded = os.path.join(views, "slack", f"{level}_{mode}.txt")
        if not spef:
            print(f"sta {name}: linked and constrained")
            continue
        if not os.path.exists(recorded):
            fault(f"sta {name}: no recorded slack {recorded}")
            continue
        figures = {words[0]: (float(words[1]), float(words[2]))
                   for words in (line.split() for line in open(recorded)) if len(words) == 3}
        if corner not in figures:
            fault(f"{recorded}: no figures for corner {corner}")
            continue
        expected = figures[corner]
        if abs(setup - expected[0]) > SLACK_TOLERANCE_NS or abs(hold - expected[1]) > SLACK_TOLERANCE_NS:
            fault(f"sta {name}: written SDC gives setup {setup:.4f} hold {hold:.4f} ns, "
                  f"the project's {expected[0]:.4f} and {expected[1]:.4f}")
        print(f"sta {name}: setup {setup:.4f} ns, hold {hold:.4f} ns (project's SDC {expected[0]:.4f}, {expected[1]:.4f})")


def standalone_sdc(files):
    helpers = re.compile(r"^\s*(source|proc|set|namespace|package)\s|at_mean_arrival|mean_clock_arrival|\$::|\$env\(", re.M)
    for level in LEVELS:
        for mode in MODES:
            path = files[level][f"{level}_{mode}.sdc"]
            found = helpers.search(open(path).read())
            if found:
                fault(f"{path}: not standalone, uses '{found.group(0).strip()}'")


def main():
    parser = argparse.ArgumentParser(description="hand-off views: present, readable and consistent")
    parser.add_argument("views")
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()
    views = os.path.abspath(arguments.views)
    work = os.path.join(views, "check")
    os.makedirs(work, exist_ok=True)

    files = view_files(views)
    present = True
    for level in LEVELS:
        for name, path in files[level].items():
            if not os.path.isfile(path):
                fault(f"{path}: missing")
                present = False
            elif os.path.getsize(path) == 0:
                fault(f"{path}: empty")
                present = False
    if present:
        lefs = {level: check_lef(level, files[level][f"{level}.lef"]) for level in LEVELS}
        for level in LEVELS:
            check_gds(level, files[level][f"{level}.gds"], lefs[level])
        standalone_sdc(files)
        check_liberty(files, work, lefs)
        check_timing(files, work, views, arguments.jobs)

    with open(os.path.join(views, "manifest.txt"), "w") as manifest:
        for level in LEVELS:
            for name, path in files[level].items():
                size = os.path.getsize(path) if os.path.isfile(path) else -1
                manifest.write(f"{level}/{name} {size}\n")
    if faults:
        print(f"VIEWS FAIL: {len(faults)} faults")
        return 1
    print("VIEWS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
