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

![Top after routing, Metal2 to Metal5](runs/pictures/top_routed.png)

Release 1.8 has the function of release 1.6 and a new layout of both
levels for the antenna rule that sign-off does not show. Inside the engine
an antenna diode stands beside every SRAM input and input port, and within
5 um of the input pin of every gate behind an input port
(flow/common/block_diodes.tcl, 1,432 diodes). At the top each gate on an
engine output whose driver joins late has its diode within 5 um, on sites
that the placement keeps free for it (flow/stx_top/antennas.tcl, 240
diodes). The engine's core is derived for 52% with those diodes counted
(1,757.76 x 1,171.80 um, 310 rows), and the top's die follows it (3,609.60
x 2,657.34 um). Two scripted stages mend what the new layout brought: a
cell whose pin lay too close to the engine's clk trunk moves away
(flow/stx_engine/trunk_clear.tcl), and a notch between a top trunk and an
engine's clk pin is filled (flow/stx_top/trunk_pin_fill.tcl).

Release 1.8 is signed off. One `make -j2 signoff` from a clean checkout
of commit bd7f35a (the release build 1.8, build rel18, 226 minutes,
runs/signoff_build.rst) built both levels to GDS, the ECO'd top on them,
and ran the full sign-off of the engine, the top and the ECO'd top with
their records compared, and every own script. All three gave SIGNOFF PASS
and all 36 verdicts passed (runs/release_1_8_verdicts.txt). The release
runs (`signoff run --release`) of that build gave SIGNOFF PASS at all
three levels. To rebuild release 1.8, check out commit bd7f35a and run
`make -j2 signoff` there. CI (`make ci`) passed at commit ccaaabd,
the records of this build, with 29 of 29 in 806 s, and at 9bd9f38 in 749 s
(runs/ci.rst).

`make -j2 signoff` builds the engine (with its post-route ECO and the
trunk-clear stage), release 1.3's top on it, their sign-off and own
scripts, then the functional ECO of releases 1.4 to 1.6 on that routed top
(the patches in `eco/`, the layout script flow/stx_top_eco/eco.tcl), its
sign-off (signoff/stx_top_eco.toml) and the own scripts on the ECO'd top.
The ECO'd top is the delivered top.

| Figure (release build 1.8, rel18) | Engine (engine_full) | Top before the ECO (top_full) | ECO'd top (eco_full) |
|---|---|---|---|
| Sign-off, records compared | `SIGNOFF PASS stx_engine: 31 passed` | `SIGNOFF PASS stx_top: 32 passed` | `SIGNOFF PASS stx_top_eco: 33 passed` |
| Release run (`--release`) | `SIGNOFF PASS stx_engine: 31 passed` | `SIGNOFF PASS stx_top: 32 passed` | `SIGNOFF PASS stx_top_eco: 33 passed` |
| Setup slack, slow corner | +0.221 ns | +0.967 ns | +0.463 ns |
| Hold slack, fast corner | +0.058 ns | +0.128 ns | +0.127 ns |
| Flat across both levels, setup and hold (`make flat-timing`) | | +0.221, +0.058 ns | +0.221, +0.058 ns |
| Power at the workload | 36.935 mW (bench run `urban`) | 157.45 mW | 157.56 mW |
| Static IR drop, VDD and VSS (VDD at 1.25 times) | 0.037%, 0.034% (0.046%) | 0.722%, 0.708% (0.903%) | 0.724%, 0.714% (0.905%) |
| Supply EM, worst of the bar at 1.25 times | 0.360 | 0.591 (a Metal1 rail of VSS) | 0.597 (the same rail) |
| Antenna, diode or driver counted from the metal that joins it (limit 200, 220 may stand) | 10 markers on 1 gate, 200.2 | 20 markers on 2 gates, worst 201.1 | the same 20 |
| Diodes beside the gates they serve, none missing | 1,432 (`make block-diodes-engine`) | 240 (`make block-diodes-top`) | 240 |
| TopMetal2 wide-line spacing (TM2.bR) | | 0 markers | 0 markers |
| Routed utilization with macros (52% specified) | 51.83% (`make check-routed`, band 51.66 to 52.34%) | | |
| Cells placed; cell area | 32,665; 527,245 um2 | 16,590; 424,693 um2 | 16,928; 432,656 um2 |
| ECO: cells added; removed; start cells moved; nets rerouted | | | 413 (at most 600); 87; 0; 1,246 |
| Mutants: all modules; control | 27 of 30; 18 of 20 | 27 of 30; 15 of 20 | 27 of 30; 16 of 20 |
| Scan chains | 4 | 18 chains, 20,425 flops | 18 chains, 20,510 flops |

