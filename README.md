# Rubirizi-STX

Rubirizi-STX is the four-engine stixel extractor of an automotive stereo ECU.
It takes a 128-bit valid/ready stream of 4x4-pixel disparity cells from the
stereo matcher, reduces and scores each cell against a flat-ground model,
builds per-row prefix sums for each image column and hands the column to one
of four engines. Each engine segments the column's 256 reduced rows into
ground, object and sky by dynamic programming and backtraces the result into
64-bit stixel, free-space and object-height records, which leave in column
order on a valid/ready stream. The design is built in IHP SG13G2 at 115 MHz
with OpenROAD-flow-scripts, as an engine partition (four copies) and a top.

![Engine after routing](runs/pictures/engine_routed.png)

The design is not signed off. The engine is routed to GDS, repaired by a
scripted post-route ECO and passes its full sign-off run (SIGNOFF PASS,
runs/engine_route.rst). The top is routed to GDS on the signed-off engine's
views and has had its full sign-off run, which fails on setup (-0.853 ns),
one hold endpoint and slew and capacitance on long Metal5 nets
(signoff/pending). The RTL is frozen at commit 901508e.

![Top after routing](runs/pictures/top_routed.png)

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 115 MHz (8.696 ns), 0.26 ns uncertainty, 5% derate | engine +0.016 ns (met); top -0.853 ns on 10 endpoints (open); flat across both levels -1.000 ns (open) | engine_full and top_full sign-off runs; `make flat-timing` (runs/engine_route.rst, runs/top_route.rst) |
| Hold, every corner | 50 ps uncertainty | engine +0.054 ns (met); top -0.059 ns at one scan input path (open) | as above |
| Engine column time | at most 18,000 cycles | 17,214 cycles for 256 one-row segments (engine bench `onerow`) | engine_full sign-off run |
| Top column time | at most 18,000 cycles | workload 16,734; burst of four worst-case columns 17,973; full latency 32,421 | `make ci` at 0cf7c62 |
| Engine size | estimate 14,000 cells, `UPPER_BOUNDS` 2 to 3 | 26,768 cells at P = 2 (kept), 35,670 at P = 3 | runs/engine_synthesis.rst at 7ae0a88 |
| Top size | estimate 12,000 own cells | 10,674 after synthesis, 16,080 routed (with repair, hold and tree buffers) | runs/top_placement.rst at 901508e; runs/top_route.rst |
| Engine floorplan | 1.5:1 at 52% utilization | 1,770 x 1,179 um core, 1.50:1, 52.2% routed | engine_full sign-off run |
| Top floorplan | near 1.4:1, engines 2x2, channels at most 25 um | 3,635 x 2,627 um, 1.38:1, 24 um channels, 200 um spine, 50.1% of the rows | runs/top_route.rst |
| Mutants | 85% of 30, 70% of 20 in control | engine 26 of 30, 19 of 20; top 28 of 30, 14 of 20 | `make ci` at 0cf7c62 |
| Coverage | 90% of lines and branches | engine 100% of lines, 100% of branches; top 100%, 99.35% | `make coverage` at 5807331; sign-off runs |
| Power | grid sized for 150 mW | engine 31.7 mW (bench run `onerow`); top 137 mW at the workload, with each engine at 31.72 mW | engine_full and top_full sign-off runs |
| Static IR drop | 0.8% a level at the workload (2% at 1.25 times for both) | engine 0.047%; top 0.537% | engine_full and top_full sign-off runs; `make ir-check-engine` |
| Supply EM | under 35% of the LEF DC limit at 1.25 times the current | engine worst 0.50 of the bar; top worst 0.51 (Metal1 rail), TopMetal2 at the taps 0.29, TopVia2 0.13, engines' TopMetal1 straps 0.17 | `make supply-em-engine`, `make supply-em-top` on those runs |
| Clock trunks | double width, double spacing | engine trunk measures 0.40 um wide, 0.495 um from its neighbours (met); top: 38 shapes on six trunk nets narrower or closer than the rule (open) | `make trunk-check-engine`, `make trunk-check-top` |
| Scan | every chain shifts | engine 4 chains; top 18 chains through the engines' chains, 19,842 flops | `make scan-shift`, `make scan-shift-final` |
| DRC, LVS | clean, no waiver | engine: DRC 0, LVS pass; top: LVS pass with the engine's GDS, router 0 violations; the top's DRC deck: see runs/top_route.rst | engine_full sign-off run; top_lvs partial run; top_full sign-off run |

