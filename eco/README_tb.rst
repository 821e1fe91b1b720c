Release 1.4 testbench
=====================

The top's testbench for release 1.4 is the release 1.3 testbench
(tb/stx_top_tb.sv) with ``eco/tb.patch`` applied by ``make eco-source``. It
reads the same stream cases in tests/cases/, whose records the release 1.3
model wrote with bits ``[7:0]`` at 0, and expects ``ID`` to read 0x5354_5802
after every start and in every register check.

Record check
------------

Every record accepted at ``stx_data`` is compared with the case file in bits
``[63:8]``. Bits ``[7:0]`` of a segment record must be 0. Bits ``[7:0]`` of
an end-of-column record are compared with the testbench's own frame number,
which is the count of column-0 end-of-column records accepted at ``stx_data``
since ``rst_n`` was last low, less 1, modulo 256. Every run therefore checks
the frame number, and the runs with a frame restart or a second frame see
numbers other than 0. The check of ``stx_data`` while ``stx_ready`` is low
covers all 64 bits, so a held record must keep its number.

Runs
----

Sign-off accepts at most twelve bench runs, and ``design.json`` already
lists twelve, so ``eco/bench_plusargs`` is empty. Each frame number test,
and each test of restart and BIST status, instead runs in the same
simulation after the release 1.3 test of its subject. Between the two,
``next_run`` checks that every expected record has arrived and returns the
stimulus to its start, and the second test's start applies all three resets
again. Every such test can also be run alone with its own ``+test=NAME``.

.. list-table:: Sign-off runs (Verilator 5.046, ``make eco-function``)
   :header-rows: 1

   * - Run
     - Tests in order
     - Time (s)
   * - ``+test=workload``
     - workload
     - 1.0
   * - ``+test=backpressure +seed=7``
     - backpressure, frame_hold
     - 1.3
   * - ``+test=reset_core``
     - reset_core, frame_reset_core
     - 2.1
   * - ``+test=reset_apb``
     - reset_apb, frame_reset_apb
     - 2.6
   * - ``+test=reset_tap``
     - reset_tap
     - 0.7
   * - ``+test=bist``
     - bist, frame_bist, bist_start_capture, bist_queued_capture
     - 5.1
   * - ``+test=burst``
     - burst
     - 0.5
   * - ``+test=spacing``
     - spacing, frame_wrap
     - 42.9
   * - ``+test=flat``
     - flat
     - 0.7
   * - ``+test=apb_write``
     - apb_write, frame_id
     - 1.0
   * - ``+test=restart``
     - restart, frame_restart, frame_restart_twice,
       frame_restart_column_zero, restart_in_restart
     - 7.2
   * - ``+test=bist_fault +memory_fault=...``
     - bist_fault, bist_reset_capture, bist_end_capture
     - 1.9

Sign-off counted 64 s for the runs together, on a machine shared with layout
runs, where the same ``spacing`` run has taken between 33 s and 48 s. The
BIST at the wrap adds 0.05 ms of simulated time to ``spacing``.
``frame_restart_column_zero`` and ``restart_in_restart`` add 0.46 ms each to
``restart``, ``bist_reset_capture`` adds 0.56 ms to ``bist_fault`` and
``bist_end_capture`` a further 0.47 ms (9,425 ``tck`` cycles), which takes
the run from 0.61 ms to 1.08 ms. That is about 4.5 s of run time together at
the usual 450 us of simulated time a second. Three runs of ``bist_fault`` in
turn with the benches before and after ``bist_end_capture`` took 1.2 s to
1.5 s and 1.9 s to 2.9 s. ``bist_start_capture`` adds 0.645 ms (12,892
``tck`` cycles) to ``bist``, which takes the run from 1.37 ms to 2.01 ms.
``bist_queued_capture`` adds a further 0.616 ms (12,329 ``tck`` cycles),
which takes the run to 2.63 ms. The ``bist`` row of the table is from a
sign-off run with that test, in which the runs took 53 s together. An
earlier run with it gave 55 s, with 4.4 s for ``bist``, and the same command
without it gave 60 s, with 3.4 s for ``bist``. Sign-off notes that
the total is over the 40 s that keep gate simulation and mutant runs short,
and ``frame_wrap`` is most of it. It stays in the bench because it is the only run with columns above
11, so it alone sees a column above 255 that a column-0 decode on fewer than
nine bits would count as a new frame.

