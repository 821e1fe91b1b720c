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

Release 1.8 changes the layout of both levels for the antenna rule that
sign-off does not show, and not their function. Inside the engine an
antenna diode stands beside every SRAM input and input port, and within
5 um of the input pin of every gate behind an input port
(flow/common/block_diodes.tcl, 1,432 diodes). At the top each gate on an
engine output whose driver joins late has its diode within 5 um, on sites
that the placement keeps free for it (flow/stx_top/antennas.tcl). The
engine's core is derived for 52% with those diodes counted (1,757.76 x
1,171.80 um, 310 rows), and the top's die follows it (3,609.60 x 2,657.34
um). Two scripted stages mend what the new layout brought: a cell whose pin
lay too close to the engine's clk trunk moves away
(flow/stx_engine/trunk_clear.tcl), and a notch between a top trunk and an
engine's clk pin is filled (flow/stx_top/trunk_pin_fill.tcl). The own
checks of release 1.7 stay (`make antenna-strict-engine`, `make
antenna-strict-top`, `make topmetal-check-top`, `make block-diodes-engine`)
and `make block-diodes-top` is new. Build s20 (runs/antennas_1_8.rst) is a
development build, its stages partly started by hand; each level's
sign-off ran with `--record`, so no run has yet compared the renewed
records, and no `make -j2 signoff` from a clean checkout of release 1.8 has
run.

| Figure | Release 1.8: build s20, engine and top at commits 94e0f5a to ce8ff99 (runs engine_full, top_full, eco_full and the own scripts on them) |
|---|---|
| Sign-off | engine `SIGNOFF PASS stx_engine: 30 passed`; top `SIGNOFF PASS stx_top: 31 passed`; ECO'd top `SIGNOFF PASS stx_top_eco: 32 passed` (each with `--record`) |
| Setup slack, slow corner: engine; top; ECO | +0.221 ns; +0.967 ns; +0.463 ns |
| Hold slack, fast corner: engine; top; ECO | +0.058 ns; +0.128 ns; +0.127 ns |
| Power at the workload: engine; top; ECO'd top | 36.935 mW; 157.45 mW; 157.56 mW |
| Engine core and routed utilization with macros (52% specified) | 1,757.76 x 1,171.80 um; 51.83% (`make check-routed`, band 51.66 to 52.34%) |
| Flat timing across both levels: top; ECO'd top (setup, hold) | +0.221, +0.058 ns; +0.221, +0.058 ns (`make flat-timing`) |
| Static IR drop, VDD and VSS (VDD at 1.25 times); supply EM: top; ECO'd top | 0.722%, 0.708% (0.903%), 0.591 of the bar; 0.724%, 0.714% (0.905%), 0.597 (Metal1 rails of VSS); engine 0.037% and 0.332 |
| Antenna, diode or driver counted from the metal that joins it (limit 200, 220 may stand) | engine 1 gate at 200.2; top 2 gates, worst 201.1; ECO'd top the same; none over 220 |
| Diodes | engine 1,432 beside its SRAM inputs, ports and gates behind ports, none missing; top 240 within 5 um of the gates on late-joined engine outputs, none missing |
| TopMetal2 wide-line spacing (TM2.bR) | top and ECO'd top 0 markers |
| ECO: cells added; removed; start cells moved; mutants | 413 (at most 600); 87; 0; 27 of 30 and 16 of 20 |
| Scan chains of the top and the ECO'd top | 18 chains, 20,510 flops |
| CI | 29 of 29 at 851ca9d in 683 s, alone on the machine; at ce8ff99 in 2,035 s beside the sign-off runs (runs/ci.rst) |

No ECO or metal-change script of the flow went unused on the new layout:
the engine's trunk-clear stage moved one cell, the top's final report
routed two nets again at double spacing and filled one trunk notch, and the
ECO's finish placed 12 diodes. scripts/diode_room.tcl, a probe outside the
build and CI, runs at commit 1eab336 and later.

