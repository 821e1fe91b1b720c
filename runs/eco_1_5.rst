Release 1.5 ECO
===============

Release 1.5 mends two faults of release 1.4's top: a second ``RESTART``
written while ``RESTART_BUSY`` read 1 dropped the beats taken after the
input reopened, and a core reset just before a BIST_STATUS capture read
done with every fail bit 0. The mend is in ``eco/rtl.patch`` (commit
8665aa7) and its tests in ``eco/tb.patch`` (runs/eco_1_5_bench.rst). It is
built as release 1.4 was, as one functional ECO from release 1.3's routed
top. This record covers the release build 1.5 (build rel16) up to the ECO's
layout, which is not yet clean.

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

The error comes from ``global_route -end_incremental`` in the round, although
it now names a congestion report file, so the incremental global route after
a detailed route in the same session still has an argument or state that
points its markers at the report folder. That is the next thing to find. The ECO's sign-off run (eco_full), the own
scripts on the ECO'd top, the scan chain lengths and the release run have
not been made for release 1.5.

CI
--

``.ci/run`` of commit f9a55cd passed 24 of 24 steps in 840 s (runs/ci.rst).
