Release 1.5 ECO
===============

Release 1.5 mends three faults of release 1.4's top: a second ``RESTART``
written while ``RESTART_BUSY`` read 1 dropped the beats taken after the
input reopened, a core reset just before a BIST_STATUS capture read done
with every fail bit 0, and (in the first form of the mend) BIST_STATUS read
0x000000 for one ``tck`` period between running and done. The mend is in
``eco/rtl.patch`` and its tests in ``eco/tb.patch`` and tests/tap_status
(runs/eco_1_5_bench.rst, eco/README_tb.rst). It is built as release 1.4
was, as one functional ECO from release 1.3's routed top. This record
covers the release build 1.5 (build rel16), the ECO's layout runs and its
sign-off. The first sections describe the ECO of the first mend, and
"Held run state" the layout and sign-off of the release.

Base levels
-----------

``make -j2`` of the engine and top targets, started at 04:38 in
``/work/main`` with an empty ``build/`` at commit e5bd207 and continued to
commit f9a55cd before the top's sign-off (none of the commits in between
changes a file that the engine or release 1.3's top reads), gave:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict and figures
   * - engine_full
     - ``SIGNOFF PASS stx_engine: 31 passed; not applicable: frozen,
       rebuilt, levels``; setup +0.2378 ns, hold +0.058102 ns, as in rel15
   * - top_full (release 1.3's top)
     - ``SIGNOFF PASS stx_top: 32 passed; not applicable: frozen,
       rebuilt``; setup +0.68414 ns, hold +0.11058 ns, 158.68 mW, as in
       rel15
   * - own scripts of both levels
     - all 14 verdicts 0, ``check-routed`` among them (runs/check_placed_bands.rst)

Change set
----------

``make eco-plan`` with the sampled comparison alone found 22 changed
registers. It missed ``u_apb_regs.restart_pending``, whose change needs an
APB write to ``CTRL`` while a restart is open, and ``u_tap.data_shift[5]``.
Those two registers would have kept release 1.4's cones in the layout.
scripts/eco_plan.py now puts every input bit of a register that differs in
structure to z3 (commit 939c96e)::

    eco plan: 846 registers differ in structure, 24 in function (22 found by 4096 samples, 2 only by the solver)
    eco plan: 61 sampled matches with base nets not proved, not reused
    eco plan: 80 registers added, 24 changed, 8 outputs, 387 logic cells in their cones, 12 nets of the base reused

The 80 added registers are release 1.4's 57 and release 1.5's 23
(``u_tap.done_held``, ``u_tap.fail_held[19:0]``,
``u_core_reset_tck_sync.stage1`` and ``stage2``). The plan takes 5 minutes
41 seconds.

Layout
------

The edit placed every new cell with no start cell moved, kept the slack
before routing at +0.68 / +0.11 ns, put the 23 ``tck`` registers in front
of TAP flops of chain 17, hung the two reset synchronizer flops on existing
``tck`` leaves, removed 96 dead cells and destroyed the wires of 407 nets.
The detailed router then fell from 3,052 violations to 6 by its 15th pass
and stayed at 5 or 6 up to its 38th, when the run was stopped (it was
bound for 64). A second run with the first route cut at 24 passes wrote the
report::

    Short          clock_trunk_spine_net / eco_net_9942          Metal2 (1635.26, 1260.28)
    Short          clock_trunk_spine_net / u_tap.data_shift\[8\]  Metal2 (1634.78, 1230.04)
    Metal Spacing  net3720 / net644                               Metal2 (1665.70, 1214.37)

(two markers each for the shorts). Both shorts lie where the clock trunk's
spine runs past the TAP, at its tapered Metal2 wire near a pin, and both
other nets are new or rewired by the ECO. Its first round of rerouting
stopped on a script error (the marker file's folder given as the
congestion report) before it routed.

eco.tcl (uncommitted at that run, committed with this record) now reroutes
the named signal nets, the trunk excepted, from new guides, at most three
rounds. A third run of ``make eco-layout`` with it (commit 3ebeffb),
started at 09:38, ended the same way. Its first route, cut at 24 passes,
left the same five violations, and the round named the four signal nets
and kept the trunk::

    reroute round 1: 5 violations, nets rerouted: eco_net_9942 net3720 net644 {u_tap.data_shift\[8\]}
    [ERROR ODB-0269] Unable to open .../reports/ihp-sg13g2/stx_top/eco to write markers

A probe of the edit alone (``ECO_EDIT_ONLY``) read the cells under the
markers: the legalizer had put ``eco__14268_`` (o21ai, x 1634.88 to 1637.28)
and ``eco__14258_`` (nand2, x 1634.40 to 1636.32) under the spine's Metal2 at
x 1635, which release 1.3's layout holds fixed at the trunk rule's 0.4 um
width, so their pins had no access from Metal2. Two short probes on the
engine and on the edit database did not reproduce ODB-0269 (they had no
congestion), so its cause was not found.

Fourth run: keep-out
~~~~~~~~~~~~~~~~~~~~

eco.tcl now legalizes the new cells with placement blockages over the
trunk's Metal1 and Metal2 wires, widened by one Metal2 pitch (61
rectangles), removes them after each legalization and stops if a new cell
overlaps them. With the blockages left out (a copy of the script, edit
only), the check stopped the run on seven cells, ``eco__14268_`` among
them. The layout was split: eco.tcl saves ``6_eco_route.odb`` after its
first route, and eco_finish.tcl goes on from it in a session of its own. Its
report reader was run on a report with an unknown line and on a missing
report, and stopped on both.