Open in release 1.8: a `make -j2 signoff` from a clean checkout of its
final commit, which would also compare the renewed records of all three
levels. The ECO'd top's setup slack
(+0.463 ns, over its goal of 0.30) lies 0.5 ns under the top's: its worst
path runs from the input port `stx_ready` to the ECO's new register
`u_stream_tx.stx_data[7]` (eco_full); the path was not analysed further.

Release 1.7 (build s19, runs/antennas_1_7.rst) had five gates over 220 at
the top and the routed engine at 52.51%; it is rebuilt by checking out
commit 9f1e75b and running `make -j2 signoff` there.

Release 1.6 mends one fault of release 1.5's TAP. After a BIST request
made during a run, BIST_STATUS read running through the whole drain and run
of the second request, because the TAP held running until it had seen done,
which the sequencer raises for a single core cycle when a request waits.
The TAP now holds running for two `tck` edges after the synchronized running
falls (doc/specification.rst, TAP). The mend is a further patch in `eco/`
on the same ECO from release 1.3. The top-level test `bist_queued_capture`
and six new scenarios of the TAP's unit bench (`make tap-status`) fail on
release 1.5's RTL and pass on the mend (eco/README_tb.rst). The ECO's
sign-off on the layout of commit 6cdd4a5 (eco_full on build rel16, run with
`--record`, configuration of commit 6fd7286) gave `SIGNOFF PASS
stx_top_eco: 32 passed` (runs/eco_1_6.rst). Release 1.6 is signed off.
One `make -j2 signoff` from a clean checkout of commit 6fd7286 (the release
build 1.6, 206 minutes) built both levels of release 1.3 and the ECO and
gave SIGNOFF PASS for the engine (31 passed), release 1.3's top (32) and
the ECO'd top (33, the record compared), with all 27 own verdicts passing
and the figures below. The release runs (`--release`) of that build gave
SIGNOFF PASS at all three (the ECO: `33 passed; not applicable: rebuilt`),
and CI passed there (26 of 26 in 1,030 s, runs/ci.rst). Later commits
change only the README, run records and the ECO's pictures. To rebuild
release 1.6, check out commit 5e5b60a and run `make -j2 signoff` there; for
release 1.5 commit e443669, and for release 1.4 commit e5bd207.

Not done or not tested in release 1.6 (runs/eco_1_6.rst, eco/README_tb.rst):
the reroute rounds of flow/stx_top_eco/eco_finish.tcl have not run on a
database with violations, since every first route of the ECO was clean. At
the top no BIST_STATUS capture falls in the first 5 `tck` cycles after a run
ends with a request waiting (the TAP status bench checks every edge there).
A core reset with a BIST request open, `scan_mode` high, metastable values
and `tck` periods other than 50 ns at the top are not tested. The mutants
that survive sign-off's draw (3 of 30 over all modules, 4 of 20 in control,
eco_full of the release build 1.6) all lie in release 1.3 logic. The open
rows of signoff/pending are unchanged and are given below.