Frame number tests
------------------

Stimulus comes from the cases ``workload``, ``restart``, ``bist`` and
``reset``, which share one set of settings, so their columns can follow one
another. A short frame is column 0 of ``restart`` and half of its column 1,
ended by a restart, and makes the next column 0 carry 1.

.. list-table::
   :header-rows: 1

   * - Test
     - Stimulus
     - Checked besides every record
     - Alone (s)
   * - ``frame_restart``
     - short frame, then column 0 of ``workload`` alone until its records
       have left, then columns 1 to 3 and 100 beats of column 4, then a
       restart with columns 1 to 3 in flight and ``reset`` offered during
       the drain
     - no record of columns 1 to 3 has left at the restart, all have left
       before the input reopens, columns 1 to 3 carry 1 and the next frame
       carries 2
     - 1.3
   * - ``frame_restart_twice``
     - columns 0 to 3 of ``workload`` with column 0 out before the first
       restart, 128 beats of a new column 0, a second restart, then
       ``restart``
     - the discarded column 0 leaves no record, and the frame after both
       restarts carries 1
     - 1.0
   * - ``frame_restart_column_zero``
     - short frame, then columns 0 to 2 of ``workload`` and 100 beats of
       column 3, then a restart with column 0 still in its engine and
       ``reset`` offered during the drain
     - no record of column 0 has left when ``RESTART_BUSY`` reads 1,
       column 0 carries 1, columns 1 and 2 carry 1 and have left before the
       input reopens, and the next frame carries 2
     - 0.7
   * - ``frame_bist``
     - short frame, ``bist`` with BIST requested in column 3, a TAP reset
       while column 5 leaves, a restart and column 0 of ``reset``
     - BIST ends with done and no fail bit after five columns, the columns
       before and after BIST and the TAP reset carry 1, the next frame 2
     - 1.5
   * - ``frame_reset_core``
     - short frame, ``workload`` with ``rst_n`` asserted while column 1
       leaves, then ``reset`` through the tasks of ``reset_core``
     - the number is 1 before the reset, and 0 on column 0 and every later
       column after it
     - 1.0
   * - ``frame_reset_apb``
     - short frame, ``workload`` with ``presetn`` asserted from column 1
       until column 1 has left, the case settings committed again, then a
       restart and column 0 of ``reset``
     - ``ID`` reads 0 during the reset and 0 or 0x5354_5802 in the first
       access after it, the number stays 1, the next frame carries 2
     - 1.7
   * - ``frame_hold``
     - ``workload`` then ``restart``, with ``stx_ready`` low for 3,000
       cycles from the acceptance of the record before each column-0
       end-of-column record
     - each held record waits for at least 1,500 of those cycles, keeps its
       number and is counted once (0, then 1)
     - 1.1
   * - ``frame_id``
     - no traffic
     - ``ID`` in core reset, in the first access after its release, during
       and after an APB reset, and after a write to it
     - 0.02
   * - ``frame_wrap``
     - 484 columns, column ``c`` made of column ``c mod 8`` of ``workload``
       with the record's column field set to ``c mod 480``, BIST requested
       in column 240, and BIST requested again right after column 479 has
       been accepted
     - every column of the frame carries 0 across the first BIST, no beat
       of the next frame is accepted and all 480 columns have left when the
       second BIST runs, both BIST runs end with done and no fail bit, and the
       column 0 after 479 and the second BIST carries 1
     - 28.4
   * - ``frame_wrap_bist``
     - as ``frame_wrap``, without the BIST in column 240
     - as ``frame_wrap``
     - 29.4

``frame_wrap`` relies on the model's records depending on a column's beats
and settings only, apart from the column and engine fields.

In ``frame_wrap`` the feed stops after column 479 until the TAP status shows
BIST waiting or running, and then offers the next frame. A beat of column 0
taken before the request reaches the core would make column 0 the column
being received, and the input would then close after it, not at the wrap.
Once the input has closed, the columns of the frame leave with 0 and the
input reopens at column 0 after the run. The count is kept across BIST, so
that column 0 carries one more than column 0 of the frame before, which is 1.

