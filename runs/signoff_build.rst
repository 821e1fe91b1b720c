Full builds from a clean checkout
=================================

Release build 1.8
-----------------

``make -j2 signoff`` was started at 10:23 UTC in a fresh clone of commit
bd7f35a (build rel18), a folder beside the project's checkout so that the
lock check applies, with ``build/`` a link to a new, empty cache folder. It
ended at 14:09 with exit 0, after 226 minutes. No file of the clone was
changed and no stage was started by hand. The release runs below shared the
machine from 12:07 on.

.. list-table::
   :header-rows: 1

   * - Step or script
     - Verdict
   * - engine to GDS, post-route ECO with the trunk-clear stage, engine_full
     - ``SIGNOFF PASS stx_engine: 31 passed; not applicable: frozen,
       rebuilt, levels``, lock 3 of 3, record 18 of 18 compared; setup
       +0.220564 ns, hold +0.058214 ns, 36.935 mW, 51.83% routed; 1,406
       block diodes at global route (66 gates moved) and 26 in the ECO;
       ``input741`` moved 1.63 um clear of the clk trunk
       (6_eco_trunk_clear.log)
   * - top to GDS (release 1.3's top on the new engine), top_full
     - ``SIGNOFF PASS stx_top: 32 passed; not applicable: frozen,
       rebuilt``, lock 3 of 3, goals 3 of 3, record 18 of 18; setup
       +0.967349 ns, hold +0.127958 ns, 157.45 mW; 240 diodes placed within
       5 um at global route; net1999 and net320 routed again at double
       spacing in the final report (6_report.log)
   * - ECO layout and eco_full
     - ``SIGNOFF PASS stx_top_eco: 33 passed; not applicable: rebuilt``,
       lock 2 of 2, goals 15 of 15, record 19 of 19; setup +0.46262 ns,
       hold +0.12671 ns, 157.56 mW; 413 cells added, 87 removed, 0 moved,
       1,246 nets rerouted, 12 diodes in the first antenna round
   * - own scripts of both levels and of the ECO'd top
     - all 33 pass (runs/release_1_8_verdicts.txt)
   * - ``make signoff-verdicts``
     - all 36 verdicts 0

The build repeats the development build s20 (runs/antennas_1_8.rst), whose
stages were partly started by hand: the top's ``6_final.v`` is equal to
s20's, the engine's differs only in the source paths that Yosys writes into
528 wire names, and the sign-off figures above equal s20's to the digits
that its records give. ``make integration-tables``, run in the clone after
the build, rewrote doc/generated/ without a difference from the committed
tables.

Figures of the own scripts (verdict logs in ``build/signoff/verdicts``):

.. list-table::
   :header-rows: 1

   * - Script
     - Top (or engine)
     - ECO'd top (``eco-*``)
   * - flat timing, func, setup at the slow corner and hold at the fast
     - +0.221, +0.058 ns
     - +0.221, +0.058 ns
   * - IR drop, VDD and VSS (VDD at 1.25 times)
     - 0.7223%, 0.7082% (0.9029%); engine 0.0368%, 0.0338% (0.0460%)
     - 0.7236%, 0.7135% (0.9045%)
   * - supply EM, worst of the bar
     - 0.5909 (Metal1, VSS); TopMetal2 0.2839; engine 0.3600
     - 0.5968
   * - antenna with diodes counted from their metal
     - engine 10 markers, 200.2; top 20 markers on 2 gates, 201.1; 0 over
       220
     - 20 markers, 0 over 220
   * - diodes beside their gates
     - engine 1,588 pins, none without; top 240 pins, none without; the
       fault run fails as it must
     - 240 pins, none without
   * - TM2.bR
     - 0 markers
     - 0 markers
   * - trunk rule
     - engine 1 net, 124 shapes; top 9 nets, 210 shapes
     - 9 nets, 212 shapes
   * - scan shift
     - 18 chains, 20,425 flops
     - 18 chains, 20,510 flops
   * - routed utilization (``make check-routed``)
     - 51.83%, band 51.66 to 52.34%
     -
   * - memory BIST on the final netlist, four-state, views, EM and IR
       report
     - pass
     - pass

The release runs were made in the same clone on this build's databases,
each with ``-j 4`` and an ``--out`` of its own:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``signoff run signoff/stx_engine.toml --release -j 4 --out
       build/signoff/engine_release`` (12:07 to 12:23)
     - ``SIGNOFF PASS stx_engine: 31 passed; not applicable: frozen,
       rebuilt, levels``
   * - ``signoff run signoff/stx_top.toml --release -j 4 --out
       build/signoff/top_release`` (13:01 to 13:26)
     - ``SIGNOFF PASS stx_top: 32 passed; not applicable: frozen,
       rebuilt``
   * - ``signoff run signoff/stx_top_eco.toml --release -j 4 --out
       build/signoff/eco_release`` (13:28 to 14:16)
     - ``SIGNOFF PASS stx_top_eco: 33 passed; not applicable: rebuilt``,
       goals 15 of 15 and record 19 of 19

The ECO'd top's worst setup paths, read in eco_full's slow-corner report
and both tops' ``6_final.v``: they run from ``stx_ready`` through the
stream register's load enable (``_07601_``, then ``fanout429``,
``fanout428`` and ``fanout427``). The ECO connects five of its new gates
for the stream's bits 7 to 0 to ``_07601_``'s output and four to the
output of each of the three buffers, which go from 4 to 8 loads
(sg13g2_buf_1). ``_07601_`` then drives 73.4 fF against 38.3 fF in
top_full. Slack: +0.4626 ns at ``stx_data[7]``, +0.5344 at
``stx_data[6]``, +0.5428 at the old ``stx_data[45]``, against the top's
worst of +0.9673 at ``stx_data[55]``. The ECO script's report of the edited
database (6_eco.log) read +1.320 ns on the worst path, as it times the edit
with the top's extraction, which holds no wire of the new connections. The
path meets its goal of 0.30 ns, and no repair was made.