| Figure | Release 1.6: eco_full of the release build 1.6 (equal to build rel16's) |
|---|---|
| Setup slack, slow corner; flat across both levels | +0.649 ns; +0.275 ns |
| Hold slack, fast corner; flat | +0.112 ns; +0.058 ns |
| Power at the workload | 158.77 mW |
| Column times: workload, burst, latency | 16,734; 17,973; 32,421 cycles |
| Cells after synthesis; added by the ECO; removed; start cells moved | 12,132; 412 (at most 600); 89; 0 |
| Static IR drop VDD, VSS (at 1.25 times); supply EM | 0.643%, 0.543% (0.803%); 0.568 |
| Scan chains | 7, 15 and 17 at 1,266, 1,297 and 98 flops, 20,510 in all (doc/integration.rst) |

Release 1.5 mended three faults of release 1.4's top: a second `RESTART`
written while `RESTART_BUSY` read 1 dropped beats taken after the input
reopened, a core reset just before a BIST_STATUS capture read done with
every fail bit 0, and BIST_STATUS could read neither running nor done in
the `tck` cycle at the end of a run (doc/interface.rst, Where requests
meet). Its sign-off is recorded in runs/eco_1_5.rst: `SIGNOFF PASS
stx_top_eco: 33 passed; not applicable: rebuilt` in the release run at
commit e443669 on build rel16. The text below describes releases 1.3 and
1.4.

Release 1.3 is signed off. One `make -j2 signoff` from a clean checkout
(the release build 1.3: commit 6935d72, build rel14, 124 minutes,
runs/signoff_build.rst) built both levels to GDS and ran their full sign-off
and the project's own scripts. Both levels gave SIGNOFF PASS (the engine 31
checks, the top 32, the record check and the power goals included), and
every own script passed: flat timing, the trunk rule at both levels, supply
EM and IR at 1.25 times, scan shift, the four-state check, the hand-off views
and the memory BIST on the final netlists. The release runs (`signoff run
--release`) of that build also gave SIGNOFF PASS at both levels. To rebuild
release 1.3, check out commit 6935d72 and run `make -j2 signoff` there.

Release 1.4 is a functional ECO of release 1.3: the end-of-column record
carries the frame number in bits 7 to 0, and `ID` reads 0x5354_5802
(doc/specification.rst, Frame number; doc/eco.rst). Release 1.3's RTL,
model, testbench and flow stay as they are, so `make` rebuilds release 1.3's
top, and the change is a set of patches in `eco/` and a scripted layout ECO
on that routed top (flow/stx_top_eco/eco.tcl), signed off by
signoff/stx_top_eco.toml. `make -j2 signoff` builds both releases: the
engine, release 1.3's top, their sign-off and own scripts, then the ECO,
its sign-off and the own scripts on the ECO'd top. The release build 1.4
(build rel15, runs/signoff_build.rst) did this from an empty `build/`: both
levels of release 1.3 gave SIGNOFF PASS, the ECO passed every check and
goal, and all 23 own scripts passed. Its ECO verdict failed only on two
pending rows that its commit still held and that were removed once they
had nothing to cover. Run again on the same build at commit e25f2bc, the ECO's sign-off
gave SIGNOFF PASS and `make signoff-verdicts` passed on all 26 verdicts. Release 1.4 is signed off: the release run of the ECO on that build, at
commit aa6f6f9, gave `SIGNOFF PASS stx_top_eco: 33 passed; not applicable:
rebuilt`, and the release runs of the engine and top gave SIGNOFF PASS. To rebuild release 1.4, run `make -j2 signoff` at
commit e5bd207; to rebuild release 1.3 alone, run `make signoff-scripts` (or check out
6935d72 and run `make -j2 signoff`, which gives close but not equal top
figures, see below). The top's flow now repeats exactly: two builds of
commit ba4d905 were equal at every stage, and the release build's top and
ECO were equal to earlier builds of the same scripts (runs/repeatability.rst).

| Figure (release build rel15) | Release 1.3: top_full, commit fb36697 | Release 1.4: eco_full at fb36697 and eco_release at aa6f6f9 (same figures) |
|---|---|---|
| Setup slack, slow corner; flat across both levels | +0.684 ns; +0.275 ns | +0.680 ns; +0.275 ns |
| Hold slack, fast corner; flat | +0.111 ns; +0.058 ns | +0.111 ns; +0.058 ns |
| Power at the workload (within 1% of release 1.3) | 158.68 mW | 158.74 mW |
| Column times: workload, burst, latency | 16,734; 17,973; 32,421 cycles | the same |
| Cells after synthesis; added by the ECO; removed; start cells moved | 11,832 | 12,060; 310 (at most 456); 20; 0 |
| Cell area; wire length | 422,514 um2; 1.787 m | 428,485 um2; 1.850 m |
| Port skew, core clock | 0.429 ns | 0.434 ns |
| Static IR drop VDD, VSS (at 1.25 times) | 0.641%, 0.534% (0.801%) | 0.642%, 0.535% (0.803%) |
| Supply EM, worst of the bar | 0.568 | 0.568 |
| Scan chains (core) | 1,252 or 1,253 flops | chains 7 and 15 at 1,266 and 1,297, the rest as before |

