Release 1.8: antenna diodes beside every gate, and the engine's core derived with them
=====================================================================================

Release 1.8 changes the layout of both levels, not their function. It mends
what release 1.7 (build s19, runs/antennas_1_7.rst) left open: five gates
at the top over an antenna ratio of 220 on the stricter deck, and the
routed engine at 52.51% of its core against the band of 51.66 to 52.34%.
All runs below are hand runs in ``/work/main`` on build s20 (``build/``
empty at the start but for the engine's synthesis, copied from build s19
and run again by the flow at 04:13; commits 94e0f5a to ebb452c). It is a
development build, not a build from a clean checkout: the stages after the
first failures were started by hand, as listed under Runs.

Changes
-------

- flow/common/block_diodes.tcl: a gate's diode stands within 5 um of the
  gate's input pin (centre of the diode), where release 1.7 took any diode
  of the net within 35 um of the cell's centre, so that one diode 11 to
  15 um away served a port and the gates behind it. Each diode takes the
  nearest free site; where none lies within reach, the gate moves with its
  diode beside it to the nearest free span within 40 um (registers only
  while no clock net is routed).
- flow/stx_engine/config.mk: the core is 1,757.76 x 1,171.80 um (310 rows,
  3,662 sites), derived for 52% at 1.5:1 from the 540,352 um2 of macros and
  release 1.7's 527,696 um2 of routed cells with their antenna diodes; the
  die is 1,767.36 x 1,179.36 um. scripts/check_placed.tcl holds that outline
  and a placed band from build s19's growth (2.31 points: 49.35 to 50.03%).
- flow/stx_top: the tree's step (post_cts.tcl) and the repairs after the
  first global route (pre_grt.tcl) keep three free sites on each side of
  every gate on an engine output whose driver joins late
  (late_outputs.tcl); antennas.tcl runs after the repairs (post_grt.tcl)
  and puts each of those gates' diodes on a free site within 5 um.
- flow/stx_engine/trunk_clear.tcl, a stage after the engine's post-route
  ECO: nets too close to the clk trunk are routed again at double spacing
  in a session of their own, and a cell whose own pin lies too close moves
  2 um away.
- flow/stx_top/trunk_pin_fill.tcl, in the top's final report (and so in
  the ECO's): a gap under the layer's spacing between a trunk's wire and
  the engine clk pin that it faces is filled with metal of the net.
- New own checks: ``make block-diodes-top`` (a diode within 5 um of every
  gate on a late-joined engine output) with its fault run
  ``block-diodes-top-fault`` on the top after the tree.
- The top's supply taps follow the new die (x 601.60, 1,804.80 and
  3,008.00 um; VDD y 54.78 and 2,617.70 um, VSS 39.78 and 2,602.70 um, read
  from the floorplan's TopMetal2 straps), and each engine's power at the
  top is 36.94 mW, its new sign-off figure rounded up.

Probes
------

Before the build, on build s19's databases (probes, not in the flow):
``scripts/diode_room.tcl`` on the engine's ``4_cts.odb`` found no free site
within 5 um of 1,268 of the 1,385 gate pins behind ports (1,320 at 3 um,
1,245 at 8 um), so block_diodes.tcl moves a gate with its diode where no
site is free; on the engine's ``5_1_grt.odb`` that placed 170 diodes and
moved 94 gates, leaving none to legalization. On the top's ``4_cts.odb``
the same placement with moves left 88 of 248 gates on late-joined outputs
without a place, since the rows by the engines' pins are full; after a
legalization with three sites of padding on each side of those gates, in a
session of its own, all 248 diodes took a free site beside their gate. That
decided the room kept at the top.

Engine
------

Placement (``make check-placed``, 3_place.odb): core 1,757.76 x 1,171.80
um, 1.500:1, 49.54% placed against 49.35 to 50.03%; ``make
check-placed-fault`` fails each of its three faults.