The mutants that survived eco_full's draw (``mutants/mutants.csv``): in all
modules number 2 (stx_mbist.v:109, a state bit inverted in the memory
BIST), 4 (stx_engine_pass.v:215, a bypass cost bit stuck at 0) and 23
(stx_sram_1p_512x32.v:20, the wrapper's write stuck at 0); in control 93,
100 and 104 (stx_engine_backtrace.v:133 and :33, the backtrace's start and
its clock gate's enable) and 95 (stx_sync.v:13, the restart synchronizer's
first stage never reset). Numbers 6, 25 and 101 were proved equivalent and
12 set aside.

Release build 1.4
-----------------

``make -j2 signoff`` was started at 15:41 in a fresh clone of commit
1e27bf7 (build rel15) with an empty ``build/`` (a link to a new cache
folder), and ended after 224 minutes (at 19:25). While the engine was being
built, the clone was moved forward twice, last to commit fb36697. The commits in between change
the ECO script (flow/stx_top_eco/eco.tcl, commit 39c046d), the testbench
patch (eco/tb.patch, commit 4c699c4), documents and records, and every one
of those files is read first by the ECO stage, which ran after the move.
CI, a trial ECO layout and the release runs of the engine and the top
shared the machine for parts of the build.

.. list-table::
   :header-rows: 1

   * - Step or script
     - Verdict
   * - engine to GDS, post-route ECO, engine_full
     - ``SIGNOFF PASS stx_engine: 30 passed; not applicable: lock, frozen,
       rebuilt, levels``; setup +0.237804 ns, hold +0.058102 ns, 37.273
       mW, as in rel14 and s13a
   * - top to GDS (release 1.3's top), top_full
     - ``SIGNOFF PASS stx_top: 31 passed; not applicable: lock, frozen,
       rebuilt``; setup +0.684141 ns, hold +0.110576 ns, 158.68 mW;
       ``6_final.odb`` equal to s13a's by written DEF
   * - own scripts of both levels (supply EM, IR, flat timing, trunk rule
       at both levels, scan shift, four-state, views, EM and IR report,
       memory BIST on the final netlist)
     - all 13 pass
   * - ECO layout (eco.tcl of commit 39c046d)
     - ``router violations: 0, antenna rounds: 1``, ``start cells moved:
       0``, ``cells removed: 20``; ``6_1_fill.odb`` and ``6_final.odb``
       equal by written DEF to the trial of the same script in a second
       clone (rub-B1, eco_leaf_trial in runs/eco_1_4.rst)
   * - ECO sign-off, eco_full
     - ``SIGNOFF FAIL stx_top_eco (not signed off): 30 passed; failed:
       goals; open: record; not applicable: lock, rebuilt``. Every goal
       passed (setup +0.680212 ns, hold +0.110683 ns, 158.74 mW, 310 cells
       added, 0 moved); goals and record failed only on the two pending
       rows of the hold goal and the record, which commit fb36697 still
       held and which a later commit removed (runs/eco_1_4.rst)
   * - own scripts on the ECO'd top (``eco-*`` verdicts)
     - all 10 pass: flat timing +0.275 / +0.058 ns, IR 0.6421% VDD and
       0.5347% VSS (0.8026% at 1.25 times against 1%), supply EM worst
       0.5679 of the bar, trunk rule 7 nets and 177 shapes, 18 chains with
       20,482 flops shift, four-state on the patched RTL and netlist, views,
       memory BIST on the final netlist
   * - ``make signoff-verdicts``
     - failed on ``stx_top_eco 1`` alone, so ``make`` ended with exit 2
   * - the ECO's sign-off run again, as ``make signoff-eco`` runs it
       (``--out build/signoff/eco_full``, its verdict file rewritten), in
       the second clone below at commit e25f2bc, then ``make
       signoff-verdicts``
     - ``SIGNOFF PASS stx_top_eco: 33 passed; not applicable: rebuilt``;
       all 26 verdicts 0, exit 0

The lock check was not applicable in this clone, which lies outside the
folder that holds the locked limits. The release runs were therefore made
in a second clone of the project's repository beside it, whose ``build/``
is the same cache folder, at commit aa6f6f9 for the ECO:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``signoff run signoff/stx_engine.toml --release -j 4 --out
       build/signoff/engine_release`` (commit fb36697)
     - ``SIGNOFF PASS stx_engine: 31 passed; not applicable: frozen,
       rebuilt, levels``
   * - ``signoff run signoff/stx_top.toml --release -j 4 --out
       build/signoff/top_release`` (commit fb36697)
     - ``SIGNOFF PASS stx_top: 32 passed; not applicable: frozen,
       rebuilt``
   * - ``signoff run signoff/stx_top_eco.toml --release -j 4 --out
       build/signoff/eco_release`` (commit aa6f6f9)
     - ``SIGNOFF PASS stx_top_eco: 33 passed; not applicable: rebuilt``,
       goals 15 of 15 and record 19 of 19

Release build 1.3
-----------------

``make -j2 signoff`` was started at 01:50 in a fresh clone of commit
6935d72 (build rel14) with an empty ``build/`` (a link to a new cache
folder) and ended after 124 minutes 29 seconds (at 03:54) without an error. A CI run
shared the machine at low priority for its first 17 minutes, and the
engine's and top's release runs and the stricter antenna probe ran beside
its last hour.

.. list-table::
   :header-rows: 1

   * - Step or script
     - Verdict
   * - engine to GDS, post-route ECO
     - router 0 violations, 179 hold buffers; sign-off before the ECO setup
       -0.08077 ns and hold +0.011 ns (engine_final_timing, failing as it
       is meant to), after it +0.237804 ns and +0.058102 ns
       (engine_eco_timing), as in builds eco2, eco4 and x1
   * - engine full sign-off run (engine_full)
     - ``SIGNOFF PASS stx_engine: 31 passed; not applicable: frozen,
       rebuilt, levels``, goals 3 of 3 and record 18 of 18
   * - top to GDS
     - router 0 violations; ``trunk widen: 7 nets, 36 paths and 6 patches
       widened, 0 patches snapped to the 5 dbu grid``; 17 branch
       repeaters, the port leaves of the west, east and north interfaces
   * - top full sign-off run (top_full, 27 minutes)
     - ``SIGNOFF PASS stx_top: 32 passed; not applicable: frozen,
       rebuilt``, routing and DRC included, goals 3 of 3 and record 18 of 18
   * - ``supply-em-engine``, ``supply-em-top``
     - pass; engine worst 0.415 of the bar (a Metal1 rail of VDD); top
       worst 0.569 (a Metal1 rail of VSS), TopMetal2 at the taps 0.272
   * - ``ir-check-engine``, ``ir-check-top``
     - pass; engine 0.046% (VSS); top 0.641% VDD and 0.535% VSS at
       158.67 mW, 0.801% at 1.25 times against the top's 1.00% share
   * - ``flat-timing``
     - pass in every mode: func setup +0.275 ns (slow), hold +0.164 ns slow
       and +0.058 ns fast
   * - ``scan-shift-final``
     - pass: 18 chains, 20,425 flops
   * - ``trunk-check-engine``, ``trunk-check-top``
     - pass: 1 net and 101 shapes; 7 nets and 183 shapes
   * - ``four-state``, ``four-state-final``, ``views``, ``em-ir-report``
     - pass
   * - ``bist-final``
     - pass at the typical, slow and fast corners: all 20 macros pass over
       JTAG, and the injected and unexpected faults fail as they must

Every verdict in ``build/signoff/verdicts`` is 0. The two full runs' verdict
logs and the release runs' last lines are copied in
runs/release_1_3_verdicts.txt.

Engine figures of engine_full: 37.273 mW in the bench run ``urban`` (goal
at most 44.0 mW); setup +0.237804 ns at the slow corner, hold +0.058102 ns;
column 17,214 cycles; 26,855 cells after synthesis, 31,318 placed standard
cells and five macros, 520,415 um2 of cells, 52.15% of the core with the
macros; 1.683 m of wire; mutants 27 of 30 and 18 of 20 in control;
coverage 100% of lines and branches. These equal build x1's engine_full to
the last digit.

Top figures of top_full: 158.67 mW at the workload (goal at most 187 mW);
setup +0.726238 ns at the slow corner, hold +0.115046 ns at the fast
corner; port skew 0.194 ns on the core clock and 0.050 ns on the APB
clock; column 16,734 cycles at the workload, burst 17,973, full latency
32,421; 11,832 cells after synthesis, 16,465 placed standard cells and the
four engines, 422,416 um2 of cells, 1.787 m of wire; die 9.48 mm2; mutants
27 of 30 and 15 of 20 in control; coverage 100% of lines and 99.195% of
branches. The top is close to build x2's but not equal to it (setup
+0.732 ns, 422,530 um2 in x2), so the top's flow did not repeat exactly
between the two builds; the record check passed on x2's figures.

The release runs followed in the clone, on this build's databases:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``signoff run signoff/stx_engine.toml --release -j 4 --out
       build/signoff/engine_release`` (started after engine_full)
     - ``SIGNOFF PASS stx_engine: 31 passed; not applicable: frozen,
       rebuilt, levels``
   * - ``signoff run signoff/stx_top.toml --release -j 4 --out
       build/signoff/top_release`` (started beside top_full)
     - ``SIGNOFF PASS stx_top: 32 passed; not applicable: frozen,
       rebuilt``

Release build 1.2
-----------------

``make -j2 signoff`` was started at 16:30 in a fresh clone of commit
36e8edd (build rel13) with an empty ``build/`` (a link to a new cache
folder) and ended after 103 minutes 15 seconds (at 18:14) without an
error. The clone was not moved during the build. A CI run shared the
machine for its first 21 minutes, and an evaluation flow of the derived
engine core (four threads, at low priority) from its 30th minute.

.. list-table::
   :header-rows: 1

   * - Step or script
     - Verdict
   * - engine to GDS, post-route ECO
     - router 0 violations; trunk widening ``1 nets, 6 paths and 2 patches
       widened, 0 patches snapped to the 5 dbu grid``; sign-off before the
       ECO setup -0.060769 ns (engine_final_timing, failing as it is meant
       to), after it +0.25551 ns (engine_eco_timing), as in builds rc2, rc3
       and rel12
   * - engine full sign-off run (engine_full, 18 minutes)
     - ``SIGNOFF PASS stx_engine: 31 passed; not applicable: frozen,
       rebuilt, levels``, goals 3 of 3 and record 18 of 18
   * - top to GDS
     - router 0 violations; ``trunk widen: 7 nets, 33 paths and 8 patches
       widened, 1 patches snapped to the 5 dbu grid`` (the patch that
       failed build rel12), no neighbour too close; the final report's
       second pass widened 1 patch and snapped none
   * - top full sign-off run (top_full, 24 minutes at 6 jobs)
     - ``SIGNOFF PASS stx_top: 32 passed; not applicable: frozen,
       rebuilt``, routing and DRC included, goals 3 of 3 and record 18 of 18
   * - ``supply-em-engine``, ``supply-em-top``
     - pass; engine worst 0.465 of the bar (a Metal1 rail of VSS); top
       worst 0.529 (a Metal1 rail of VDD), TopMetal2 at the taps 0.333
   * - ``ir-check-engine``, ``ir-check-top``
     - pass; engine 0.066% (VSS); top 0.587% VDD and 0.575% VSS at
       157.16 mW, 0.734% at 1.25 times against the top's 1.00% share
   * - ``flat-timing``
     - pass in every mode: func setup +0.256 ns (slow), hold +0.194 ns slow
       and +0.057 ns fast
   * - ``scan-shift-final``
     - pass: 18 chains, 20,425 flops
   * - ``trunk-check-engine``, ``trunk-check-top``
     - pass: 1 net and 29 shapes; 7 nets and 164 shapes
   * - ``four-state``, ``four-state-final``, ``views``, ``em-ir-report``
     - pass
   * - ``bist-final``
     - pass at the typical, slow and fast corners

Every verdict in ``build/signoff/verdicts`` is 0. The two full runs' verdict
logs and the release runs' last lines are copied in
runs/release_1_2_verdicts.txt.

Engine figures of engine_full: 36.999 mW in the bench run ``urban``
(goal at most 44.0 mW); setup +0.25551 ns at the slow corner, hold
+0.05802 ns; column 17,214 cycles; 26,855 cells after synthesis, 31,211
placed standard cells and five macros, 519,448 um2 of cells, 50.76% of the
core with the macros (the core of release 1.1, derived for 52%); 1.696 m of
wire; mutants 27 of 30 and 18 of 20 in control; coverage 100% of lines and
branches. These equal builds rc2, rc3 and rel12 to the last digit.

Top figures of top_full: 157.16 mW at the workload (goal at most 187 mW);
setup +0.40748 ns at the slow corner, hold +0.05707 ns at the fast corner;
column 16,734 cycles at the workload, burst 17,973, full latency 32,421;
11,832 cells after synthesis, 16,734 placed standard cells and the four
engines, 425,840 um2 of cells, 1.827 m of wire; die 9.71 mm2; mutants 27
of 30 and 15 of 20 in control; coverage 100% of lines and 99.195% of
branches.

The release runs followed in the clone, on this build's databases:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``signoff run signoff/stx_engine.toml --release -j 4 --out
       build/signoff/engine_release`` (started after engine_full, 12
       minutes)
     - ``SIGNOFF PASS stx_engine: 31 passed; not applicable: frozen,
       rebuilt, levels``
   * - ``signoff run signoff/stx_top.toml --release -j 4 --out
       build/signoff/top_release`` (started after top_full, 21 minutes)
     - ``SIGNOFF PASS stx_top: 32 passed; not applicable: frozen,
       rebuilt``; it notes that the kit's extra rules were not run, the
       release being over 10,000 cells

Release build 1.1
-----------------

``make -j2 signoff`` was started at 11:09 in a fresh clone of commit
7f051b2 with an empty ``build/`` (a link to a new cache folder) and ended
after 259 minutes 27 seconds (at 15:28). At 11:59, during the engine's detailed route, the
clone was fast-forwarded to 8d534ab, whose changes touch only the top's
testbench (``tb/stx_top_tb.sv``), its list of bench runs in ``design.json``
and records: the two BIST tests of runs/ci.rst. No flow input changed, so
every result is that of a clean build of 8d534ab (the release build 1.1 in
the other records), and both full sign-off runs ran the new tests. A CI run
and a top mutant run shared the machine during the engine's flow.

.. list-table::
   :header-rows: 1

   * - Step or script
     - Verdict
   * - engine to GDS, post-route ECO
     - router 0 violations; engine figures equal the release build 1.0's
   * - engine full sign-off run (engine_full, 44 minutes)
     - ``SIGNOFF PASS stx_engine: 31 passed; not applicable: frozen,
       rebuilt, levels``
   * - top to GDS
     - as in build r16: the same trunk cell moves, balance
       (``clock_trunk_top: 0.223 ns early, stage 0 (gate sg13g2_buf_16)
       leaves 0.003 ns``), 199 and 14 hold buffers, router 0 violations,
       ``trunk widen: 9 nets, 38 paths and 7 patches widened``
   * - top full sign-off run (top_full, 56 minutes at 6 jobs)
     - ``SIGNOFF PASS stx_top: 32 passed; not applicable: frozen,
       rebuilt``, the record check included
   * - ``supply-em-engine``, ``supply-em-top``
     - pass; engine worst 0.525 of the bar, top worst 0.680 (a Metal1 rail
       of VDD), TopMetal2 0.464 (runs/em_ir.rst)
   * - ``ir-check-engine``, ``ir-check-top``
     - pass; engine 0.059%; top 0.779% VDD and 0.761% VSS at 219.22 mW,
       0.973% at 1.25 times against the top's 1.00% share
   * - ``flat-timing``
     - pass in every mode: setup +0.016 ns (slow), hold +0.148 ns slow and
       +0.049 ns fast
   * - ``scan-shift-final``
     - pass: 18 chains, 20,425 flops
   * - ``trunk-check-engine``, ``trunk-check-top``
     - pass: 1 net and 89 shapes; 9 nets and 167 shapes
   * - ``four-state``, ``four-state-final``
     - pass (400 checks after release, 0 unknown outputs), pass
   * - ``views``
     - pass
   * - ``em-ir-report``
     - pass for both levels and rails
   * - ``bist-final``
     - pass at the typical, slow and fast corners (all 20 macros, one
       injected fault per macro type reported at its own engine and macro,
       the late read and the unexpected fault failing as they must)

Every verdict in ``build/signoff/verdicts`` is 0, and the make ended
without an error. The engine's timing run on ``6_final`` before its ECO
failed on slack and electrical, as it is meant to (the recipe ignores its
verdict and the ECO reads its report); the ECO's own timing run passed.

The build took twice as long as the release build 1.0 (129 minutes): the
engine's flow shared the machine with a CI run and a mutant run for its
first hour, the top's full run took 56 minutes against 30 for r16_full
at 8 jobs, and the memory BIST on the final netlists took 24 minutes.

Top figures of top_full: setup +0.655 ns at the slow corner, hold +0.049 ns
at the fast corner; power 219.22 mW at the top's workload with each engine
at 52.19 mW; 16,234 placed cells, 424,058 um2 of cells, 1.837 m of wire;
die 9.71 mm2 against the 9.73 mm2 goal; mutants 27 of 30 and 16 of 20 in
control; coverage 100% of lines and 99.35% of branches. These equal build
r16's run r16_full, whose figures ``runs/signoff.csv`` holds. The engine's
figures (setup +0.016 ns, hold +0.054 ns, 52.19 mW, 32,506 placed cells)
equal the release build 1.0's.

The release runs followed in the clone, on this build's databases:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``signoff run signoff/stx_engine.toml --release -j 4`` (engine_release,
       started after the engine's full run)
     - ``SIGNOFF PASS stx_engine: 31 passed; not applicable: frozen,
       rebuilt, levels``
   * - ``signoff run signoff/stx_top.toml --release -j 4`` (top_release,
       started after the top's full run)
     - ``SIGNOFF PASS stx_top: 32 passed; not applicable: frozen,
       rebuilt``; it notes that the kit's extra rules were not run, the
       release being over 10,000 cells

Release build 1.0
-----------------

``make -j2 signoff`` was started at 04:35 in a fresh clone of commit
f5dbf4b with an empty ``build/`` (a link to a cache folder), and ended after
128 minutes 36 seconds (at 06:43). While the engine was being built, the
clone was fast-forwarded twice: to e463a38 before the top's first stage,
whose only change to a build input is ``flow/stx_top/trunk.tcl`` (the tree
roots moved from the clock ports to the spine buffers), and to 918b740
before the top's sign-off run, which changed ``runs/signoff.csv`` and the
run records only. The engine's inputs did not change, so every result is
that of a clean build of e463a38 (called the release build in the other
records). The running make kept the recipes of the Makefile it first read.

.. list-table::
   :header-rows: 1

   * - Step or script
     - Verdict
   * - engine to GDS, post-route ECO
     - ``6_eco`` as in the earlier build
   * - engine full sign-off run (engine_full)
     - ``SIGNOFF PASS stx_engine: 31 passed``
   * - top to GDS
     - router 0 violations, flow antenna check 0 violations; the balance
       moved ``delaybuf_17_clk_core`` and ``delaybuf_0_clk_apb`` to the
       spine buffers and put one stage into the top branch
       (``clock_trunk_top: 0.314 ns early, stage 0 (gate sg13g2_buf_16)
       leaves 0.096 ns``)
   * - top full sign-off run (top_full)
     - ``SIGNOFF FAIL stx_top (not signed off): 31 passed; failed:
       record``: every design check passes; the record check failed on
       ``setup_slack_ns: 0.39915, recorded as 0.18898`` (build r13's) and
       ``excepted_endpoints: 1286, recorded as 1290``
   * - ``supply-em-engine``, ``supply-em-top``
     - pass; engine worst 0.525 of the bar, top worst 0.608 (a Metal1 rail
       of VSS), TopMetal2 0.464 at the north middle tap
   * - ``ir-check-engine``, ``ir-check-top``
     - pass; engine 0.059%; top 0.785% VDD and 0.766% VSS at 219.41 mW,
       0.982% at 1.25 times against the top's 1.00% share
   * - ``flat-timing``
     - pass in every mode: setup +0.016 ns (slow), hold +0.114 ns slow and
       +0.023 ns fast
   * - ``scan-shift-final``
     - pass: 18 chains, 20,425 flops
   * - ``trunk-check-engine``, ``trunk-check-top``
     - pass; fail on 30 shapes of eight trunk nets
   * - ``four-state``, ``four-state-final``
     - pass, pass
   * - ``views``
     - pass
   * - ``em-ir-report``
     - pass for both levels and rails (runs/em_ir.rst)
   * - ``bist-final``
     - pass at the typical, slow and fast corners (all 20 macros, one
       injected fault per macro type reported at its own engine and macro,
       the late read and the unexpected fault failing as they must)

The make ended with ``make[1]: *** [Makefile:352: signoff-verdicts] Error
1`` on the verdicts ``stx_top 1`` (the record) and ``trunk-check-top 2``;
every other verdict is 0.

Top figures of top_full: setup +0.399 ns at the slow corner, hold +0.023 ns
at the fast corner, no slew, capacitance or fanout miss; power 219.41 mW at
the top's workload with each engine at 52.19 mW; 16,425 placed cells,
427,930 um2 of cells, 1.845 m of wire; die 9.71 mm2 against the 9.73 mm2
goal; mutants 27 of 30 and 14 of 20; coverage 100% of lines, 99.35% of
branches.

The slack and exception figures were then recorded from this build
(``signoff run signoff/stx_top.toml --only slack,exceptions --record``, run
top_record, in the clone), and ``runs/signoff.csv`` holds them. The release
runs followed in the clone, on the release build's databases:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``signoff run signoff/stx_engine.toml --release -j 4`` (engine_release,
       15 minutes, started after the engine's full run)
     - ``SIGNOFF PASS stx_engine: 31 passed; not applicable: frozen,
       rebuilt, levels``
   * - ``signoff run signoff/stx_top.toml --release -j 6`` (top_release, 16
       minutes)
     - ``SIGNOFF PASS stx_top: 32 passed; not applicable: frozen,
       rebuilt``; it notes that the kit's extra rules were not run, the
       release being over 10,000 cells

Both levels give SIGNOFF PASS in their release runs. The design is not
signed off all the same: the one ``make signoff`` run did not pass as a
whole, as its top run failed the record check before the new figures were
recorded, and the project's trunk rule at the top fails on 30 shapes
(signoff/pending).

Earlier full build (commit 20be578)
-----------------------------------

``make -j2 signoff`` was started at 22:57 in a fresh clone of commit
2599233 with an empty ``build/`` (a link to a cache folder). A first start
from commit 5693ef0 stopped at once, because under ``make -j2`` the flow's
own makefile ran its stages in parallel (no rule for
``2_1_floorplan.sdc``); the flows are now called with ``-j1``.

While the engine was being built, the clone was fast-forwarded twice, each
time before the top's first stage: to b88e2fa, whose changes touch only
``flow/stx_top/config.mk``, ``pre_grt.tcl``, ``pre_drt.tcl`` and
``runs/ci.rst`` (the top's placement density and antenna repair), and to
20be578 (the own scripts as targets of their own, and a work folder of its
own for the four-state check of the netlist). The engine's inputs did not
change, so its results are those of a clean build of 20be578. The running
make kept the recipes of the Makefile it first read, so the own scripts ran
one after another.

.. list-table::
   :header-rows: 1

   * - Step or script
     - Verdict
   * - engine to GDS, post-route ECO
     - ECO timing run: slack 60 of 60 items pass
   * - engine full sign-off run
     - ``SIGNOFF PASS stx_engine: 31 passed``
   * - top to GDS
     - router 0 violations; ``6_final.v`` and ``6_final.def`` equal build
       r5b's byte for byte
   * - top full sign-off run
     - ``SIGNOFF FAIL stx_top (not signed off): 29 passed; failed: slack,
       electrical, record``. DRC, LVS, antenna, routing, power, IR drop,
       equivalence, RTL comparison, gate simulation, mutants, coverage,
       faults and goals pass.
   * - ``supply-em-engine``, ``supply-em-top``
     - pass; top worst 0.4645 of the bar (VSS TopMetal2 at the south
       middle tap), Metal1 rails 0.426
   * - ``ir-check-engine``, ``ir-check-top``
     - pass; top 0.7817% VDD and 0.7641% VSS at the workload, 0.977% at
       1.25 times against the top's 1.00% share
   * - ``flat-timing``
     - fail: setup -0.346 ns (func and mbist, slow), hold met (+0.087 ns
       slow, +0.024 ns fast)
   * - ``scan-shift-final``
     - pass: 18 chains, 20,425 flops
   * - ``trunk-check-engine``, ``trunk-check-top``
     - pass; fail on 31 shapes of six trunk nets
   * - ``four-state``, ``four-state-final``
     - pass, pass
   * - ``views``
     - pass
   * - ``em-ir-report``
     - pass for both levels and rails (runs/em_ir.rst)
   * - ``bist-final``
     - pass at the typical, slow and fast corners: all 20 macros pass over
       JTAG at 8.696 ns, each macro type's injected fault is reported at its
       own engine and macro, and the late read and the unexpected fault fail
       as they must (runs/bist_final.rst)

Top figures of this run (top_full): setup -0.1765 ns at the slow corner on
21 of 9,553 endpoints, the link inputs behind hold cells; hold +0.077 ns;
4 slew pins (the ``scan_mode`` port buffer's net, 3.92 ns against 2.507 ns)
and 5 clock buffers at a fanout of 16 against 8; no capacitance miss; power
219.6 mW at the top's workload with each engine at 52.19 mW (208.76 mW of
macros); 17,436 placed cells, 444,533 um2 of cells; die 3,634.56 x
2,672.46 um, 9.71 mm2 against the 9.73 mm2 goal. The record check failed
because ``runs/signoff.csv`` held build v2's figures. ``signoff run
--record`` on this build (run top_record, 29 passed, slack and electrical
failing as before) wrote its figures, and runs/signoff.csv now holds them.

The run ended after 138 minutes (22:58 to 01:16) with::

    make[1]: *** [Makefile:346: signoff-verdicts] Error 1

on the verdicts ``stx_top 1``, ``flat-timing 2`` and ``trunk-check-top 2``;
every other verdict is 0. No release run (``signoff run --release``) was
made, as the top is not signed off.
