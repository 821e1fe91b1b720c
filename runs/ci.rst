Continuous integration
======================

``bash .ci/run`` in a fresh clone of commit 9a0c427 (the landing of release
1.3; commit 1b7aacc after it changes only the README), with a bare
environment and ``HOME`` set to a new empty folder, alone on the machine,
gave ``ci: 22 passed, 0 failed`` in 1,061 s of steps (17 minutes 42 s from
start to end), within the 20-minute aim.

``bash .ci/run`` in a fresh clone of commit 6935d72, with ``HOME`` set to a
new empty folder and the session's environment otherwise, at low priority
beside the engine flow of build rel14 (the release build 1.3), gave ``ci: 22
passed, 0 failed`` in 1,017 s of steps (16 minutes 57 s from start to end),
within the 20-minute aim. ``mutants_top`` took 356 s, ``engine_gpl`` 160 s,
``scan_shift`` 129 s and ``check_placed`` 99 s.

``bash .ci/run`` in a fresh clone of commit 39c5465, with ``HOME`` set to a
new empty folder and the session's environment otherwise, beside the derived
core's top record run and the last scripts of its build, gave ``ci: 22
passed, 0 failed`` in 1,058 s of steps (17 minutes 38 s). Commit 1bf0df6
after it changed only records.

``bash .ci/run`` in a fresh clone of commit 3a6c6af, with ``HOME`` set to a
new empty folder and the session's environment otherwise, at low priority
beside the engine flow of build rel13, gave ``ci: 22 passed, 0 failed`` in
1,031 s of steps (17 minutes 11 s), within the 20-minute aim. The two new
steps, ``trunk_snap`` and ``trunk_snap_fault``, took under a second each;
``mutants_top`` took 403 s, ``engine_gpl`` 125 s, ``scan_shift`` 118 s
and ``check_placed`` 101 s.

``bash .ci/run`` in a fresh clone of commit acd2630, with ``HOME`` set to a
new empty folder and the session's environment otherwise, beside the engine
flow of the release build 1.2, gave ``ci: 20 passed, 0 failed`` in 1,666 s
(27 minutes 46 s). It is over the 20-minute aim, as the machine was shared.
Between c01fa1f and acd2630 only records and the README changed.

``bash .ci/run`` in a fresh clone of commit c01fa1f, with ``HOME`` set to a
new empty folder and the session's environment otherwise, beside build rc2's
top sign-off and build rc3's engine flow, gave ``ci: 20 passed, 0 failed`` in
1,946 s (32 minutes 26 s). It is over the 20-minute aim, as the machine was
shared.

``bash .ci/run`` in a fresh clone of commit 0c43749, with an empty ``HOME``
(a new empty folder) and an empty environment apart from ``PATH``, beside
the top's sign-off run of build dev12, gave ``ci: 20 passed, 0 failed`` in
1,412 s (23 minutes 32 s); ``mutants_top`` took 406 s, ``engine_gpl``
202 s and ``scan_shift`` 190 s. It is over the 20-minute aim.

``bash .ci/run`` in a fresh clone of commit 4ec9837, with an empty ``HOME``
and an empty environment apart from ``PATH``, at low priority beside two
development builds, gave ``ci: 20 passed, 0 failed`` in 1,679 s (27 minutes
59 s). ``lockstep_fault`` passed with the generator of commit 0e01052.

``bash .ci/run`` in a fresh clone of commit 2148eb8, with an empty ``HOME``
and an empty environment apart from ``PATH``, at low priority beside the
engine flow of a development build, gave ``ci: 19 passed, 1 failed`` in
1,606 s (26 minutes 46 s). ``lockstep_fault`` failed in 1 s, because its
generator looked for the finish unit's gate enable as commit 7c96c5f wrote
it, and commit 6e7c5e1 had rewritten it::

    engine_copies: the finish unit's gate enable was not found

Commit 0e01052 plants the fault in the new text, and ``make
lockstep-fault`` then fails the lockstep at cycle 22,142 as before, in 19 s
on the working tree. The new steps took 58 s (``lockstep``) and 1 s;
``mutants_engine`` 153 s, ``mutants_top`` 405 s, ``engine_gpl`` 259 s.