Global route (``5_1_grt.log``): block_diodes.tcl checked 1,588 pins, of
which 182 had a diode beside them, and added 1,406 (66 gates moved with
their diode), then none. Detailed route 0 violations. The post-route ECO
(``6_eco.log``) repaired slew and hold (159 hold endpoints) and added 26
diodes, none left to legalization, and routed clean. Its trunk widening
left ``net4186`` (``hold4191`` to ``input741``) 0.175 um from the clk trunk
after three reroutes; the same net sat as close in ``6_final.odb``, where
the flow's router had put ``input741`` under the clk pin. The first full
sign-off (engine_full before the new stage) failed routing and DRC there
(M2.b, one marker at 1,608.77, 1,170.12 um), its record (excepted endpoints
8,114 against 8,066) and two fault entries whose cases were cut from the
old floorplan. The new stage routed ``net4186`` again at double spacing
three times without clearing it, then moved ``input741`` by 1.92 um; the
router was clean and ``make trunk-check-engine`` passed. The fault cases
were cut again from the new run (``make fault-cases``).

``6_eco.odb``: 1,432 block diodes (1,406 + 26) and 144 of the flow's
repair, 527,245 um2 of cells, 51.83% of the core with macros (``make
check-routed``: PASS, band 51.66 to 52.34%). ``make block-diodes-engine``:
1,588 pins, none without a diode.

The stricter deck (``make antenna-strict-engine``) on ``6_eco.gds``: 10
markers on one gate, all up to 220 (200.2 at 541.61, 278 um; the trace of the
top's report below names it the D pin of ``write_data[23]``'s register, net
``net794`` behind ``input795``), none over (ANTENNA-STRICT PASS).

Sign-off: ``signoff run signoff/stx_engine.toml --record --out
build/signoff/engine_full``: ``SIGNOFF PASS stx_engine: 30 passed; not
applicable: frozen, rebuilt, levels, record`` (commit 5885506 wrote its
rows of runs/signoff.csv). Setup +0.221 ns, hold +0.058 ns, 36.935 mW,
wire 1.706 m, die 2.084 mm2. No run compared that record afterwards.

Top
---

Die 3,609.60 x 2,657.34 um from engines of 1,767.36 x 1,179.36 um. The
tree's step padded 240 gates on 252 late-joined nets (64 outputs of each
engine); after the global route's repairs antennas.tcl put all 240 diodes
on free sites beside their gates, none moved, none left to legalization
(``5_1_grt.log``). Two earlier attempts in this build stopped there: the
flow's first run could not find the project's root (fixed before any
layout), and the diodes placed before the repairs lost 44 gates to the
repairs' legalization, which then spread them further in three rounds of
their own; both stopped the flow by its own check.

Detailed route 0 violations. The first sign-off of the routed top
(top_full with ``--record``, 07:19) failed routing and DRC on one M2.b
notch of ``clock_trunk_engine2_net`` at engine 2's clk pin (1,632.77,
1,451.58 um): the trunk's wire ran 0.18 um beside the pin. The final report
now fills that gap (``trunk pin fill: clock_trunk_engine2_net Metal2
(1632.680, 1451.520) to (1632.860, 1452.140) um``); the report and GDS were
made again from the same ``6_1_fill.odb``.

The final sign-off of the top, ``signoff run signoff/stx_top.toml --record
--out build/signoff/top_full`` on that ``6_final``: ``SIGNOFF PASS stx_top:
31 passed; not applicable: frozen, rebuilt, record`` (the run before it,
with the fill as a special wire that the DEF leaves out, had failed the same
notch). Setup +0.967 ns, hold +0.128 ns, 157.45 mW at the workload (each
engine at 36.94 mW), 424,690 um2 of cells, wire 1.804 m, die 9.592 mm2.

``make block-diodes-top``: 240 pins, none without a diode within 5 um
(``make block-diodes-top-fault`` fails on the top after the tree, as it
must). ``make topmetal-check-top``: 0 TM2.bR markers. ``make
trunk-check-top`` passes.