The specification (Frame restart) has every column handed over before a
restart leave with the number it would have carried without the restart.
A column 0 among them therefore carries one more than the last column-0
record before it (0 if it is the first since the core reset) and is counted.
The first column 0 accepted after the restart carries one more than that
column 0. In ``frame_restart_column_zero`` the column 0 in flight is the
second since the core reset, so it carries 1, and the frame after the
restart carries 2. The short frame also restarts with its column 0 still in
its engine, but that column is the first since the core reset, so it
carries 0 even where a column 0 taken during a restart fails to advance the
count.

Restart and BIST status tests
-----------------------------

.. list-table::
   :header-rows: 1

   * - Test
     - Stimulus
     - Checked besides every record
     - Alone (s)
   * - ``restart_in_restart``
     - settings of ``workload`` with ``stx_ready`` low, columns 0 to 7 of
       ``workload`` and 100 beats of a column 8, a restart, a second
       ``RESTART`` 200 core cycles later, then columns 0 to 3 of
       ``restart`` offered and ``stx_ready`` raised
     - ``RESTART_BUSY`` reads 1 before and after the second write, no
       record has left before ``stx_ready`` rises and no beat is accepted
       before all eight columns have left, ``RESTART_BUSY`` then falls,
       ``STATUS`` reads 0 at the end and the next frame carries 1
     - 0.8
   * - ``bist_reset_capture``
     - eleven BIST runs with the faults of ``+memory_fault``, each followed
       by ``rst_n`` alone asserted 1, 5, 25, 45, 65, 85, 95, 105, 125, 150
       or 250 ns before the rising ``tck`` edge that leaves Capture-DR of a
       BIST_STATUS scan, then released
     - every run reads done with exactly the fail bits of the faulty
       macros, the capture in reset reads either that status whole or 0,
       and the first capture after the release reads 0
     - 1.3
   * - ``bist_end_capture``
     - a BIST run polled with three-bit BIST_STATUS scans, then up to 16
       runs with one capture each, placed one ``tck`` cycle later in every
       run, from one cycle ahead of the last poll that did not read done,
       with the faults of ``+memory_fault`` if it is given
     - no poll reads bits 2 to 0 as 000, every capture reads either running
       (0x000002) or done with exactly the fail bits of the faulty macros,
       and the sweep reads running before it ends on two captures in a row
       that read done
     - 1.4
   * - ``bist_start_capture``
     - up to 10 BIST runs, each with one column of ``workload`` handed over
       at a low ``stx_ready`` and BIST requested once its last beat is in,
       then ``stx_ready`` raised at a fixed ``tck`` edge of the run. The
       first run is polled with two-bit scans from the rise, and every later
       run takes one capture, one ``tck`` cycle later each run, from the
       last poll that read waiting
     - BIST_STATUS reads 0x000001 just before the rise, no record leaves
       before it, every capture reads exactly waiting (0x000001) or running
       (0x000002), and the sweep ends on a capture that reads running one
       ``tck`` cycle after one that read waiting. After the capture every
       poll reads running or done (0x000004), and the column has left
       before done
     - 1.2 to 1.8
   * - ``bist_queued_capture``
     - three BIST runs, each with one column of ``workload`` handed over at
       a low ``stx_ready``. The first request is made once the column is
       in, and the second and third during the run before, with the next
       column offered at the closed input. ``stx_ready`` rises once the
       column time limit has passed from the column's last beat
     - every capture in a drain reads exactly waiting (0x000001), from
       Update-DR in the first and from 6 ``tck`` cycles after the input
       reopened in the others, a request during a run
       reads 0x000003 with no beat taken, each run reads running
       (0x000002) after the rise with its column left, and the last run
       ends in done (0x000004)
     - 1.5 to 1.7

A ``RESTART`` written while ``RESTART_BUSY`` reads 1 joins the restart in
progress, so the input reopens once, at row 0 of column 0. In
``restart_in_restart`` the first restart still waits for the eight held
columns when the second is written, and the next frame waits at the link
with ``disp_valid`` high, so the link takes beats as soon as the input
reopens. A beat dropped there would shift the rows of every later column,
and the record check fails on the first record of column 0.

A core reset stops a BIST run, and the TAP then reads it as not done. A
capture that meets the reset on its way into the TAP may still read the
run's status, but never done with fail bits other than that run's. The leads
run from 1 ns to 250 ns, past the two ``tck`` periods that a two-flop
synchronizer on done takes to show the reset. With no faulty macro the
whole status has every fail bit at 0 and a lost fail bit could not be seen,
so ``bist_reset_capture`` needs ``+memory_fault``. Alone it is run with
``+memory_fault=prefix_b.b`` (status 0x108424), and in sign-off it takes
the faults of ``bist_fault`` (status 0x5AD6B4).

