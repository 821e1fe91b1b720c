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

![Top after placement, cells coloured by unit](runs/pictures/top_placed.png)

The design is not signed off. One `make -j2 signoff` from a clean checkout
(commit 20be578, runs/signoff_build.rst) built both levels to GDS. The
engine passes its full sign-off run (SIGNOFF PASS, 31 checks), with its
power taken at the top's peak workload. The top, with each unit placed in a
region of the spine along the data flow, passes DRC, LVS, antenna, routing,
power, IR drop, equivalence and its other checks, 29 in all, but misses
setup by 0.18 ns at 21 link inputs behind hold cells, slew at 4 pins and
fanout at 5 clock buffers (signoff/pending).

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 115 MHz (8.696 ns), 0.26 ns uncertainty, 5% derate | engine +0.016 ns (met); top -0.1765 ns on 21 of 9,553 endpoints, the link inputs behind hold cells (open); flat across both levels -0.346 ns on the same paths (open) | engine_full, top_full and `make flat-timing` of the full build at 20be578 (runs/signoff_build.rst) |
| Hold, every corner | 50 ps uncertainty | engine +0.054 ns (met); top +0.077 ns (met); flat +0.024 ns (met) | as above |
| Engine column time | at most 18,000 cycles | 17,214 cycles for 256 one-row segments (engine bench `onerow`) | engine_full of the full build at 20be578 |
| Top column time | at most 18,000 cycles | workload 16,734; burst of four worst-case columns 17,973; full latency 32,421 | `make ci` at 8085a9c (runs/ci.rst) |
| Engine size | estimate 14,000 cells, `UPPER_BOUNDS` 2 to 3 | 26,768 cells at P = 2 (kept), 35,670 at P = 3 | runs/engine_synthesis.rst at 7ae0a88 |
| Top size | estimate 12,000 own cells | 11,832 after synthesis, 17,436 placed and routed (with repair, hold, tree and port buffers and diodes), 444,533 um2 | top_full of the full build at 20be578 |
| Engine floorplan | 1.5:1 at 52% utilization | 1,770 x 1,179 um core, 1.50:1, 52.2% routed; die 2.11 mm2 against the 2.115 mm2 goal | engine_full of the full build at 20be578 |
| Top floorplan | near 1.4:1, engines 2x2, channels at most 25 um | 3,634.56 x 2,672.46 um (9.71 mm2 against the 9.73 mm2 goal), 1.36:1, 24 um channels, 245 um spine with a region for each unit | top_full of the full build at 20be578 (runs/top_route.rst, runs/pictures/top_placed.png) |
| Mutants | 85% of 30, 70% of 20 in control | engine 26 of 30, 19 of 20; top 27 of 30, 14 of 20 | `make ci` at 8085a9c; engine_full and top_full of the full build at 20be578 |
| Coverage | 90% of lines and branches | engine 100% of lines, 100% of branches; top 100%, 99.35% | `make ci` at 8085a9c; engine_full and top_full of the full build at 20be578 |
| Power at the peak workload | grid sized for 150 mW | engine 52.19 mW while busy in the bench run `urban` (31.72 mW over the whole `onerow` run); top 219.6 mW at its workload, all four engines busy on two columns each, with each engine at 52.19 mW | engine_full and top_full of the full build at 20be578 (runs/engine_power.rst, runs/em_ir.rst) |
| Static IR drop | 0.8% a level at the workload (2% at 1.25 times for both) | engine 0.047%; top 0.782% VDD, 0.764% VSS at 219.6 mW (0.977% at 1.25 times against the top's 1.0% share) | top_full of the full build at 20be578; `make ir-check-top`, `make em-ir-report` (runs/em_ir.rst) |
| Supply EM | under 35% of the LEF DC limit at 1.25 times the current | engine worst 0.50 of the bar; top worst 0.465 (TopMetal2 at the south middle tap), Metal1 rails 0.426 | `make supply-em-engine`, `make supply-em-top` in the full build at 20be578 (runs/em_ir.rst) |
| Clock trunks | double width, double spacing | engine 0.40 um wide, 0.495 um from its neighbours (met); top: 31 shapes on six trunk nets narrower or closer than the rule (open) | `make trunk-check-engine`, `make trunk-check-top` in the full build at 20be578 |
| Scan | every chain shifts | engine 4 chains; top 18 chains through the engines' chains, 20,425 flops | `make scan-shift`; `make scan-shift-final` in the full build at 20be578 |
| Memory BIST on the final netlists | all 20 macros pass over JTAG at 115 MHz | all 20 pass at three corners with sign-off delays written in; one fault per macro type reported at its own engine and macro | `make bist-final` in the full build at 20be578 (runs/signoff_build.rst, runs/bist_final.rst) |
| DRC, LVS | clean, no waiver | engine: DRC 0, LVS pass; top: DRC pass (engines as black boxes, judged by their own run), LVS pass with the engine's GDS, routing and antenna pass | engine_full and top_full of the full build at 20be578 |

## Closed and open

Closed: the specification and interface, the reference model and cases, the
RTL of both levels (the engine's frozen at 901508e; the top's changed after
the freeze for the row-0 flag copies and the per-engine load banks, with an
independent review, doc/design_review.rst R20 to R27), both testbenches with
the mutant bars and coverage met at both levels, the four-state reset check,
one SDC per mode and level, the engine to GDS with SIGNOFF PASS at its peak
workload power, the engine abstract's pin antenna data, the top's unit
regions, its hold and capacitance, the memory BIST simulation on
the final netlists, the hand-off views (`make views`) and the EM and IR
report (`make em-ir-report`), each passing in the full build.

Open (signoff/pending; figures from the full build at 20be578 unless a build is named): the top's setup at the link inputs (hold cells on
the port paths against the ports' 0.0 ns minimum input delay), 4 slew pins
on the `scan_mode` port buffer's net and 5 clock buffers over the fanout
limit, the trunk rule on 31 shapes at the trunk buffers and the engines'
clk pins, and flat timing on the same link paths. The top's post-route ECO
(`make -C flow/stx_top eco`, which keeps resized clock sinks and routes
their leaf nets again) met setup and hold on the full build's top (run r5b_eco_full,
commit b865934), but its route left two trunk nets open, so it is not part of `make signoff`
(runs/top_route.rst). A stricter copy of the kit's antenna deck marks 214
places on build v2, all traced (runs/antenna_strict.rst). The engine is 91%
over its cell estimate with the same function (runs/engine_synthesis.rst),
so its core is larger than the plan's and the top with it. Release 1.0 is
not signed off, and no release run was made.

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
| `make -j2 signoff` | both levels from a clean checkout to GDS (the engine with its post-route ECO), the top's views from the engine's sign-off extraction, a full `signoff run` of each level and the own scripts below; `build/signoff/verdicts/` holds each verdict, and the target fails unless all pass (138 minutes on 15 cores, runs/signoff_build.rst) |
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

The top's post-route ECO (`make top-eco`, `make -C flow/stx_top eco`) is
not part of `make signoff`: on build r5b it met setup and hold, but its
detailed route left two trunk nets open (runs/top_route.rst).

`build/` holds every result and is never committed.