The stricter deck (``make antenna-strict-top``, 2 threads) on the final
``6_final.gds``: 20 markers on 2 gates, all up to 220, none over
(ANTENNA-STRICT PASS). Traced by ``scripts/antenna_trace.py`` (on the same
layout before the fill, whose markers were the same 20): the top's
``_13655_/A1`` (``sg13g2_mux2_1``, net ``transfer[71]``, driven by
``u_apb_regs.transfer[71]``) at 201.1 from Metal2, and inside the engine the
D pin of ``write_data[23]``'s register (net ``net794``) at 200.2. No gate on
an engine input or a late-joined engine output is marked.

ECO
---

ECO layout (``make eco-layout`` with ``ECO_PARASITICS`` set to a copy of
the first top run's parasitics, whose layout differs from the final one by
the one fill): 87 cells removed, 0 start cells moved, router clean after
its first route, one antenna round of 12 diodes. The removed fanout
buffers of the new top are ``fanout1303``, ``fanout331``, ``fanout332`` and
``fanout333``, which signoff/stx_top_eco.toml now excepts. Its final report
and GDS were made again with the fill, from the same ``6_1_fill.odb``.

Sign-off: ``signoff run signoff/stx_top_eco.toml --record --out
build/signoff/eco_full``: ``SIGNOFF PASS stx_top_eco: 32 passed; not
applicable: rebuilt, record``, the frozen start compared with the final top.
413 cells added (at most 600), 87 removed, 0 start cells moved; setup
+0.463 ns (goal at least 0.30), hold +0.127 ns, 157.56 mW (within 1% of
release 1.3's 158.673 mW), 432,656 um2 of cells; mutants 27 of 30 and 16
of 20. The top's setup slack of +0.967 ns falls to +0.463 ns in the ECO;
the worst path (``slack`` of eco_full) runs from the input port
``stx_ready`` to the ECO's new register ``u_stream_tx.stx_data[7]``, and
was not analysed further.

The stricter deck on the ECO'd top's ``6_final.gds``: the same 20 markers
on the same 2 gates as the top, none over 220 (ANTENNA-STRICT PASS). ``make
block-diodes-top``, ``make topmetal-check-top`` and ``make trunk-check-top``
pass on the ECO'd top. 18 scan chains of 20,510 flops shift
(``scan-shift-final``).

Runs
----

In order, on build s20 (times UTC, 26 December):

- 04:13 ``make -j2 signoff`` at 94e0f5a: the engine to GDS, its timing run
  (``engine_final_timing``), its ECO and the first ``engine_full`` (failed
  as above); the top's flow stopped at its global route (the project root
  unknown to antennas.tcl).
- 05:36 and 05:43 ``make -C flow/stx_top finish`` by hand: stopped at the
  global route (44 gates without a diode), then ran with the diodes after
  the repairs; stopped at 06:26 once the engine's layout was to change.
- 06:10 ``make -C flow/stx_engine eco_trunk_clear`` on the ECO's database
  (c173265): ``input741`` moved, trunk check passed.
- 06:27 engine ``--only timing`` run, views, and the top's flow from
  synthesis to GDS (07:18); beside it the engine's ``--record`` run.
- 07:19 first top_full ``--record``: failed the trunk notch; ECO layout on
  a copy of its parasitics (07:27 to 07:44).
- 08:00 and 08:37 the top's and the ECO's final reports and GDS made again
  with the fill: first as a special wire (left out of the DEF, so the
  second top_full failed the same notch), then as a patch of the wire.
- 08:51 top_full and eco_full, each ``--record``: both SIGNOFF PASS.
- The own scripts ran by their verdict targets (``make verdict-NAME``,
  ``make eco-verdict-NAME``) as their inputs were ready, not by ``make
  own-scripts``; runs/release_1_8_verdicts.txt lists them.