No ECO or metal-change script of the flow went unused on the new layout:
the engine's trunk-clear stage moved one cell (`input741`, 6_eco_trunk_clear.log),
the top's final report routed two nets again at double spacing and filled
one trunk notch, and the ECO's antenna round placed 12 diodes. scripts/diode_room.tcl,
a probe outside the build and CI, runs at commit 1eab336 and later.

The ECO'd top's setup slack (+0.463 ns, over its goal of 0.30) lies 0.5 ns
under the top's. Its worst paths run from the input port `stx_ready`
through the stream register's load enable. The ECO's new gates for the
stream's bits 7 to 0 hang on that enable: five on the output of the
inverter `_07601_` and four more on each of the buffers `fanout429`,
`fanout428` and `fanout427` behind it (sg13g2_buf_1, now at 8 loads each;
6_final.v of both tops). `_07601_` drives 73 fF in eco_full against 38 fF
in top_full, and the enable reaches the stream register about 0.5 ns later:
+0.463 ns at the new `stx_data[7]`, +0.534 ns at `stx_data[6]` and +0.543
ns at the old `stx_data[45]`, where the top's worst was +0.967 ns at
`stx_data[55]`. The ECO script's report on the edited database (6_eco.log)
read +1.320 ns on the worst path, since it times the edit with the top's
extraction, which holds no wire of the ECO's new connections. The slack is
met, and no repair was made.

Earlier releases, each rebuilt by `make -j2 signoff` at its commit:

| Release | What it changed | Commit | Record |
|---|---|---|---|
| 1.7 | antenna diodes inside the engine and at the top; left five top gates over 220 and the routed engine at 52.51% | 9f1e75b | runs/antennas_1_7.rst |
| 1.6 | the TAP holds BIST_STATUS running for two `tck` edges after the synchronized running falls | 5e5b60a | runs/eco_1_6.rst |
| 1.5 | three faults of release 1.4's top (a second `RESTART` while busy, a core reset before a BIST_STATUS capture, BIST_STATUS between running and done) | e443669 | runs/eco_1_5.rst |
| 1.4 | the functional ECO of release 1.3: the frame number in the end-of-column record's bits 7 to 0, `ID` 0x5354_5802 | e5bd207 | runs/eco_1_4.rst, runs/signoff_build.rst |
| 1.3 | the engine's core derived for 52% at 1.5:1 and the top's clock tree built from the placement | 6935d72 | runs/outline52.rst, runs/signoff_build.rst |
| 1.2 | clock gating in the engine | 36e8edd | runs/signoff_build.rst |

The routed engine and top are in runs/pictures/engine_routed.png and
runs/pictures/top_routed.png, the placed top, cells by unit, in
runs/pictures/top_placed.png, the engine's diodes in
runs/pictures/engine_diodes.png, and the ECO's cells in
runs/pictures/top_eco_cells.png and runs/pictures/top_eco_area.png.

## Targets and results

