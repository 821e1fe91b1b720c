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
views, with wire estimates fitted to its own extraction, and passes DRC,
LVS, antenna, power, IR drop, equivalence and function in its full sign-off
run, which fails on setup (-0.611 ns at four endpoints), hold (-0.153 ns at
scan-data endpoints) and slew and capacitance on a few long nets
(signoff/pending, runs/top_route.rst). The engine RTL is frozen at commit
901508e. The top's prefix builder and loader were changed after it for
findings R20 and R21 of doc/design_review.rst, and the top has not yet been
rebuilt with them.

![Top after routing](runs/pictures/top_routed.png)

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 115 MHz (8.696 ns), 0.26 ns uncertainty, 5% derate | engine +0.016 ns (met); top -0.611 ns on 4 endpoints (open, best of four approaches); flat across both levels -0.906 ns (open) | engine_full and top_full sign-off runs at 8c345f4; `make flat-timing` (runs/engine_route.rst, runs/top_route.rst) |
| Hold, every corner | 50 ps uncertainty | engine +0.054 ns (met); top -0.153 ns at 65 scan-data endpoints (open); flat -0.200 ns (open) | as above |
| Engine column time | at most 18,000 cycles | 17,214 cycles for 256 one-row segments (engine bench `onerow`) | engine_full sign-off run |
| Top column time | at most 18,000 cycles | workload 16,734; burst of four worst-case columns 17,973; full latency 32,421 | `make ci` at 0cf7c62 |
| Engine size | estimate 14,000 cells, `UPPER_BOUNDS` 2 to 3 | 26,768 cells at P = 2 (kept), 35,670 at P = 3 | runs/engine_synthesis.rst at 7ae0a88 |
| Top size | estimate 12,000 own cells | 10,674 after synthesis, 16,088 routed (with repair, hold, tree and port buffers and diodes) | runs/top_placement.rst at 901508e; top_full sign-off run (runs/top_route.rst) |
| Engine floorplan | 1.5:1 at 52% utilization | 1,770 x 1,179 um core, 1.50:1, 52.2% routed | engine_full sign-off run |
| Top floorplan | near 1.4:1, engines 2x2, channels at most 25 um | 3,635 x 2,627 um, 1.38:1, 24 um channels, 200 um spine | runs/top_route.rst |
| Mutants | 85% of 30, 70% of 20 in control | engine 26 of 30, 19 of 20; top 28 of 30, 14 of 20 | `make ci` at 0cf7c62 |
| Coverage | 90% of lines and branches | engine 100% of lines, 100% of branches; top 100%, 99.35% | `make coverage` at 5807331; sign-off runs |
| Power | grid sized for 150 mW | engine 31.7 mW (bench run `onerow`); top 136.9 mW at the workload, with each engine at 31.72 mW | engine_full and top_full sign-off runs |
| Static IR drop | 0.8% a level at the workload (2% at 1.25 times for both) | engine 0.047%; top 0.559% (0.699% at 1.25 times) | engine_full and top_full sign-off runs; `make ir-check-engine`, `make ir-check-top`; runs/em_ir.rst |
| Supply EM | under 35% of the LEF DC limit at 1.25 times the current | engine worst 0.50 of the bar; top worst 0.874 (a Metal1 rail in the spine), TopMetal2 at the taps 0.29, TopVia2 0.13, engines' TopMetal1 straps 0.17 | `make supply-em-engine`, `make supply-em-top` on those runs; runs/em_ir.rst |
| Clock trunks | double width, double spacing | engine trunk measures 0.40 um wide, 0.495 um from its neighbours (met); top: 32 shapes on seven trunk nets narrower or closer than the rule (open) | `make trunk-check-engine`, `make trunk-check-top` |
| Scan | every chain shifts | engine 4 chains; top 18 chains through the engines' chains, 19,842 flops | `make scan-shift`, `make scan-shift-final` |
| DRC, LVS | clean, no waiver | engine: DRC 0, LVS pass; top: DRC pass (engines as black boxes, judged by their own run), LVS pass with the engine's GDS, router 0 violations, antenna pass | engine_full and top_full sign-off runs |

## Closed and open