The TAP's status synchronizer takes running and done from one core edge, and
BIST_STATUS shows done only from ``done_held``, one ``tck`` edge later. A
capture in the ``tck`` cycle between the two must still read running, or it
reads 0x000000, which a host cannot tell from a run stopped by a core reset.
A polled run captures in that cycle only by chance, so ``bist_end_capture``
captures once a run and moves the capture by one ``tck`` cycle from run to
run. Such a step would pass over the cycle if the end of the run moved
against ``tck`` between runs, because the request and the done each cross
between asynchronous clocks. The runs of the sweep therefore start a whole
number of ``tck`` cycles apart, taken from 64 spacings as the one after which
``clk`` comes back closest to its phase (1,075 cycles and 0.024 ns a run at
the sign-off clocks), and every run ends at the same point of the ``tck``
cycle. Alone the test reads done with no fail bit unless ``+memory_fault``
is given, and in sign-off it takes the faults of ``bist_fault`` (status
0x5AD6B4).

With no column in flight, waiting lasts about two core cycles, and bit 0
also shows the open request for several ``tck`` cycles around it, so a
polled run does not show the change from waiting to running on its own. In
``bist_start_capture`` the held records keep the run waiting for over 3,000
``tck`` cycles, and the request is closed long before the rise. ``stx_ready``
rises 3,245 ``tck`` cycles after the start of the run, which is at least
the column time limit of 18,000 cycles after the column's last beat, so the
engine has finished and only its eight held records drain. Every column is
column 0 of ``workload`` with its own column number (and engine number in
the end-of-column record), so each run drains the same records, and running
starts the same number of core cycles after the rise. The runs start 4,348
``tck`` cycles apart, chosen as in ``bist_end_capture``, which at the sign-off
clocks is exactly 25,000 core cycles. The capture that reads running right
after one that read waiting is the one taken while the synchronized running
is 1 and ``waiting_held`` is still set.

A request made during a run is taken in the core cycle after the run ends,
so done is high for that one core cycle. The TAP's synchronizer samples it
only where a ``tck`` edge falls in that cycle, so the running shown must
not wait for done to end. The drain of the queued request is held by the
next column, which the input takes as soon as it reopens and whose records
cannot leave while ``stx_ready`` is low. Each run of
``bist_queued_capture`` starts a fixed number of core cycles after
``stx_ready`` rises, and the rises before runs 1 and 2 lie half a ``tck``
period apart in phase. Their ends are therefore at least 16 ns apart
against ``tck``, and at most one of them can meet a ``tck`` edge while done
is high. At the sign-off clocks the end of run 1 is sampled and that of run
2 is not.

TAP status bench
----------------

RTL simulation of the top changes every bit of ``u_status_sync`` on the
same ``tck`` edge when the bits changed on one core edge. In silicon one
bit may resolve the change an edge later than another.
tests/tap_status/stx_tap_status_tb.sv drives ``stx_tap`` of the patched copy
alone and moves one status input to the far side of a ``tck`` edge to give
that skew. Only the queued runs make requests. In every other scenario
``tms`` stays at 0 after ``trst_n``.

The bench drives ``rst_n`` and derives the TAP's two core reset inputs from
it with ``stx_reset_sync`` instances of the patched copy, connected as in
``stx_top`` and with ``scan_mode`` at 0. ``core_reset_async`` comes from
``u_core_reset_sync`` on an 8.696 ns core clock, and ``core_rst_n`` from
``u_core_reset_tck_sync`` followed by ``u_core_reset_tck_hold`` on
``tck``. ``core_rst_n`` is therefore asserted with ``rst_n`` and released on
the fourth ``tck`` edge after ``rst_n`` rises. The core reset clears the
sequencer at once, so the status inputs are cleared when ``rst_n`` falls.
To model a status synchronizer that takes the cleared state one edge late,
they are instead cleared 5 ns after the first ``tck`` edge that follows the
assertion, even where ``rst_n`` has risen again before that edge.