Figures are from the release build 1.8 (build rel18, commit bd7f35a,
runs/signoff_build.rst) unless another run is named; engine_full, top_full
and eco_full are its full sign-off runs, and the ECO'd top is the delivered
top.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 115 MHz (8.696 ns), 0.26 ns uncertainty, 5% derate | engine +0.221 ns; top +0.967 ns; ECO'd top +0.463 ns; flat across both levels +0.221 ns (all met) | engine_full, top_full, eco_full, `make flat-timing` |
| Hold, every corner | 50 ps uncertainty | engine +0.058 ns; top +0.128 ns; ECO'd top +0.127 ns; flat +0.058 ns (all met) | as above |
| Port skew at the port registers | within 0.5 ns of the mean (core clock), 0.6 ns (APB), 1.5 ns (JTAG), at every corner | top: core clock 0.161 ns, APB 0.047 ns, JTAG 0.064 ns at the slow corner, the worst corner; ECO'd top 0.168, 0.045 and 0.058 ns; by edge west link 0.064 ns, east stream 0.134 ns, north APB 0.047 ns | top_full, eco_full, `scripts/port_skew_edges.py` on top_full |
| Engine column time | at most 18,000 cycles | 17,214 cycles for 256 one-row segments (engine bench `onerow`) | engine_full |
| Top column time | at most 18,000 cycles | workload 16,734; burst of four worst-case columns 17,973; full latency 32,421 (top and ECO'd top) | top_full, eco_full |
| Engine size | estimate 14,000 cells, `UPPER_BOUNDS` 2 to 3 | 26,768 cells at P = 2 (kept), 35,670 at P = 3 before the clock gating; 26,855 by sign-off's count after synthesis and 32,665 placed and routed | runs/engine_synthesis.rst at 7ae0a88; engine_full |
| Top size | estimate 12,000 own cells | 11,832 after synthesis, 16,590 placed and routed (with repair, hold, tree and port buffers and diodes), 424,693 um2; ECO'd top 12,132 and 16,928, 432,656 um2 | top_full, eco_full |
| Engine floorplan | 1.5:1 at 52% utilization | 1,757.76 x 1,171.80 um core, 1.50:1, derived with the antenna diodes; 51.83% routed (`make check-routed`, band 51.66 to 52.34%); die 2.084 mm2 against the 2.115 mm2 goal | engine_full |
| Top floorplan | near 1.4:1, engines 2x2, channels at most 25 um | 3,609.60 x 2,657.34 um (9.59 mm2 against the 9.73 mm2 goal), 1.36:1, 24 um channels, 245 um spine with a region for each unit | top_full |
| Mutants | 85% of 30, 70% of 20 in control | engine 27 of 30, 18 of 20; top 27 of 30, 15 of 20; ECO'd top 27 of 30, 16 of 20 | engine_full, top_full, eco_full |
| Coverage | 90% of lines and branches | engine 100% of lines, 100% of branches; top 100%, 99.195%; ECO'd top 100%, 99.366% | engine_full, top_full, eco_full |
| Power at the peak workload | grid sized for 150 mW | engine 36.935 mW while busy in the bench run `urban` (goal at most 44.0 mW); top 157.45 mW and ECO'd top 157.56 mW at the workload (goal at most 187 mW), all four engines busy on two columns each, with each engine at its own figure | engine_full, top_full, eco_full (runs/power.rst) |
| Static IR drop | 0.8% a level at the workload (2% at 1.25 times for both) | engine 0.037% (0.046% at 1.25 times); top 0.722% VDD, 0.708% VSS (0.903% at 1.25 times against the top's 1.0% share); ECO'd top 0.724%, 0.714% (0.905%) | `make ir-check-engine`, `make ir-check-top`, verdict `eco-ir-check-top` |
| Supply EM | under 35% of the LEF DC limit at 1.25 times the current | engine worst 0.360 of the bar; top worst 0.591 (a Metal1 rail of VSS), TopMetal2 at the taps 0.284; ECO'd top 0.597 | `make supply-em-engine`, `make supply-em-top`, `make em-ir-report`, verdict `eco-supply-em-top` |
| Clock trunks | double width, double spacing | engine met, 1 net and 124 shapes; top met, 9 nets and 210 shapes; ECO'd top 9 nets and 212 shapes | `make trunk-check-engine`, `make trunk-check-top`, verdict `eco-trunk-check-top` |
| Scan | every chain shifts | engine 4 chains; top 18 chains through the engines' chains, 20,425 flops; ECO'd top 20,510 flops | `make scan-shift` (CI); `make scan-shift-final` |
| Memory BIST on the final netlists | all 20 macros pass over JTAG at 115 MHz | all 20 pass at three corners with sign-off delays written in, on the top and the ECO'd top; one fault per macro type reported at its own engine and macro | `make bist-final` (runs/bist_final.rst), verdict `eco-bist-final` |
| DRC, LVS | clean, no waiver | engine: DRC 0, LVS pass; top and ECO'd top: DRC pass (engines as black boxes, judged by their own run), LVS pass with the engine's GDS, routing and antenna pass | engine_full, top_full, eco_full |
| Antenna rule with a diode or driver counted from the metal that joins it | the kit's limit of 200 (a ratio up to 220 may stand) | engine 10 markers on 1 gate at 200.2; top and ECO'd top 20 markers on 2 gates, worst 201.1; none over 220 | `make antenna-strict-engine`, `make antenna-strict-top`, verdict `eco-antenna-strict-top` |

## Closed and open

Closed: the specification and interface, the reference model and cases, the
RTL of both levels (the engine's frozen at 901508e and changed for power
after release 1.1 with the same output in every cycle, with an independent
review, doc/design_review.rst R28 to R34; the top's changed after
the freeze for the row-0 flag copies and the per-engine load banks, with an
independent review, R20 to R27), both testbenches with
the mutant bars and coverage met at both levels, the four-state reset check,
one SDC per mode and level, both levels to GDS with every sign-off check
passing, flat timing across both levels, supply EM and IR at 1.25 times, the
memory BIST simulation on the final netlists, the hand-off views (`make
views`), the EM and IR report (`make em-ir-report`) and the trunk rule at
both levels. The trunk rule at the top was met at its two causes: the
router's tapering of non-default nets near pins, undone by
flow/stx_top/trunk_widen.tcl after the router's last pass, and the
obstruction over the engine's `clk` pin in its abstract, which now has a
keep-out (flow/stx_top/clock_pin_keepout.py); the trunk cells were also
moved clear of the grid's via stacks (runs/top_route.rst, builds r15 and
r16). Since commit 36e8edd the widening also snaps every trunk patch to the
manufacturing grid, after the router drew one off-grid patch in build rel12
(runs/power.rst).

Release 1.3 closed the engine's utilization (52.15% against 52%, row
`engine_core` closed; engine_full of build rel14, commit 6935d72), the port
skew of the derived outline with its margins by edge (0.194 ns on the core
clock and 0.050 ns on the APB clock, top_full of rel14), doc/design_review.rst R35 to R38 from the outline's
review (runs/outline_review.rst), and the top's post-route ECO, which the
top no longer needs and which was removed (row `top_eco` closed,
runs/outline52.rst).