Flat timing, IR drop, supply EM and the scan chains come from the same build's own scripts
(`make flat-timing`, `ir-check-top`, `em-ir-report`, `scan-shift-final`, and their `eco-*`
verdicts on the ECO'd top; runs/signoff_build.rst).

The ECO's cells are in runs/pictures/top_eco_cells.png and, round the
collector, runs/pictures/top_eco_area.png (runs/eco_1_4.rst).

Release 1.3 has the function, testbench and power goals of release 1.2 and
meets the specification's 52% engine utilization, which release 1.2 missed
(50.76%) because its clock gating had cut the engine's cells after the core
was sized. The engine's core was derived again for 52% at 1.5:1 (1,747.2 x
1,164.24 um), and the top's die follows it (3,588.48 x 2,642.22 um, 9.48
mm2). The smaller top first failed port skew (build core52b). Its cause was
the top's clock tree, whose register branch ran 1.3 mm down a channel and
back, so the tree was built again from the placement: the builder's delay
chains stand beside the spine buffer, the port registers of each edge
interface have leaf groups of their own along their edge, and long branches
get a repeater. The engine's post-route ECO now repairs hold at the SRAM
inputs with more room, the top repairs capacitance with more margin, and
the top's unused post-route ECO was removed (runs/outline52.rst). Release
1.2 (commit 36e8edd, build rel13) is rebuilt by checking out 36e8edd and
running `make -j2 signoff` there.