The bench samples ``u_tap.status`` as a BIST_STATUS capture would on every
rising edge. Outside a core reset every value must be 0, waiting, running
or done with exactly the scenario's fail bits, and each must be the one
before or the next in that order.

In a queued run the bench loads BIST_START through the TAP controller,
shifts a 1 through Update-DR and answers ``bist_request`` as the sequencer
does. The acknowledge and waiting rise four core cycles after the request,
and the acknowledge falls three core cycles after the request has fallen.
A second request is made while the first run is running. The sequencer
then ends the run as it does with a request waiting. The first run's fail
bits (0x0F0F0) are set a core cycle before done rises. Done rises as running
falls and lasts one core cycle (8.696 ns), and the fail bits clear with it.
Waiting and the acknowledge rise one core cycle after done falls. The rise
of done is placed 12, 8, 4 or 1 ns before a ``tck`` edge or 1 or 20 ns
after it, so the synchronizer takes the pulse in three of the six runs and
misses it in the others. Waiting is held for 40 ``tck`` edges before the second run starts,
and that run ends with the fail bits 0x36A5C.

Bit 0 also shows an open request, so while one may be open (from
Update-DR until the fourth ``tck`` edge after the acknowledge falls) a
capture of 0x000003 counts as running. After the end of the first run,
running may be captured on at most the first four ``tck`` edges, which are
the two edges through the synchronizer and the two of the running hold.
Every later capture must read waiting alone until the second run starts,
then running, then done with the second run's fail bits. Done is not
allowed before the second run.

The core reset clears the held state and hides the synchronized state at
once (specification, TAP). From the first ``tck`` edge at or after the fall
of ``rst_n`` until the status inputs show a new run, every capture must
therefore read 0 in bits 0 to 2 and 4 to 23, so every bit of the run state
falls to 0 in the same cycle. Bit 3 (refused) is not checked there because
only a request changes it, and the bench makes none. No scenario starts a
run after its core reset, so the check holds until the scenario ends on the
eleventh falling ``tck`` edge after ``rst_n`` rises.

.. list-table::
   :header-rows: 1

   * - Scenarios
     - Stimulus
   * - 9 runs
     - waiting, then running, then done, with each of the two changes made
       with both bits before a ``tck`` edge, the falling bit before and the
       rising bit after it, or the other way round
   * - 12 core resets in a settled state
     - waiting, running or done, ``rst_n`` asserted 5 ns before a ``tck``
       edge for 2 ns (released before that edge) or for three ``tck``
       periods, with the status inputs cleared at the assertion or after
       the next edge (synchronizer late)
   * - 24 core resets in a change
     - the change to running or to done with each skew, ``rst_n`` asserted
       for 2 ns from 5 ns before the first to fourth edge after it, with
       the status inputs cleared at the assertion
   * - 6 queued runs
     - a second request during running, done of the first run for one
       core cycle from 12, 8, 4 or 1 ns before or 1 or 20 ns after a
       ``tck`` edge, waiting for 40 ``tck`` edges, then the second run

``make tap-status`` builds the bench with Verilator and runs it on
``build/eco/source/rtl``. It takes 15 s to 17 s, almost all of it in
``make eco-source`` and the build, and the simulation covers 107 us.
``make tap-status-fault`` runs the bench on a copy of the patched
``stx_tap.v`` in which running is taken straight from the synchronizer
(``status_running = core_rst_n && bist_running``), and passes only if the
copy differs from the patched file and the bench fails in a run.
Verilator 5.046 folded the bench's count of failed scenarios to 0 in its
lifetime pass while the count was set in the initial block, so the bench is
built with ``-fno-life``.

The queued runs were also run on release 1.5's ``stx_tap.v``
(``eco/rtl.patch`` at commit 40e15e2), in which running was held until
``done_held`` alone. The patch was applied to a copy of ``rtl/`` and the
bench was run with ``tests/tap_status/run.sh`` on that copy. It fails in the three queued runs
in which the synchronizer misses done, and passes the other 48 scenarios:

.. list-table::
   :header-rows: 1

   * - Scenario
     - Message
   * - queued run, done rising 12.0 ns before a tck edge
     - edge 56 captures 000003 5 tck edges after the end of the first run,
       expected waiting
   * - queued run, done rising 1.0 ns after a tck edge
     - edge 57 captures 000003 5 tck edges after the end of the first run,
       expected waiting
   * - queued run, done rising 20.0 ns after a tck edge
     - edge 57 captures 000003 5 tck edges after the end of the first run,
       expected waiting