In the run of 12:03 the first route was clean at its fifth pass (2,919,
1,423, 1,396, 89, 8, 0 violations). The antenna repair then put a diode,
``ANTENNA_138``, under the spine at x 1973.56 to 1973.96; its net ``net50``
reached it with a Via1 0.18 um from the spine, and the trunk neighbours'
three reroutes left it there (``1 nets still too close after three
reroutes: net50``; the trunk check needs 0.42 um).

Fifth run: diodes outside the keep-out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

eco_finish.tcl now legalizes the antenna diodes the same way, every other
cell locked, and stops if a diode overlaps the keep-out or another cell
moved. ``make -C flow/stx_top_eco layout``, started at 12:50 with the
scripts of commit e007e2e, gave the lines below. Two additions to
eco_finish.tcl in that commit were written while the run's first step ran,
and its second step may have read the file without them: they remove stale
router reports and count the violations of trunk-neighbour reroutes, and
this run had no reroute::

    new cells under the trunk's keep-out: 0        (both legalizations)
    start cells moved: 0
    cells removed: 96
    router violations after the first route: 0     (fifth pass, 4 min 3 s)
    antenna round 1: 5 diodes, under the trunk's keep-out: 0 , other cells moved: 0
    router violations: 0, reroute rounds: 0, antenna rounds: 1
    trunk neighbours: none too close after 0 reroutes

The rerouting rounds of eco_finish.tcl did not run, since the first route
was clean; they have not been seen to work on a database with violations.

Sign-off and own scripts
------------------------

``signoff run -j 6 signoff/stx_top_eco.toml --out build/signoff/eco_full``
on the fifth run's database, started at 14:21, passed 31 checks and failed
two::

    FAIL  goals        14 of 15 items passed, 0 s
            fail eco_cells_over_synthesis: 8 (at most 0)
    FAIL  record       17 of 19 items passed, 0 s
            fail eco_cells_over_synthesis: 8, recorded as -146 (within 2.92)
            fail excepted_endpoints: 1344, recorded as 1290 (within 0.02)
    SIGNOFF FAIL stx_top_eco (not signed off): 31 passed; failed: goals, record; not applicable: rebuilt

The goal holds the ECO to twice the cells that the patched synthesis adds.
Synthesis grows by 267 cells (12,099 against 11,832), and the ECO adds 542:
387 logic cells, 80 registers, 49 fanout buffers of the script and 14 of
``repair_design``, 8 port buffers, 3 leaf buffers and a tap. It removes 96.
The plan builds each changed cone anew from the patched netlist, so the
TAP's capture multiplexer, whose first gates read ``bist_result`` in
release 1.4 and read ``fail_held`` now, is removed and added again as new
cells. Rewiring those gates instead has not been tried. The miss stands in
signoff/pending. The record moved with the design: the 23 new ``tck``
registers and the changed TAP paths add 54 endpoints under the crossing
exceptions. The same command with ``--record``, started at 15:07 on the same
database with the pending row in place, renewed runs/signoff.csv and gave::

    OPEN  goals        14 of 15 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN stx_top_eco (not signed off): 31 passed; open: goals; not applicable: rebuilt, record