Open (signoff/pending): the engine's cell count. The engine is 91% over
its cell estimate with the same function, 26,768 cells after synthesis
against 14,000 (runs/engine_synthesis.rst at 7ae0a88), and 26,855 after
synthesis and 32,665 placed and routed in release 1.8 (engine_full of
rel18; row `engine_cells`, whose text took these figures after the build), so its
core is larger than the plan's and the top with it. The antenna faults that
sign-off does not show are measured by the project's own check (`make
antenna-strict-engine`, `make antenna-strict-top`); in release 1.8 it marks
no gate over 220 at either level (the probes of releases 1.1 to 1.4 are in
runs/antenna_strict.rst).

Two builds of one commit are equal at every stage since commit ba4d905
(runs/repeatability.rst). The release build 1.8 gave the top netlist of the
development build s20 and the same sign-off figures (runs/signoff_build.rst).

Release 1.4 (the ECO, runs/eco_1_4.rst) closed the top's repeatability
(ba4d905), the frame number and ID in the specification (8d0680e), the
patches and their bench and mutant runs (68014ef, 237313d, 4c699c4; `make
eco-function`, `make eco-mutants`), the ECO's review (doc/design_review.rst
R39 to R50; R41, R44 and R48 closed in part), the ECO's hold goal (a tap
buffer at the clock gate for new leaves, 1e27bf7, after a first run at
+0.0375 ns), its record row, the own scripts on the ECO'd top, and CI within
its 20-minute aim (1,084 s with the steps in four lanes, runs/ci.rst). The
stricter antenna probe on the release build's ECO'd top marks no net that
the ECO touched (runs/antenna_strict.rst). Release 1.4's scan chains are
longer than release 1.3's in two chains (doc/specification.rst, Scan).

Weaknesses found and not removed: the port skew by edge comes from a report
script, not from a check. The trunk widening (at the top, and since
commit 2e10740 in the engine) draws wider wires where the router left narrow
ones. A signal net that the trunk check then finds too close is routed again.
That works only in a session that has not routed the design: the top does it
again in its final report's session, and the engine in its trunk-clear
stage after the post-route ECO, each under a rule of double spacing. A net
whose own pin lies beside a trunk can't be routed apart: the engine's
trunk-clear stage moves that pin's cell at least 2 um from the close point
(`input741` in release 1.8), and at the top a notch between a trunk and an
engine's `clk` pin is filled (flow/stx_top/trunk_pin_fill.tcl). The trunk check
and sign-off's DRC judge what is left. The trunk cells keep 4 um from the grid's
via stacks, a margin taken from one build (r15), not derived. The survivors
of the top's mutant runs are argued unobservable from the RTL and the
specification, without a proof (runs/ci.rst). So are two survivors of the
engine's mutant run on the gated registers (a lost reset on a register that
is always loaded before it is read, doc/design_review.rst R28).
The mutants that survive sign-off's draw on the ECO'd top (3 of 30 over all
modules, 4 of 20 in control, eco_full of rel18) lie in the engine's memory
BIST, pass and backtrace units, the SRAM wrapper and the first stage of the
control's restart synchronizer (runs/signoff_build.rst).
Not tested (runs/eco_1_6.rst, eco/README_tb.rst): the reroute rounds of
flow/stx_top_eco/eco_finish.tcl have not run on a database with violations,
since every first route of the ECO was clean. At the top no BIST_STATUS
capture falls in the first 5 `tck` cycles after a run ends with a request
waiting (the TAP status bench checks every edge there). A core reset with a
BIST request open, `scan_mode` high, metastable values and `tck` periods
other than 50 ns at the top are not tested.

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
Verilator 5, OpenSTA (`sta`), z3 (the ECO plan), Python 3 with the KLayout module, GNU make, and the IHP SG13G2 kit with
its SRAM macros in `PDK_ROOT` (default `/opt/pdk`). KLayout (`klayout`) runs
the antenna and TopMetal2 checks with the kit's deck, and the pictures in
runs/pictures need Python's matplotlib (`python3 -m pip install
matplotlib`), which CI does not use.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: runs `.ci/run` (function checks, mutants, engine flow to placement with its checks, proofs, early sign-off at both levels) |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make function` | `signoff run --only lock,design,bench` at both levels |
| `make mutants` | `signoff run --only mutants` at both levels |
| `make engine-place` | engine through placement (`build/stx_engine/`) |
| `make top-place` | engine views, then the top through placement, with the timing report of each mode |
| `make check-placed` | the placed engine against the floorplan and scan targets: the core at the derived 1,757.76 x 1,171.80 um to half a site and half a row, utilization 49.35 to 50.03% placed (runs/check_placed_bands.rst, runs/antennas_1_8.rst) |
| `make check-placed-fault` | the same check on three faulty engines (macro turned, core one site narrower, cells worth 1% of the core removed), each of which must fail |
| `make check-routed` | the routed engine (6_eco.odb) against the same targets, utilization 51.66 to 52.34%; a verdict of `make signoff` |
| `make early` | `signoff run --early` on the engine's placed database and the top's synthesized netlist |
| `make coverage`, `make four-state`, `make scan-shift` | coverage at both levels, the four-state reset check, the scan shift simulation of the engine's chains |
| `make -j2 signoff` | both levels from a clean checkout to GDS (the engine with its post-route ECO), the top's views from the engine's sign-off extraction, a full `signoff run` of each level and the own scripts below; `build/signoff/verdicts/` holds each verdict, and the target fails unless all pass (226 minutes for the release build 1.8, beside its three release runs; 206 for the release build 1.6, beside CI and a release run; 124 minutes on 15 cores for the release build 1.3, shared in part with a CI run, its release runs and an antenna probe; 103 for the release build 1.2; 259 for the release build 1.1, shared with other runs; 129 for the release build 1.0; runs/signoff_build.rst) |
| `make -C flow/stx_engine finish`, `make -C flow/stx_engine eco` | the engine to GDS, estimating wires with flow/stx_engine/setRC.tcl from a run-time copy of the platform in `build/stx_engine/platform/`, then its post-route ECO on sign-off's parasitics |
| `make power-estimate POWER_STAGE=4_cts`, `make power-estimate-fault` | the engine's power by group and unit on a stage database before routing, from placement parasitics and the urban run's pin activity that a sign-off power run simulates for that database (build/power/, runs/power.rst), and its fault run |
| `make tap-status`, `make tap-status-fault` | the TAP's BIST status on the patched RTL with its synchronizer bits taking a change on different `tck` edges and with core resets in every state (tests/tap_status/, eco/README_tb.rst), and a fault run that must fail |
| `make lockstep`, `make lockstep-fault` | the engine against release 1.1's engine RTL (written from git into build/) in one bench, every output compared in every cycle, and a fault run that must fail (runs/engine_gating_review.rst) |
| `make -C flow/stx_engine report_stage STAGE=4_cts` | the flow's setup and hold at each corner on an engine stage database, with the wire figures of the run-time platform |
| `make -C flow/stx_top finish` | the top to GDS with the engine's views, estimating wires with flow/stx_top/setRC.tcl from a run-time copy of the platform in `build/platform/` |
| `make flat-timing`, `make flat-timing-fault` | both levels timed flat in sta with each level's sign-off parasitics, each mode and corner; the fault run must fail |
| `make supply-em-engine`, `make supply-em-top`, `make ir-check-engine`, `make ir-check-top` | supply EM at 1.25 times the current and IR of a level from its full sign-off run |
| `make supply-em-fault`, `make ir-check-fault` | the same checks on damaged inputs, which must fail |
| `make em-ir-report`, `make em-ir-report-fault` | for each level and rail, the worst segment and via on every layer, the static drop against the level's share, the current of each feed point and a drop map, from both full sign-off runs (`build/em_ir/`, runs/em_ir.rst); the fault run on a cut and a missing input must fail |
| `make fault-cases` | cuts the drop and supply EM cases of the sign-off faults from the engine's full run (tests/cases/README.rst) |
| `make trunk-check-engine`, `make trunk-check-top`, `make trunk-check-fault` | drawn width and spacing of the core clock's trunk nets against twice the layer minimum, and its fault run |
| `make trunk-snap`, `make trunk-snap-fault` | the trunk widening's snap of patches to the manufacturing grid on a one-net block (tests/trunk_snap/), and its fault run on a copy without the snap (both in `make ci`) |
| `make clock-pin-keepout-fault` | the keep-out that the engine's abstract gets at its `clk` pin (flow/stx_top/clock_pin_keepout.py) on the routed engine, and on a copy with another net's wire in the hole, which must fail |
| `make rc-fit LEVEL=... RC_ODB=... RC_SPEF=... [RC_SIGTYPE=CLOCK] [RC_FIT_ARGS=--resistance]`, `make rc-fit-fault` | wire capacitance or resistance per routing layer fitted to a routed level's sign-off extraction (the figures of flow/stx_engine/setRC.tcl and flow/stx_top/setRC.tcl), and its fault run |
| `make antenna-strict-engine`, `make antenna-strict-top`, `make antenna-strict-fault` | the antenna rule with a diode or driver counted only from the metal that joins it, on the merged GDS (a copy of the kit's deck made at run time, scripts/antenna_strict.py): fails on a cumulative metal ratio over 220 (limit 200) or any other antenna marker; the fault run takes tests/cases/antenna_strict (in `make ci`); verdicts of `make signoff` |
| `make topmetal-check-top`, `make topmetal-check-fault` | TopMetal2 lines wider than 5 um kept 5 um from their neighbours over runs of more than 50 um (TM2.bR, scripts/topmetal_check.py), and its fault run on tests/cases/topmetal (in `make ci`); a verdict of `make signoff` |
| `make block-diodes-engine`, `make block-diodes-fault` | a diode beside every SRAM input and input port of the engine and within 5 um of the input pin of every gate behind an input port (scripts/block_diodes_check.tcl), and its fault run on the engine's global placement (in `make ci`); a verdict of `make signoff` |
| `make block-diodes-top`, `make block-diodes-top-fault` | a diode within 5 um of the input pin of every gate of the top on an engine output whose driver joins late, and its fault run on the top after the clock tree, before the diodes; verdicts of `make signoff` |
| `make engine-diode-picture` | the engine's antenna diodes over its SRAMs (runs/pictures/engine_diodes.png) |
| `make routed-pictures`, `make top-placed-picture` | the routed levels' pictures (Metal2 to Metal5) and the placed top's, cells by unit, in runs/pictures |
| `make scan-shift-final`, `make four-state-final` | scan shift through every chain of the routed top with the engines' netlists, and the four-state check on the top's netlist |
| `make views`, `make views-check`, `make views-fault` | the hand-off views of both levels in `build/views/` (GDS, LEF, Liberty and SPEF at each corner, netlists with and without physical-only cells, one standalone SDC per mode), each read back by openroad, sta and klayout, as part of `make signoff`, with a fault run that must fail |
| `python3 scripts/port_skew_edges.py PORT_REGISTERS RUN` | the top's port skew split by edge interface (west link, east stream, north APB), from the port registers that the flow lists (`build/stx_top/reports/ihp-sg13g2/stx_top/base/port_registers.tsv`) and a sign-off run's clock arrivals; a report, not a check |
| `make integration-tables`, `make integration-tables-fault` | the generated tables of doc/integration.rst and doc/specification.rst (`doc/generated/`), from the final databases, the views and the top's sign-off run, and a fault run of its supply-current sum, which must fail |

The top has no post-route ECO. Its earlier ECO target was never part of
`make signoff` (on build r5b its detailed route left two trunk nets open,
and on build r11 it rewrote 26 clock nets, runs/top_route.rst), and since
the top's clock tree was built from the placement of its port registers
(commit d41cf24) the top's own flow meets setup and hold with room at
sign-off, so the target was removed (commit 709b902). The engine keeps its
ECO as a stage of `make signoff`.

`build/` holds every result and is never committed.