Long test
---------

``+test=frame_modulo`` is not a sign-off run. It plays 257 one-column frames
(column 0 of ``restart``, each followed by a restart), so the number runs
through every value from 0 to 255 and the last frame carries 0 again. It
took 51.7 s on the patched RTL. The release build runs it separately, with
the bench that ``make eco-function`` builds::

    build/signoff/function_eco/bench/obj/bench +test=frame_modulo +period_ns=8.696

Results
-------

.. list-table:: Runs on the release 1.4 copy
   :header-rows: 1

   * - Command
     - Result
   * - ``make eco-function``
     - design and bench pass, all twelve runs pass (76 s, of which the runs
       took 51 s), lock not applicable in this checkout
   * - ``+test=bist_start_capture``
     - passes in 3 runs, polls 3 and 10 ``tck`` cycles after the rise read
       waiting and running, the sweep reads waiting at 3 and running at 4
   * - ``+test=bist_queued_capture``
     - passes, 110 captures in the last drain (0.616 ms simulated)
   * - mutants of the ECO's sign-off (eco_full, the same draw as ``make
       eco-mutants``)
     - 26 of 30 caught (at least 85%), 16 of 20 in control (at least 70%),
       2,410 s on a machine shared with other runs
   * - ``+test=frame_modulo``
     - pass
   * - ``make tap-status``
     - passes, 51 scenarios, 1,938 captures checked
   * - ``make tap-status-fault``
     - passes, the bench fails in 20 of 51 scenarios, which are 6 of the 9
       runs, 8 of the core resets in done or in the change to done and the
       6 queued runs

Of the mutants drawn, one lies in the new logic (``u_collect.frame_next[1]``
stuck at 0) and the frame check of ``reset_apb`` catches it. Every survivor
lies in release 1.3 logic. A second draw (``--seed 2``) had one mutant in the
new logic (bit 0 of the stamp in ``record_data`` stuck at 0), which
``backpressure`` caught. That draw missed the bar of 85% over all modules
(23 of 30), with every survivor in release 1.3 logic. The draw with the
mended RTL and the two restart and BIST status tests, whose figures are in
the table, had no mutant in the mended logic, and every survivor lies in
the engines, in BIST or in the restart request's synchronizer. With the
TAP's held waiting and running, before ``bist_start_capture``, the draw
caught 25 of 30 and missed the bar: one survivor lay in the new logic
(``!bist_running`` stuck at 1 in ``status_waiting``), and
``bist_start_capture`` now catches it. The table's figures are those of the
release. Its four survivors over all modules lie in an engine's BIST
sequencer, an engine's pass pipeline, the backpointer macro's model and the
load grant, and the four of the control draw in the engines' backtrace and
the restart request's synchronizer, all in release 1.3 logic.

On the release 1.4 RTL without the mend (``eco/rtl.patch`` of commit
e5bd207), ``restart_in_restart`` fails at record 56, the first record of the
frame after the restarts, and ``bist_reset_capture`` fails at a lead of
1 ns with ``BIST_STATUS 000004``. The runs are in runs/eco_1_5_bench.rst.

On the release 1.5 RTL before the TAP held waiting and running (the TAP
change of ``eco/rtl.patch`` without ``waiting_held`` and ``running_held``),
``bist_end_capture`` fails in the ``bist_fault`` run with ``bist_end_capture
step 6, capture 897 tck cycles after Update-DR: BIST_STATUS 000000, expected
000002 or 5ad6b4``, and alone at the same step with ``expected 000002 or
000004``. It passes on the patched RTL, in 8 runs from 892 to 899 ``tck``
cycles after Update-DR. With ``+period_ns`` from 8.600 ns to 8.800 ns in
steps of 0.005 ns, the test fails on the RTL before the mend at each of the
41 periods, at a step of the sweep or at a poll of the first run (``poll
111: BIST_STATUS bits 2 to 0 read 000``), and passes on the patched RTL at
each, in 4 to 12 runs. With the runs of the sweep started right after one
another instead, it passed on the RTL before the mend at 8.710 ns and 8.730
ns, because the end of the run moves by up to a core cycle against ``tck``
from one run to the next. In a scratch copy of the testbench, the sweep
started 20 cycles late fails with ``captures from 913 to 914 tck cycles
after Update-DR saw running 0, done 1``, and started 40 cycles early with
``no two captures in a row read done in 16 runs``.