## Closed and open

Closed: the specification and interface, the reference model and cases, the
RTL of both levels (frozen at 901508e), both testbenches with the mutant
bars and coverage met at both levels, the four-state reset check, one SDC
per mode and level, the engine to GDS with SIGNOFF PASS, the top to GDS with
its full sign-off run, its clock slew, IR drop and supply EM at the six
taps, and the scan shift of every chain of the routed top.

Open (signoff/pending): the top's setup, hold, slew and capacitance misses,
whose cause is the capacitance of long Metal5 nets (about 0.25 fF/um
extracted against the platform's 0.086 fF/um that the flow's repairs use)
and whose post-route ECO has not yet routed without breaking the trunk;
flat timing, which shows the same top paths; and the trunk rule on 38 shapes
of the top's trunk near its buffers. The engine is 91% over its cell
estimate with the same function (runs/engine_synthesis.rst), so its core is
larger than the plan's and the top with it.

## Test command

`make ci` runs `.ci/run`, which ends with a line `ci: N passed, N failed`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | testbenches of the top and the engine |
| `model/` | bit-true reference model and the case generator |
| `tests/cases/` | generated test cases (`make cases`) |
| `tests/models/` | SRAM simulation models with fault injection for the BIST tests |
| `tests/proofs/`, `tests/faults/` | proofs of timing exceptions and fault inputs of the project's own checks |
| `constraints/` | one SDC per mode and level |
| `flow/` | OpenROAD-flow-scripts configurations and Tcl hooks |
| `scripts/` | placed-design check, layout pictures |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, design review |
| `runs/` | table of runs, run records and layout pictures |

## Tools

The project needs the installed sign-off command `signoff` (the project's
sign-off: only SIGNOFF PASS at every level signs the design off), OpenROAD
and OpenROAD-flow-scripts (`FLOW_HOME`, default `/opt/orfs/flow`), Yosys,
Verilator 5, OpenSTA (`sta`), Python 3, GNU make, and the IHP SG13G2 kit with
its SRAM macros in `PDK_ROOT` (default `/opt/pdk`).

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: runs `.ci/run` (function checks, mutants, engine flow to placement with its checks, proofs, early sign-off at both levels) |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make function` | `signoff run --only lock,design,bench` at both levels |
| `make mutants` | `signoff run --only mutants` at both levels |
| `make engine-place` | engine through placement (`build/stx_engine/`) |
| `make top-place` | engine views, then the top through placement, with the timing report of each mode |
| `make check-placed` | the placed engine against the floorplan and scan targets |
| `make early` | `signoff run --early` on the engine's placed database and the top's synthesized netlist |
| `make coverage`, `make four-state`, `make scan-shift` | coverage at both levels, the four-state reset check, the scan shift simulation of the engine's chains |
| `make -j2 signoff` | both levels from a clean checkout to GDS (the engine with its post-route ECO), the top's views from the engine's sign-off extraction, a full `signoff run` of each level and the own scripts below; `build/signoff/verdicts/` holds each verdict, and the target fails unless all pass (about three hours on 15 cores) |
| `make -C flow/stx_engine finish`, `make -C flow/stx_engine eco` | the engine to GDS, then its post-route ECO on sign-off's parasitics |
| `make -C flow/stx_top finish` | the top to GDS with the engine's views |
| `make flat-timing`, `make flat-timing-fault` | both levels timed flat in sta with each level's sign-off parasitics, each mode and corner; the fault run must fail |
| `make supply-em-engine`, `make supply-em-top`, `make ir-check-engine`, `make ir-check-top` | supply EM at 1.25 times the current and IR of a level from its full sign-off run |
| `make supply-em-fault`, `make ir-check-fault` | the same checks on damaged inputs, which must fail |
| `make trunk-check-engine`, `make trunk-check-top`, `make trunk-check-fault` | drawn width and spacing of the core clock's trunk nets against twice the layer minimum, and its fault run |
| `make scan-shift-final`, `make four-state-final` | scan shift through every chain of the routed top with the engines' netlists, and the four-state check on the top's netlist |

The top's post-route ECO (`make -C flow/stx_top eco`) is not part of
`make signoff`: it broke two trunk nets in one attempt and did not converge
in the router in others (runs/top_route.rst).

`build/` holds every result and is never committed.