Closed: the specification and interface, the reference model and cases, the
RTL of both levels (the engine's frozen at 901508e), both testbenches with the mutant
bars and coverage met at both levels, the four-state reset check, one SDC
per mode and level, the engine to GDS with SIGNOFF PASS, the top to GDS with
its full sign-off run (DRC, LVS, antenna, equivalence and RTL comparison
pass), its clock slew, IR drop and supply EM at the six taps, and the scan
shift of every chain of the routed top.

Open (signoff/pending): the top's setup, hold, slew and capacitance misses.
Their first cause was the platform's wire capacitance (Metal5 0.086 fF/um
against about 0.23 extracted); the top's flow now estimates with figures
fitted to its own extraction (`make rc-fit`, flow/stx_top/setRC.tcl), which
took setup from -0.953 to -0.611 ns, slew misses from 83 to 8 and
capacitance misses from 43 to 20. The repairs after global routing, which
would see the rest, stop in their incremental route (GRT-0232), and the
top's post-route ECO has not routed without breaking the trunk, so they are
left out and hold is 0.153 ns short at scan-data paths. Five approaches to
the top's setup are recorded in runs/top_route.rst: margins of 20%, Metal5
at 0.25 fF/um ahead of the repairs after global routing, the post-route
ECO, the fitted estimates, and the repairs in a hook after global routing
(stopped at once with EST-0104). Flat timing shows the same top paths, and
the trunk rule misses on 32 shapes of the top's trunk near its buffers and
the engines' clock pins. A stricter copy of the kit's antenna deck, beyond
sign-off's antenna check (which passes), marks 98 places above a ratio of
220 in the top's GDS, the highest 370; they are not yet traced. The engine is 91% over its cell estimate with the
same function (runs/engine_synthesis.rst), so its core is larger than the
plan's and the top with it.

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
| `scripts/` | own checks (placed design, scan shift, four-state, supply EM, IR, trunk rule, flat timing), the wire capacitance fit, layout pictures |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, design review |
| `runs/` | table of runs, run records and layout pictures |

## Tools

The project needs the installed sign-off command `signoff` (the project's
sign-off: only SIGNOFF PASS at every level signs the design off), OpenROAD
and OpenROAD-flow-scripts (`FLOW_HOME`, default `/opt/orfs/flow`), Yosys,
Verilator 5, OpenSTA (`sta`), Python 3 with the KLayout module, GNU make, and the IHP SG13G2 kit with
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
| `make -C flow/stx_top finish` | the top to GDS with the engine's views, estimating wires with flow/stx_top/setRC.tcl from a run-time copy of the platform in `build/platform/` |
| `make flat-timing`, `make flat-timing-fault` | both levels timed flat in sta with each level's sign-off parasitics, each mode and corner; the fault run must fail |
| `make supply-em-engine`, `make supply-em-top`, `make ir-check-engine`, `make ir-check-top` | supply EM at 1.25 times the current and IR of a level from its full sign-off run |
| `make supply-em-fault`, `make ir-check-fault` | the same checks on damaged inputs, which must fail |
| `make em-ir-report`, `make em-ir-report-fault` | for each level and rail, the worst segment and via on every layer, the static drop against the level's share, the current of each feed point and a drop map, from both full sign-off runs (`build/em_ir/`, runs/em_ir.rst); the fault run on a cut and a missing input must fail |
| `make fault-cases` | cuts the drop and supply EM cases of the sign-off faults from the engine's full run (tests/cases/README.rst) |
| `make trunk-check-engine`, `make trunk-check-top`, `make trunk-check-fault` | drawn width and spacing of the core clock's trunk nets against twice the layer minimum, and its fault run |
| `make rc-fit LEVEL=... RC_ODB=... RC_SPEF=...`, `make rc-fit-fault` | wire capacitance per routing layer fitted to a routed level's sign-off extraction (the figures of flow/stx_top/setRC.tcl), and its fault run |
| `make scan-shift-final`, `make four-state-final` | scan shift through every chain of the routed top with the engines' netlists, and the four-state check on the top's netlist |
| `make views`, `make views-check`, `make views-fault` | the hand-off views of both levels in `build/views/` (GDS, LEF, Liberty and SPEF at each corner, netlists with and without physical-only cells, one standalone SDC per mode), each read back by openroad, sta and klayout, as part of `make signoff`, with a fault run that must fail |
| `make integration-tables`, `make integration-tables-fault` | the generated tables of doc/integration.rst and doc/specification.rst (`doc/generated/`), from the final databases, the views and the top's sign-off run, and a fault run of its supply-current sum, which must fail |

The top's post-route ECO (`make -C flow/stx_top eco`) is not part of
`make signoff`: it broke two trunk nets in one attempt and did not converge
in the router in others (runs/top_route.rst).

`build/` holds every result and is never committed.