Alone with ``+memory_fault=prefix_b.b``, ``bist_reset_capture`` passes on
the patched RTL, and all 11 of its captures in reset read 0 (``0 of 11
captures whole, the rest not done``), as they do in the ``bist_fault`` run.

The TAP status bench fails on the RTL before the mend in 40 of 45
scenarios. Among them are 8 of the 9 runs, with 0 between two states or
with waiting and running together (``edge 12 captures 000003, which is no
state``), and every core reset in waiting or running (``edge 10 captures
000001 in the core reset, expected 0``).

It also fails on the earlier mend, in which ``stx_top`` released the TAP's
``core_rst_n`` from ``u_core_reset_tck_sync`` alone and ``core_rst_n`` did
not mask waiting and running. That patch was applied to a scratch copy of
``rtl/``, and the bench was run on it as it stands (24 of 45 scenarios
fail) and with ``core_rst_n`` taken from ``u_core_reset_tck_sync`` in a
scratch copy of the bench, as in that ``stx_top`` (25 of 45 fail):

.. list-table::
   :header-rows: 1

   * - Scenario
     - Two synchronizers
     - One synchronizer
   * - core reset in waiting, ``rst_n`` low for 2.0 ns, synchronizer late
     - ``edge 10 captures 000001 in the core reset, expected 0``
     - the same
   * - core reset in running, ``rst_n`` low for 2.0 ns, synchronizer late
     - ``edge 17 captures 000002 in the core reset, expected 0``
     - the same
   * - core reset in done, ``rst_n`` low for 2.0 ns, synchronizer late
     - passes
     - ``edge 27 captures 000004 in the core reset, expected 0``
   * - core reset ahead of edge 2 after the change to running, falling bit
       first
     - ``edge 13 captures 000002 in the core reset, expected 0``
     - the same

The synchronized waiting or running still shows during the reset because
only the held flops clear. With one synchronizer, ``core_rst_n`` releases
the held flops while the status synchronizer still holds the state from
before the reset, and they load it again. ``done_held`` then shows done for
one capture without its fail bits. In the fourth scenario the reset clears
``waiting_held`` while running is still on its way through the
synchronizer, so the first capture in the reset reads 0 and the next reads
running.

The patched ``stx_tap.v`` with ``core_rst_n`` from ``u_core_reset_tck_sync``
alone, in the same scratch copy of the bench, fails the three core resets
in a settled state with the short pulse and the late synchronizer, and no
other scenario. The messages are ``edge 12 captures 000001 in the core
reset, expected 0``, ``edge 19 captures 000002 in the core reset, expected
0`` and ``edge 27 captures 000004 in the core reset, expected 0``. The
second synchronizer is therefore needed as well as the mask.

On a scratch copy of the patched RTL in which the synchronized running does
not mask waiting (``status_waiting = core_rst_n && (bist_waiting ||
waiting_held)``), built with the sign-off's Verilator command,
``bist_start_capture`` fails alone and in the ``bist`` run with
``bist_start_capture step 3, capture 4 tck cycles after stx_ready rose:
BIST_STATUS 000003, expected 000001 or 000002``. On a copy in which running
is taken straight from the synchronizer (``status_running = core_rst_n &&
bist_running``) it passes alone and in the ``bist`` run, because that copy
reads 0 only in the ``tck`` cycle after the end of the run, and no poll of
the test falls in it. ``bist_end_capture`` fails alone on that copy with
``bist_end_capture step 6, capture 897 tck cycles after Update-DR:
BIST_STATUS 000000, expected 000002 or 000004``.