The release runs of the engine and of release 1.3's top on this build, in a
clone at commit b9b318f under /work, gave ``SIGNOFF PASS stx_engine: 31
passed; not applicable: frozen, rebuilt, levels`` and ``SIGNOFF PASS
stx_top: 32 passed; not applicable: frozen, rebuilt``. No release run of the
ECO was made, since its goal is open.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (eco_full, build rel15)
     - Release 1.5 (eco_full, build rel16)
   * - setup, slow corner; hold, fast corner
     - +0.680 / +0.111 ns
     - +0.67972 / +0.11118 ns
   * - flat across both levels (``make flat-timing``)
     - +0.275 / +0.058 ns
     - +0.275 / +0.058 ns
   * - power at the workload
     - 158.74 mW
     - 158.77 mW
   * - column times: workload, burst, latency
     - 16,734; 17,973; 32,421 cycles
     - the same
   * - cells after synthesis; added; removed; moved
     - 12,060; 310; 20; 0
     - 12,099; 542 (at most 534); 96; 0
   * - cell area; wire length
     - 428,485 um2; 1.850 m
     - 430,905 um2; 1.867 m
   * - static IR drop VDD, VSS; at 1.25 times
     - 0.642%, 0.535%; 0.803%
     - 0.643%, 0.535%; 0.803%
   * - supply EM, worst of the bar
     - 0.568
     - 0.568
   * - chain 17 (TAP)
     - 70 flops
     - 93 flops

The ten own scripts on the ECO'd top (``make eco-verdict-*``) passed:
flat timing in every mode, supply EM, IR check, the EM and IR report, scan
shift (18 chains, 20,505 flops), the trunk check (TRUNK PASS, 7 nets, 177
shapes), both four-state checks, the hand-off views and the memory BIST on
the final netlists. ``ir-check-top`` and ``em-ir-report`` first failed
because they were started before the sign-off run had written its
``report.json``, and passed when run again after it.

Held run state
--------------

The first mend took BIST_STATUS bit 2 from ``done_held``, loaded one ``tck``
edge after the synchronized done, while bit 1 still came straight from the
synchronizer. The sequencer lowers running and raises done on one core
edge, so a capture in the ``tck`` cycle after the synchronized done rose
read 0x000000. The TAP now holds waiting until running is seen and running
until ``done_held`` is set (commit 9de6f56). A unit bench of ``stx_tap``
with one status input moved across a ``tck`` edge (tests/tap_status) then
found that a core reset shorter than the path from ``rst_n`` to the
sequencer's flags let the held flops load the old state again after
``u_core_reset_tck_sync`` released them, and that the synchronized running
could still show during the reset. The core reset now passes a second
``tck`` synchronizer (``u_core_reset_tck_hold``) and hides the synchronized
waiting and running (commit f8fdc2a). The bench results on each form of the
mend are in eco/README_tb.rst. The APB side's ``STATUS`` was read for the
same pattern: its three bits are separate indications, and none of its rules
ties two of them to one cycle.

Change set
~~~~~~~~~~

The patched synthesis varies by tens of cells with small RTL changes, which
moves the ECO's cell goal (twice the cells that synthesis adds):

.. list-table::
   :header-rows: 1

   * - RTL and plan
     - Synthesis (sign-off count)
     - Plan: registers, logic cells
     - Cells added, at most
   * - first mend, whole cones for changed registers (layout of 12:50)
     - 12,099
     - 80, 387
     - 542, 534
   * - held waiting and running, base nets reused in every cone (layout of 17:08)
     - 12,091
     - 82, 298
     - 443, 518
   * - second reset synchronizer, same plan (layout of 18:09)
     - 12,052
     - 84, 304
     - 451, 440
   * - the same, cones mapped again for area (layouts of 18:51 and 20:05)
     - 12,052
     - 84, 252
     - 416 and 418, 440

Inside the cones of changed registers the plan now reuses base nets that z3
proves equal, as it already did in the cones of new registers (commit
2a9dcac). The plan's logic is then mapped again by ABC for area, and taken
only once Yosys's ``sat`` has proved the old and new cones equal on a miter
(commit 117014f)::

    eco plan: 304 logic cells mapped again for area as 252, 0 cone outputs joined to other nets

That proof was seen to fail: with one ``nand2`` of the mapped cone changed
to an ``and2`` in a scratch copy, ``sat -verify`` stopped with ``Called with
-verify and proof did fail!``. The layout of the third row (18:09, router
clean after its first route, 93 cells removed) was measured by ``signoff run
--only frozen,goals`` (``cells_added`` 451; its frozen check, still with the
except list of the layout of 17:08, failed, and its items were not read) against the synthesis count of the
fourth row's sign-off, and was not signed off.

Layouts
~~~~~~~

The layout of 18:51 was clean after its first route and added 7 antenna
diodes. Its sign-off (eco_full, started at 19:09 with ``--record``) failed
two checks::

    FAIL  electrical   25 of 28 items passed
            fail slew/func/slow_1p08V_125C: 8 pins over; worst eco_fanout_32/A 2.677 ns (at most 2.507)
    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught

The slow net was ``_07133_``, the APB read decode behind the ``nor2_1``
``_12808_``. The ECO had moved two of its eight loads behind a new
``eco_fanout`` buffer, so the net changed, lost its wires and was routed
again, and the incremental route took it 810 um instead of 352 (wire
capacitance 0.19 pF against 0.084 pF in release 1.3). eco.tcl now estimates
each changed net's slew on its global route and puts a buffer beside a
driver that comes within 20% of the limit (commit 1764419). In the layout of
20:05::

    slew on the global route: _06538_ 2.207 ns (at most 2.006)
    slew on the global route: _07133_ 2.450 ns (at most 2.006)
    slew buffer eco_slew_0 behind _12118_ on _06538_
    slew buffer eco_slew_1 behind _12808_ on _07133_
    router violations after the first route: 0
    router violations: 0, reroute rounds: 0, antenna rounds: 0

The surviving mutant in new logic was ``!bist_running`` stuck at 1 in
``status_waiting``, which makes BIST_STATUS read 0x000003 for one ``tck``
cycle at the start of running. No bench run reached it, because with no
traffic the request handshake still shows waiting then. ``bist_start_capture``
now holds the drain with ``stx_ready`` and sweeps one capture a run across
the start of running, and it fails on that mutant (eco/README_tb.rst).

Sign-off
~~~~~~~~

``signoff run -j 6 signoff/stx_top_eco.toml --record --out
build/signoff/eco_full`` on the layout of 20:05, started at 20:35 with the
sources of commit 24d6a18, gave::

    PASS  electrical   28 of 28 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        15 of 15 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS stx_top_eco: 32 passed; not applicable: rebuilt, record

The mutants caught 26 of 30 over all modules and 16 of 20 in control. The
block's worst setup path is now one of the ECO's, from ``stx_ready`` to
``u_stream_tx.stx_data[4]`` (+0.616 ns at the slow corner), where release
1.4's worst was +0.680 ns on other paths. The worst path through the
remapped cells into a ``tck`` register keeps +7.24 ns, and into a ``pclk``
register +3.21 ns (OpenSTA on the final database with the run's slow
extraction).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (eco_full, build rel15)
     - Release 1.5 (eco_full, build rel16, layout of 20:05)
   * - setup, slow corner; hold, fast corner
     - +0.680 / +0.111 ns
     - +0.61618 / +0.11165 ns
   * - flat across both levels (``make flat-timing``)
     - +0.275 / +0.058 ns
     - +0.275 / +0.058 ns
   * - power at the workload
     - 158.74 mW
     - 158.78 mW
   * - column times: workload, burst, latency
     - 16,734; 17,973; 32,421 cycles
     - the same
   * - cells after synthesis; added; removed; moved
     - 12,060; 310; 20; 0
     - 12,052; 418 (at most 440); 93; 0
   * - cell area; wire length
     - 428,485 um2; 1.850 m
     - 430,383 um2; 1.858 m
   * - static IR drop VDD, VSS; at 1.25 times
     - 0.642%, 0.535%; 0.803%
     - 0.643%, 0.536%; 0.803%
   * - supply EM, worst of the bar
     - 0.568
     - 0.568
   * - scan chains 7, 15, 17
     - 1,266; 1,297; 70 flops
     - 1,265; 1,298; 97 flops

The ten own scripts on the ECO'd top passed (``make eco-verdict-*``): flat
timing in every mode, supply EM, the IR check, the EM and IR report, scan
shift (18 chains, 20,509 flops), the trunk check, both four-state checks,
the hand-off views and the memory BIST on the final netlists, and ``make
signoff-verdicts`` passed on all 27 verdicts. Chains 7 and 15 hold one flop
fewer and one more than in release 1.4, and the cause was not traced.

The release run, ``signoff run -j 5 signoff/stx_top_eco.toml --release``
in a clone of commit e443669 under /work on the same build, started at
21:17, gave ``SIGNOFF PASS stx_top_eco: 33 passed; not applicable:
rebuilt``, the lock and the record compared. The engine and release 1.3's
top did not change and had their release runs at commit b9b318f on this
build (above).

Not run: a full ``make -j2 signoff`` from an empty ``build/`` on the final
commit. The base levels are those of build rel16 (above), and the ECO's
steps were run by hand with the commands of the Makefile's targets, the plan
with ``scripts/eco_plan.py`` directly on the synthesis that ``make
eco-plan`` had written. The reroute rounds of eco_finish.tcl did not run in
any layout of this release.

CI
--

``.ci/run`` of commit f9a55cd passed 24 of 24 steps in 840 s (runs/ci.rst).

``.ci/run`` of commit e443669 passed 26 of 26 steps in 1,058 s (runs/ci.rst).