| Figure | Release 1.2 (36e8edd) | Release 1.3 (6935d72) | Run of release 1.3 |
|---|---|---|---|
| Engine utilization with the macros (52% specified) | 50.76% | 52.15% | engine_full |
| Engine core; top die | 1,770 x 1,179 um; 3,634.56 x 2,672.46 um | 1,747.2 x 1,164.24 um; 3,588.48 x 2,642.22 um | engine_full, top_full |
| Die area: engine, top (goals 2.115 and 9.73 mm2) | 2.113; 9.713 mm2 | 2.059; 9.482 mm2 | engine_full, top_full |
| Port skew at the slow corner: core clock, APB (limits 0.5 and 0.6 ns) | 0.393, 0.447 ns | 0.194, 0.050 ns | top_full |
| Port skew by edge at the slow corner: west link, east stream, north APB | not measured | 0.076, 0.036, 0.050 ns | `scripts/port_skew_edges.py` on top_full |
| Setup slack at the slow corner: engine, top, flat | +0.256, +0.407, +0.256 ns | +0.238, +0.726, +0.275 ns | engine_full, top_full, `make flat-timing` |
| Hold slack: engine, top, flat | +0.058, +0.057, +0.057 ns | +0.058, +0.115, +0.058 ns | as above |
| Engine power, bench run `urban` (goal at most 44.0 mW) | 36.999 mW | 37.273 mW | engine_full |
| Top power at the workload (goal at most 187 mW) | 157.16 mW | 158.67 mW | top_full |
| Top static IR drop, VDD and VSS (0.8% a level) | 0.587%, 0.575% | 0.641%, 0.535% | `make ir-check-top` |
| Top IR drop at 1.25 times (the top's 1.00% share) | 0.734% | 0.801% | `make ir-check-top` |
| Engine static IR drop (at 1.25 times) | 0.066% (0.082%) | 0.046% (0.058%) | `make ir-check-engine` |
| Supply EM, worst of the bar at 1.25 times: top, top's TopMetal2 taps, engine | 0.529, 0.333, 0.465 | 0.569, 0.272, 0.415 | `make supply-em-top`, `make supply-em-engine` |
| Wire length: engine, top | 1.696, 1.827 m | 1.683, 1.787 m | engine_full, top_full |
| Engine cells: after synthesis (sign-off's count), placed | 26,855; 31,211 | 26,855; 31,318 | engine_full |
| Top cells: after synthesis, placed (without the engines) | 11,832; 16,734 | 11,832; 16,465 | top_full |
| Cell area: engine, top | 519,448; 425,840 um2 | 520,415; 422,416 um2 | engine_full, top_full |
| Column time: engine `onerow`; top workload, burst, latency (at most 18,000) | 17,214; 16,734, 17,973, 32,421 cycles | the same | engine_full, top_full |

The routed engine and top of release 1.3 are in runs/pictures/engine_routed.png
and runs/pictures/top_routed.png, and the placed top, cells by unit, in
runs/pictures/top_placed.png.

## Targets and results

Figures are from the release build 1.3 (build rel14, commit 6935d72,
runs/signoff_build.rst) unless another run is named; engine_full and
top_full are its full sign-off runs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 115 MHz (8.696 ns), 0.26 ns uncertainty, 5% derate | engine +0.238 ns; top +0.726 ns; flat across both levels +0.275 ns (all met) | engine_full, top_full, `make flat-timing` |
| Hold, every corner | 50 ps uncertainty | engine +0.058 ns; top +0.115 ns; flat +0.058 ns (all met) | as above |
| Port skew at the port registers | within 0.5 ns of the mean (core clock), 0.6 ns (APB), 1.5 ns (JTAG), at every corner | core clock 0.194 ns, APB 0.050 ns, JTAG 0.079 ns at the slow corner; by edge west link 0.076 ns, east stream 0.036 ns, north APB 0.050 ns (runs/outline52.rst) | top_full, `scripts/port_skew_edges.py` |
| Engine column time | at most 18,000 cycles | 17,214 cycles for 256 one-row segments (engine bench `onerow`) | engine_full |
| Top column time | at most 18,000 cycles | workload 16,734; burst of four worst-case columns 17,973; full latency 32,421 | top_full |
| Engine size | estimate 14,000 cells, `UPPER_BOUNDS` 2 to 3 | 26,768 cells at P = 2 (kept), 35,670 at P = 3 before the clock gating; 26,855 by sign-off's count after synthesis and 31,318 placed and routed in release 1.3 | runs/engine_synthesis.rst at 7ae0a88; engine_full |
| Top size | estimate 12,000 own cells | 11,832 after synthesis, 16,465 placed and routed (with repair, hold, tree and port buffers and diodes), 422,416 um2 | top_full |
| Engine floorplan | 1.5:1 at 52% utilization | release 1.8: 1,757.76 x 1,171.80 um core, 1.50:1, derived with the antenna diodes; 51.83% routed (`make check-routed`, band 51.66 to 52.34%); die 2.084 mm2 against the 2.115 mm2 goal | engine_full of build s20 (runs/antennas_1_8.rst) |
| Top floorplan | near 1.4:1, engines 2x2, channels at most 25 um | release 1.8: 3,609.60 x 2,657.34 um (9.59 mm2 against the 9.73 mm2 goal), 1.36:1, 24 um channels, 245 um spine with a region for each unit | top_full of build s20 (runs/pictures/top_placed.png shows release 1.3's) |
| Mutants | 85% of 30, 70% of 20 in control | engine 27 of 30, 18 of 20; top 27 of 30, 15 of 20 | engine_full, top_full |
| Coverage | 90% of lines and branches | engine 100% of lines, 100% of branches; top 100%, 99.195% | engine_full, top_full |
| Power at the peak workload | grid sized for 150 mW | engine 37.273 mW while busy in the bench run `urban` (goal at most 44.0 mW); top 158.67 mW at its workload (goal at most 187 mW), all four engines busy on two columns each, with each engine at its own figure | engine_full, top_full (runs/power.rst) |
| Static IR drop | 0.8% a level at the workload (2% at 1.25 times for both) | engine 0.046%; top 0.641% VDD, 0.535% VSS (0.801% at 1.25 times against the top's 1.0% share) | top_full, `make ir-check-top` |
| Supply EM | under 35% of the LEF DC limit at 1.25 times the current | engine worst 0.415 of the bar; top worst 0.569 (a Metal1 rail of VSS), TopMetal2 at the taps 0.272 | `make supply-em-engine`, `make supply-em-top` |
| Clock trunks | double width, double spacing | engine met, 1 net and 101 shapes; top met, 7 nets and 183 shapes | `make trunk-check-engine`, `make trunk-check-top` |
| Scan | every chain shifts | engine 4 chains; top 18 chains through the engines' chains | `make scan-shift` (CI); `make scan-shift-final` |
| Memory BIST on the final netlists | all 20 macros pass over JTAG at 115 MHz | all 20 pass at three corners with sign-off delays written in; one fault per macro type reported at its own engine and macro | `make bist-final` (runs/bist_final.rst) |
| DRC, LVS | clean, no waiver | engine: DRC 0, LVS pass; top: DRC pass (engines as black boxes, judged by their own run), LVS pass with the engine's GDS, routing and antenna pass | engine_full, top_full |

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

Open (signoff/pending): the engine's cell count (below). The engine's
routed utilization, open in release 1.7, is met again in release 1.8 (51.83%,
runs/antennas_1_8.rst), and its row left signoff/pending. The antenna faults
that sign-off does not show are no longer a pending row: the project's own
check measures them (`make antenna-strict-engine`, `make
antenna-strict-top`), and in release 1.8 it marks no gate over 220 at either
level (runs/antennas_1_8.rst; the probes of releases 1.1 to 1.4 are in
runs/antenna_strict.rst). The engine is 91% over its cell estimate
with the same function, 26,768 cells after synthesis against 14,000
(runs/engine_synthesis.rst at 7ae0a88), and 26,855 after synthesis and
31,318 placed in release 1.3 (engine_full of rel14, row `engine_cells`), so its core is larger
than the plan's and the top with it.

The top's flow did not repeat exactly between build x2 and the release build
1.3 of the same commit (setup +0.732 against +0.726 ns, 422,530 against
422,416 um2 of cells, runs/signoff_build.rst), so a rebuild of commit 6935d72
gives close but not equal figures. Since commit ba4d905 two builds of one
commit are equal at every stage (runs/repeatability.rst); the rebuilt top of
build s13a gave setup +0.684 ns, hold +0.111 ns and 158.68 mW (top_full,
SIGNOFF PASS).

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
script, not from a check. the trunk widening (at the top, and since
commit 2e10740 in the engine) draws wider wires where the router left narrow
ones. A signal net that the trunk check then finds too close is routed again.
That works only in a session that has not routed the design: the top does it
again in its final report's session, under a rule of double spacing, while
the engine's ECO clears in the session of its own route, where a new route
writes the trunk back tapered (it has not had to clear yet). A net
whose own pin lies beside a trunk pin cannot be cleared by rerouting (net661
with rc1's engine, whose rst_n port stood 1.92 um from clk). The trunk check
and sign-off's DRC judge what is left. The trunk cells keep 4 um from the grid's
via stacks, a margin taken from one build (r15), not derived. The survivors
of the top's mutant runs are argued unobservable from the RTL and the
specification, without a proof (runs/ci.rst). So are two survivors of the
engine's mutant run on the gated registers (a lost reset on a register that
is always loaded before it is read, doc/design_review.rst R28).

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
| `make -j2 signoff` | both levels from a clean checkout to GDS (the engine with its post-route ECO), the top's views from the engine's sign-off extraction, a full `signoff run` of each level and the own scripts below; `build/signoff/verdicts/` holds each verdict, and the target fails unless all pass (206 minutes for the release build 1.6, beside CI and a release run; 124 minutes on 15 cores for the release build 1.3, shared in part with a CI run, its release runs and an antenna probe; 103 for the release build 1.2; 259 for the release build 1.1, shared with other runs; 129 for the release build 1.0; runs/signoff_build.rst) |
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