On the release 1.5 RTL in which running was held until ``done_held``
alone (``eco/rtl.patch`` of commit 40e15e2, with ``model.patch`` and this
testbench, built with the sign-off's Verilator command),
``bist_queued_capture`` fails alone and in the ``bist`` run with
``bist_queued_capture drain 3, capture 6 tck cycles after the input
reopened: BIST_STATUS 000003, expected 000001``. The earlier tests of the
``bist`` run pass on it. With ``+period_ns`` at 8.600 ns, 8.650 ns, 8.700
ns, 8.750 ns and 8.800 ns the test fails there in drain 2 with the same
capture and status, and passes on the patched RTL at each period. The
mutant draw was not run again with this test.

On the release 1.3 RTL every run that reads ``ID`` fails with ``register 000
reads 53545801``. With the release 1.3 ``ID`` value in the testbench, the
runs ``backpressure``, ``reset_core``, ``reset_apb``, ``bist``, ``spacing``
and ``restart`` and every frame number test except ``frame_id`` fail on the
frame number (for example ``end of column 0 carries frame 0, expected 1``).

The tests of BIST at the wrap and of a column 0 in flight at a restart were
seen to fail on these bad inputs, none of which is committed:

- On the release 1.3 RTL, with the release 1.3 ``ID`` value in a scratch
  copy of the testbench, ``frame_wrap_bist`` fails at record 3367, the end
  of column 0 after the second BIST, and ``frame_restart_column_zero`` at
  record 11, the end of the column 0 in flight (both ``end of column 0
  carries frame 0, expected 1``).
- In a scratch copy of the patched RTL, a column-0 record taken while
  ``restart_busy`` is high is stamped but leaves the count unchanged. Of the
  twelve runs only ``restart`` fails, in ``frame_restart_column_zero``
  (``record 17: end of column 1 carries frame 0, expected 1``), and
  ``frame_restart`` and ``frame_restart_twice`` pass alone on it.
- In a scratch copy of the testbench, nine of the checks added to the two
  tests were given a wrong expectation in turn, selected by a plusarg of
  that copy, and each failed with its own message (for example ``BIST after
  column 479 running with 122880 beats in and 480 columns out`` and
  ``column 0 out before the restart, at cycle 18193: beats 868 of 868,
  records 4 of 25``). The check that BIST after column 479 shows waiting or
  running before done, and the limits of 2,000 status reads, were not
  given one.

``make eco-function`` and ``make eco-mutants`` were run as their
``signoff run`` commands with ``-j 4``, after ``make eco-source``.

Not tested
----------

- In sign-off runs the frame number reaches 2 at most, so bits ``[7:2]`` are
  seen only at 0. Only ``frame_modulo`` takes it past 255.
- ``COMMIT`` with ``RESTART`` in one write has no specified order of
  outcome, so it is not combined with columns in flight.
- A ``RESTART`` written in the few cycles after the input has reopened and
  before ``RESTART_BUSY`` reads 0. ``restart_in_restart`` writes it while
  the first restart still waits for its columns.
- A core reset during Shift-DR of a BIST_STATUS scan, or after its capture.
- A core reset in the cycle in which a column-0 record is accepted.
- BIST requested at the wrap after row 0 of column 0 has been accepted,
  where the input closes after column 0 and not at the wrap.
- A restart with columns 479 and 0 of the next frame in flight. The column 0
  in flight in ``frame_restart_column_zero`` follows a restart, not the wrap.
- Gate-level simulation of the new tests, because ``make eco-function`` runs
  the RTL only.
- ``tck`` at other periods than 50 ns at the top. The sweep of
  ``bist_end_capture`` was run with ``clk`` periods from 8.600 ns to
  8.800 ns only, ``bist_start_capture`` at 8.696 ns only, and
  ``bist_queued_capture`` at 8.696 ns and five periods from 8.600 ns to
  8.800 ns.
- At the top, the first 5 ``tck`` cycles after the end of a run with a
  request waiting, where a capture may still read waiting and running
  together. No capture of ``bist_queued_capture`` falls there. The queued
  runs of the TAP status bench check every edge of them.
- A core reset while a BIST request is open, as no scenario of the TAP
  status bench resets the core with a request open.
- A new run whose status reaches the TAP before ``core_rst_n`` is released.
- An ``rst_n`` pulse too short to reach every reset synchronizer.
- ``scan_mode`` at 1, where ``stx_reset_sync`` passes ``rst_n`` straight
  through.
- Metastable values at the output of a synchronizer.
- Synchronizer skew at the top. The TAP status bench gives it by moving an
  input across a ``tck`` edge.
- The stream check after the last test of a run. The release 1.3 check at
  the end of the main block reads ``beat_index`` and ``stream_length`` as 0
  under Verilator 5.046 (seen in ``reset_core``), so it never fails. The
  frame number tests wait for their last record before they end, and
  ``next_run`` makes the same check between tests of one run.