``bash .ci/run`` in a fresh clone of commit 850b9cc (the last change to
``signoff/pending`` and the README), with an empty ``HOME``, an empty
environment apart from ``PATH``, an empty ``build/`` and no other run on the
machine, gave ``ci: 18 passed, 0 failed`` in 1,752 s (29 minutes 12 s);
``engine_gpl`` took 370 s, ``mutants_top`` 376 s and ``scan_shift`` 291 s.
The top's mutant figures were those of the run below.

``bash .ci/run`` in a fresh clone of commit d18190d (the release build
1.1's records), with an empty ``HOME`` (a new empty folder), an empty
environment apart from ``PATH`` and an empty ``build/``, with no other run
on the machine::

    --- model passed (3 s)
    --- cases passed (27 s)
    --- function_engine passed (18 s)
    --- function_top passed (38 s)
    --- mutants_engine passed (181 s)
    --- mutants_top passed (407 s)
    --- coverage passed (66 s)
    --- four_state passed (1 s)
    --- four_state_fault passed (2 s)
    --- scan_shift_fixture passed (22 s)
    --- rc_fit_fault passed (1 s)
    --- engine_gpl passed (496 s)
    --- check_placed passed (210 s)
    --- check_placed_fault passed (2 s)
    --- scan_shift passed (298 s)
    --- proofs passed (7 s)
    --- early_engine passed (37 s)
    --- early_top passed (88 s)
    ci: 18 passed, 0 failed

1,905 s in all (31 minutes 45 seconds), over the 20-minute aim and within
the 180-minute limit. ``engine_gpl`` and ``scan_shift`` took 496 s and
298 s, against 137 s and 107 s in the run of baac696 further below; the
cause was not looked into. The top's mutants: 27 of 30 and 16 of 20 in
control, survivors 2, 21 and 25 in all and 93, 96, 101 and 105 in control,
those of the table after commit 40e27d4 below.

``bash .ci/run`` in a fresh clone of commit 7f051b2, with an empty ``HOME``
(a new empty folder), an empty environment apart from ``PATH`` and an
empty ``build/``, run under ``nice -n 10`` beside the release build 1.1
(the engine's flow) and a top mutant run of 4 jobs, on a freshly started
machine::

    --- model passed (2 s)
    --- cases passed (21 s)
    --- function_engine passed (16 s)
    --- function_top passed (28 s)
    --- mutants_engine passed (190 s)
    --- mutants_top passed (463 s)
    --- coverage passed (54 s)
    --- four_state passed (1 s)
    --- four_state_fault passed (1 s)
    --- scan_shift_fixture passed (19 s)
    --- rc_fit_fault passed (1 s)
    --- engine_gpl passed (441 s)
    --- check_placed passed (276 s)
    --- check_placed_fault passed (4 s)
    --- scan_shift passed (317 s)
    --- proofs passed (8 s)
    --- early_engine passed (62 s)
    --- early_top passed (116 s)
    ci: 18 passed, 0 failed

2,021 s in all (33 minutes 41 seconds), on a loaded machine. Its mutant
runs gave the engine 26 of 30 and 19 of 20 in control, and the top 27 of
30 and 14 of 20 in control. The top's survivors in that run were 2, 21 and
25 in all and 93, 96, 100, 101, 103 and 105 in control. The draw now ends
at mutant 31, so 32 of the table further below is no longer drawn, and 25
(the load arbiter's grant enable stuck at 1) survives in its place.

Commit 40e27d4 adds two top bench tests for the control survivors 100 and
103 (tests/cases/README.rst, case ``bist``). A top mutant run of that
commit (``signoff run --only mutants``, 4 jobs) caught both: 27 of 30 in
all, as before, and 16 of 20 in control. The bench's column figures stayed
at 16,734, 17,973 and 32,421 cycles, and coverage at 100% of lines and
99.35% of branches. Gate simulation of the new tests was not run there; it
runs in the release build 1.1 (runs/signoff_build.rst).

.. list-table:: Top survivors after commit 40e27d4
   :header-rows: 1

   * - Mutant
     - Change
     - Why no port shows it
   * - 2 (all)
     - a state bit of engine 1's BIST controller inverted in its setup
       state, in the logic of ``bist_data``
     - ``bist_data`` is already 0 whenever the controller is idle: reset
       clears it and every run ends on the last element's read of 0
   * - 21 (all)
     - engine 3's ``u_backptr`` read enable held on during writes
     - the macro then returns the written word, which nothing samples before
       the next real read replaces it
   * - 25 (all)
     - ``u_load.grant_enable`` stuck at 1
     - a credit granted while a restart holds the input closed cannot show,
       since ``disp_ready`` stays low and the frame reset that ends that
       window clears the credit and the grant
   * - 93 (control)
     - engine 2's backtrace start removed from the clear of
       ``pending_valid``
     - a start comes only while the backtrace is idle, when the load of
       ``pending_upper`` is off, so both give the same value
   * - 96 (control)
     - the first stage of ``u_control.u_restart_sync`` never reset
     - only a restart request left pending across a core reset moves, by
       one core cycle, and the specification gives no latency for it
   * - 101, 105 (control)
     - the backtrace's clock-gate enable held on while idle (engines 0 and
       3)
     - only pipeline registers whose valid bits stay 0 are clocked, which
       costs power and changes no output

These reasons were argued from the RTL and the specification; no proof of
equivalence was run for them.

``bash .ci/run`` in a fresh clone of commit baac696 (the last commit of
the release records), with an empty ``HOME`` (a new empty folder) and an
empty ``build/``, on an otherwise idle machine::

    --- model passed (1 s)
    --- cases passed (8 s)
    --- function_engine passed (6 s)
    --- function_top passed (13 s)
    --- mutants_engine passed (88 s)
    --- mutants_top passed (425 s)
    --- coverage passed (23 s)
    --- four_state passed (0 s)
    --- four_state_fault passed (1 s)
    --- scan_shift_fixture passed (9 s)
    --- rc_fit_fault passed (1 s)
    --- engine_gpl passed (137 s)
    --- check_placed passed (96 s)
    --- check_placed_fault passed (1 s)
    --- scan_shift passed (107 s)
    --- proofs passed (3 s)
    --- early_engine passed (14 s)
    --- early_top passed (27 s)
    ci: 18 passed, 0 failed

16 minutes 0 seconds in all. The later commits touch only records and the
README.

``bash .ci/run`` in a fresh clone of commit 918b740, with an empty ``HOME``
(a new empty folder) and an empty ``build/``, run under ``nice -n 10``
beside the release build (the engine's full sign-off run and the top's
flow), which took most of the 15 cores::

    --- model passed (3 s)
    --- cases passed (15 s)
    --- function_engine passed (16 s)
    --- function_top passed (31 s)
    --- mutants_engine passed (178 s)
    --- mutants_top passed (662 s)
    --- coverage passed (55 s)
    --- four_state passed (0 s)
    --- four_state_fault passed (1 s)
    --- scan_shift_fixture passed (14 s)
    --- rc_fit_fault passed (1 s)
    --- engine_gpl passed (265 s)
    --- check_placed passed (123 s)
    --- check_placed_fault passed (2 s)
    --- scan_shift passed (133 s)
    --- proofs passed (4 s)
    --- early_engine passed (25 s)
    --- early_top passed (46 s)
    ci: 18 passed, 0 failed

26 minutes 14 seconds in all on the shared machine. The clone holds the
top testbenches' shared JTAG tasks (``tb/stx_jtag_tasks.svh``) and the
resistance fit's new fault case. The earlier runs follow.

``bash .ci/run`` in a fresh clone of commit 8085a9c, with an empty ``HOME``
and an empty ``build/``::

    --- model passed (1 s)
    --- cases passed (8 s)
    --- function_engine passed (8 s)
    --- function_top passed (14 s)
    --- mutants_engine passed (95 s)
    --- mutants_top passed (423 s)
    --- coverage passed (34 s)
    --- four_state passed (1 s)
    --- four_state_fault passed (1 s)
    --- scan_shift_fixture passed (13 s)
    --- rc_fit_fault passed (0 s)
    --- engine_gpl passed (140 s)
    --- check_placed passed (155 s)
    --- check_placed_fault passed (3 s)
    --- scan_shift passed (137 s)
    --- proofs passed (3 s)
    --- early_engine passed (16 s)
    --- early_top passed (33 s)
    ci: 18 passed, 0 failed

1,085 s in all (18 minutes 5 seconds). The clone holds the per-engine load
registers, the engine bench run ``urban`` and the engine abstract's pin antenna data; the top's
early run reads the placed engine's abstract, which carries no antenna
areas. A run of commit 8be1ab0 took 1,129 s and gave the same 18 passes,
as did one of commit 8c345f4 in 1,181 s. The lock check found no locked limits
beside that clone, so it was not applicable there; it runs and passes in
the working tree. Earlier runs took 1127 s at commit 0cf7c62, 1000 s at
commit b9c3d35 and 1293 s at commit 4e4079d. The mutant counts of this run
are those of the table below; its survivors were not read again.

.. list-table:: Mutants
   :header-rows: 1

   * - Level
     - All (bar 26 of 30)
     - Control (bar 14 of 20)
     - Survivors
   * - engine
     - 26 caught, 2 equivalent
     - 19 caught, 2 equivalent
     - 0, 2, 7, 11 (idle macro pins, unused reads, a read register that
       reloads with the same value); 101 in control (a stored minimum that
       follows the running minimum after it has been used)
   * - top
     - 27 caught, 1 equivalent, 2 set aside
     - 14 caught, 2 equivalent
     - 2 in all: an inverted state bit of engine 1's BIST controller, which
       an earlier run proved equivalent and whose proof now ended undecided
       within the check's limit; 21 and 32 in all: write-through reads that nothing uses, and a
       clock-gate enable held on (power only); 93, 96, 100, 101, 103 and 105
       in control: a pending flag cleared late while idle, one cycle more of
       synchronizer latency after a reset, BIST read enables in a cycle where
       nothing is compared or left set after a reset, and clock-gate enables
       held on. 103 can be caught by a core reset in BIST's last element
       followed by a second BIST run; that test is not written yet.

CI with the ECO's steps
-----------------------

``.ci/run`` of commit 9d87f6f (later commits change only records) ran in a
fresh clone with a bare environment and an empty HOME, beside the ECO's
sign-off run (eco_full of build s13a), and ended ``ci: 24 passed, 0 failed``
after 24 minutes 44 seconds. The two new steps took 49 s (``function_eco``)
and 468 s (``mutants_eco``). The run is over the 20-minute aim and under the
180-minute bound (row ``ci_time``).

Lanes side by side
------------------

From commit c414afe on, ``.ci/run`` runs ``model`` and ``cases`` first and
then four lanes side by side: the function steps, the engine's and top's
mutants, the ECO's bench and mutants, and the layout steps. Steps that share
a build folder stay in one lane. A copy of the script with the steps
replaced by ``true`` and ``false``, and one step left out, reported ``ci:
22 passed, 2 failed`` and exited 1.

``.ci/run`` of that commit ran in a fresh clone with a bare environment and
an empty HOME, at low priority beside the release build of release 1.4
(its top's flow and sign-off run), and ended ``ci: 24 passed, 0 failed,
1084 s`` (18 minutes 4 seconds), within the 20-minute aim. The longest lane
was the ECO's (``function_eco`` 135 s, ``mutants_eco`` 877 s); the layout
lane took 1,071 s, ``engine_gpl`` 514 s of it.
Later commits up to the release change records, documents, the ECO's
picture scripts and a Makefile target for them, which no CI step runs.

``.ci/run`` of commit 0c96c8d (the release 1.4 records; the README's table
header changed after it) ran in a fresh clone with a bare environment and an
empty HOME, alone on the machine, and ended ``ci: 24 passed, 0 failed, 825
s`` (13 minutes 45 seconds).

Release 1.5 patches and the tighter placement check
---------------------------------------------------

``.ci/run`` of commit f9a55cd (the release 1.5 patches and tests, the
tightened ``check_placed.tcl`` with its three faults, the exact ECO plan)
ran in a fresh clone with a bare environment and an empty HOME, beside the
sign-off run of the release build 1.5's top (rel16), and ended ``ci: 24
passed, 0 failed, 840 s`` (14 minutes). The longest steps were
``mutants_eco`` (723 s), ``mutants_top`` (576 s), ``engine_gpl`` (362 s)
and ``check_placed`` (246 s). ``check_placed_fault`` now writes and must
fail three faulty databases. Later commits change the ECO's layout script,
records and documents, which no CI step runs.

Release 1.5 ECO layout and sign-off
-----------------------------------

``.ci/run`` of commit fc51558 (the trunk keep-out, eco_finish.tcl, the
pending row of the ECO's cell goal and the renewed record) ran in a fresh
clone with a bare environment and an empty HOME, alone on the machine, and
ended ``ci: 24 passed, 0 failed, 740 s`` (12 minutes 20 seconds).

Release 1.5 held run state
--------------------------

``.ci/run`` of commit e443669 (the held TAP status, the second reset
synchronizer, ``bist_end_capture`` and ``bist_start_capture``, the TAP status
bench and its fault run as two new steps, the plan's second mapping and the
record of the release) ran in a fresh clone with ``HOME`` set to a new empty
folder and the session's environment otherwise, at low priority beside the
ECO's release run, and ended ``ci: 26 passed, 0 failed, 1058 s`` (17
minutes 38 seconds), within the 20-minute aim. The longest steps were
``mutants_eco`` (853 s), ``mutants_top`` (715 s) and ``engine_gpl`` (507 s).
``tap_status`` took 15 s and ``tap_status_fault`` 13 s.

Release 1.6
-----------

``.ci/run`` of commit 6fd7286 (the two-edge hold of running, the queued runs
of the TAP status bench, ``bist_queued_capture`` and the ECO's new
configuration) ran in a fresh clone with ``HOME`` set to a new empty folder,
at low priority beside the release build 1.6 and the ECO's release run, and
ended ``ci: 26 passed, 0 failed, 1030 s`` (17 minutes 10 seconds). The
longest steps were ``mutants_eco`` (802 s), ``mutants_top`` (647 s) and
``engine_gpl`` (472 s). ``tap_status`` took 16 s and ``tap_status_fault``
14 s.

``.ci/run`` of commit b3f1044 (the release 1.6 records on top of 6fd7286)
ran in a fresh clone with ``HOME`` set to a new empty folder, alone on the
machine, and ended ``ci: 26 passed, 0 failed, 725 s`` (12 minutes 5 seconds).

Release 1.7
-----------

``.ci/run`` of commit 7d1569a (the antenna, TopMetal2 and block-diode checks
with their three fault steps) ran in a fresh clone with ``HOME`` set to a new
empty folder and the session's environment otherwise, beside the top's and
the ECO's sign-off runs of build s19, and ended ``ci: 29 passed, 0 failed,
1041 s`` (17 minutes 21 seconds). The longest steps were ``mutants_eco``
(786 s), ``mutants_top`` (615 s) and ``engine_gpl`` (389 s).
``antenna_strict_fault`` took 11 s, ``topmetal_check_fault`` 9 s and
``block_diodes_fault`` 2 s.

``.ci/run`` of commit dc45610 (the release 1.7 records on top of 7d1569a) ran
in a fresh clone with ``HOME`` set to a new empty folder, alone on the
machine, and ended ``ci: 29 passed, 0 failed, 804 s`` (13 minutes 24 seconds).

``.ci/run`` of commit 9f1e75b (the pending row ``engine_utilization`` and the
records) ran in a fresh clone with ``HOME`` set to a new empty folder, alone
on the machine, and ended ``ci: 29 passed, 0 failed, 764 s`` (12 minutes 44
seconds).

``.ci/run`` of commit ce8ff99 (release 1.8's flow; the later commits change
records and documents) ran in a fresh clone with ``HOME`` set to a new
empty folder and a bare environment but for ``PATH``, ``PDK_ROOT``,
``FLOW_HOME`` and ``PYTHON_EXE``, at low priority beside the top's and the
ECO's sign-off runs and strict antenna checks of build s20, and ended ``ci:
29 passed, 0 failed, 2035 s`` (33 minutes 55 seconds from start to end),
over the 20-minute aim and under the 180-minute limit; it was not run alone
on the machine.

``.ci/run`` of commit 851ca9d (the release 1.8 records on top of ce8ff99)
ran in a fresh clone with ``HOME`` set to a new empty folder and a bare
environment but for ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and
``PYTHON_EXE``, alone on the machine, and ended ``ci: 29 passed, 0 failed,
683 s`` (11 minutes 24 seconds), within the 20-minute aim. Commit b48728f
after it adds only run records.

``.ci/run`` of commit ccaaabd (the records of the release build 1.8 on top
of bd7f35a) ran in a fresh clone with ``HOME`` set to a new empty folder and
a bare environment but for ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and
``PYTHON_EXE``, alone on the machine, and ended ``ci: 29 passed, 0 failed,
806 s`` (13 minutes 26 seconds), within the 20-minute aim. The commit after
it adds only this record and the README's line on it.

``.ci/run`` of commit 9bd9f38 (the pending row's new counts and the
regenerated doc/generated/pending.rst on top of f0d3c8a) ran the same way,
alone on the machine, and ended ``ci: 29 passed, 0 failed, 749 s`` (12
minutes 29 seconds). The commit after it adds only this record and the
README's line on it.
