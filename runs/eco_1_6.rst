Release 1.6 ECO
===============

Release 1.6 mends one fault of release 1.5's TAP. A BIST request made during
a run is taken by the sequencer in the core cycle after the run ends, so the
sequencer's done is high for that one core cycle (8.7 ns against a ``tck``
period of 50 ns). Release 1.5 held BIST_STATUS running until ``done_held``,
the synchronized done one ``tck`` edge later, had been set. Where the
synchronizer missed the short done, running stayed set through the whole
drain of the queued request and its run, and BIST_STATUS read 0x000003
instead of 0x000001. The mend holds running for two ``tck`` edges after
the synchronized running falls (``running_last``, ``running_held``), which
covers the one-edge skew between the synchronizer's bits, and hides it as
soon as ``done_held`` is set (commit 6cdd4a5). Waiting is still held until
the synchronized running is seen, because running lasts a whole march. It
is built as releases 1.4 and 1.5 were, as one functional ECO from release
1.3's routed top.

Tests
-----

Both tests were run on release 1.5's ``stx_tap.v`` (``eco/rtl.patch`` of
commit 40e15e2) and on the mend.

.. list-table::
   :header-rows: 1

   * - Test
     - Release 1.5
     - Release 1.6
   * - ``make tap-status``, six queued runs with done for one core cycle at
       six offsets against ``tck`` (commit dabad65)
     - fails 3 of 51 scenarios, those in which the synchronizer misses
       done: ``edge 57 captures 000003 5 tck edges after the end of the
       first run, expected waiting``
     - passes, 51 scenarios, 1,938 captures
   * - ``bist_queued_capture`` in the ``bist`` run, three BIST runs each
       requested during the one before, drains held by ``stx_ready``
       (commit 9160710)
     - fails, ``drain 3, capture 6 tck cycles after the input reopened:
       BIST_STATUS 000003, expected 000001``; in drain 2 at ``clk`` periods
       8.600 to 8.800 ns
     - passes, 110 captures in the last drain; sign-off's bench 17 of 17
       with the column figures unchanged

``make tap-status-fault`` fails 20 of 51 scenarios as it must. The test adds
0.616 ms simulated (12,329 ``tck`` cycles) and 1 s to 2 s of wall time to
the ``bist`` run.

Change set and layout
---------------------

``make eco-plan`` on build rel16's release 1.3 top::

    eco plan: 4195 registers differ in structure, 26 in function (24 found by 4096 samples, 2 only by the solver)
    eco plan: 301 logic cells mapped again for area as 251, 0 cone outputs joined to other nets
    eco plan: 85 registers added, 26 changed, 8 outputs, 301 logic cells in their cones, 46 nets of the base reused

The patched synthesis gives 12,132 cells (sign-off count) against 12,052 in
release 1.5, although only one flop was added, which again shows ABC's
variation with small RTL changes. ``make -C flow/stx_top_eco layout``,
started at 22:36, put ``running_last`` and ``running_held`` on existing
``tck`` leaves, removed 89 cells (four fewer than release 1.5, since the
plan reuses their nets) and added one slew buffer::

    slew on the global route: _06538_ 2.120 ns (at most 2.006)
    slew buffer eco_slew_0 behind _12118_ on _06538_
    router violations: 0, reroute rounds: 0, antenna rounds: 1

Sign-off
--------

``signoff run -j 6 signoff/stx_top_eco.toml --record --out
build/signoff/eco_full`` on that layout, started at 22:49 with the sources of
commit 9160710 and the configuration of 6fd7286, gave::

    PASS  mutants      2 of 2 items passed, 2441 s
    PASS  goals        15 of 15 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS stx_top_eco: 32 passed; not applicable: rebuilt, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (eco_full, build rel16)
     - Release 1.6 (eco_full, build rel16, layout of 22:36)
   * - setup, slow corner; hold, fast corner
     - +0.61618 / +0.11165 ns
     - +0.64883 / +0.11194 ns
   * - power at the workload
     - 158.78 mW
     - 158.77 mW
   * - column times: workload, burst, latency
     - 16,734; 17,973; 32,421 cycles
     - the same
   * - cells after synthesis; added; removed; moved
     - 12,052; 418 (at most 440); 93; 0
     - 12,132; 412 (at most 600); 89; 0
   * - cell area; wire length
     - 430,383 um2; 1.858 m
     - 430,387 um2; 1.859 m
   * - mutants caught: all, control
     - 26 of 30; 16 of 20
     - 27 of 30; 16 of 20
   * - scan chains 7, 15, 17
     - 1,265; 1,298; 97 flops
     - 1,266; 1,297; 98 flops

The survivors are in release 1.3 logic (``stx_mbist``, ``stx_engine_pass``,
``stx_sram_1p_512x32``, ``stx_engine_backtrace``, ``stx_sync``).

The ten own scripts on the ECO'd top (``make eco-verdict-*`` on the same
database, 22:49 to 00:30) passed: flat timing in every mode (+0.275 ns setup
at the slow corner, +0.058 ns hold at the fast corner), supply EM (worst
ratio 0.568), the IR check (0.643% VDD, 0.543% VSS, 0.803% at 1.25 times),
the EM and IR report, scan shift (18 chains, 20,510 flops), the trunk check,
both four-state checks, the hand-off views and the memory BIST on the final
netlists. ``make signoff-verdicts`` then passed on all 27 verdicts, those of
release 1.3's levels being build rel16's.

The release run, ``signoff run -j 4 signoff/stx_top_eco.toml --release``
in a clone of commit 6fd7286 under /work on the same build, started at
23:32, gave ``SIGNOFF PASS stx_top_eco: 33 passed; not applicable:
rebuilt``, with the lock and the record compared and the same figures.

Release build 1.6
-----------------

``make -j2 signoff`` in a fresh clone of commit 6fd7286 under /work, with
``build/`` a link to an empty folder, ran from 23:32 to 02:58 (206
minutes), beside the ECO's release run, CI and the own scripts above, and
ended with every one of its 27 verdicts 0::

    SIGNOFF PASS stx_engine: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS stx_top: 32 passed; not applicable: frozen, rebuilt
    SIGNOFF PASS stx_top_eco: 33 passed; not applicable: rebuilt

The ECO's run compared its figures with runs/signoff.csv (``PASS record 19
of 19 items``). The engine, release 1.3's top and the ECO gave exactly the
figures of the runs on build rel16 (engine +0.237804 / +0.058102 ns and
37.27 mW; release 1.3's top +0.684141 / +0.110576 ns and 158.68 mW; the ECO
+0.648831 / +0.111941 ns, 158.77 mW, 412 cells added, 89 removed, 0 moved,
mutants 27 of 30 and 16 of 20). The release 1.3 top's netlist was equal to
rel16's apart from comment lines, the plan printed the same four lines, the
layout added the same slew buffer with a clean route, and the own scripts on
the ECO'd top printed the same figures (flat +0.275 / +0.058 ns, supply EM
0.568, IR 0.643% and 0.543%, 18 chains and 20,510 flops).

The release runs (``signoff run -j 5 --release``) of all three
configurations on this build, in the same clone, started at 03:07, gave::

    SIGNOFF PASS stx_engine: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS stx_top: 32 passed; not applicable: frozen, rebuilt
    SIGNOFF PASS stx_top_eco: 33 passed; not applicable: rebuilt

The reroute rounds of eco_finish.tcl did not
run in any layout of this release, since every first route was clean.
