Bench for the restart and BIST status mend
==========================================

Two faults of the release 1.4 top are mended in ``eco/rtl.patch``, and
``eco/tb.patch`` adds one test for each. ``restart_in_restart``
follows ``frame_restart_column_zero`` in the run ``+test=restart``, and
``bist_reset_capture`` follows ``bist_fault`` in the run
``+test=bist_fault``, so the bench keeps its twelve sign-off runs. Both tests
are described in eco/README_tb.rst.

Causes and fixes
----------------

In release 1.4 a ``RESTART`` written while ``RESTART_BUSY`` read 1 set
``restart_pending`` again in the APB register file. That request reached the
core only after the first restart had reopened the input and its busy flag
had crossed back to ``pclk``. The link took beats of the next frame in
between, and the second restart then discarded them as a partial column, so
every later column was built from shifted rows. The mend takes a
``RESTART`` only while no restart is open, and a second write joins the
restart in progress.

The TAP took done from the sequencer through a two-flop synchronizer but
sampled the fail bits raw. A core reset clears both in the sequencer at
once, so for two ``tck`` periods the TAP still saw done with every fail bit
at 0. The mend holds done and the fail bits in ``tck`` flops that load
together and that the core reset clears at once, through a reset
synchronizer of their own on ``tck``.

Runs
----

The release 1.4 RTL without the mend is ``eco/rtl.patch`` of commit e5bd207.
A scratch source copy was made from ``rtl/``, ``model/`` and ``tb/`` with
that patch, ``eco/model.patch`` and the new ``eco/tb.patch``, and compiled
with Verilator 5.046 and the options of sign-off's bench build. Each run
below was started as::

    bench +verilator+seed+1 +test=restart_in_restart +period_ns=8.696
    bench +verilator+seed+1 +test=bist_reset_capture +memory_fault=prefix_b.b +period_ns=8.696

and likewise for the two chained runs with the plusargs of ``design.json``.
The patched runs used the bench that ``make eco-function`` builds
(``build/signoff/function_eco/bench/obj/bench``).

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.4 without the mend
     - Patched (31eee05)
   * - ``+test=restart_in_restart``
     - ``BENCH FAIL record 56 (column 8 of the stream) is 400d8fff48200000,
       expected 4015cff8000000xx, at cycle 51600``, 1.2 s
     - ``BENCH PASS``, 0.8 s (0.46 ms simulated)
   * - ``+test=bist_reset_capture +memory_fault=prefix_b.b``
     - ``BENCH FAIL BIST_STATUS 000004 in a core reset 1 ns before the
       capture, expected 108424 or 000000``, 0.1 s
     - ``BENCH PASS``, every capture in reset reads 000000, 0.9 s (0.56 ms
       simulated)
   * - ``+test=restart``
     - ``BENCH FAIL record 56 (column 8 of the stream) is 400fdfff30140000,
       expected 4015cff8000000xx, at cycle 284823``
     - ``BENCH PASS``, 5.7 s
   * - ``+test=bist_fault +memory_fault=prefix_a.a,prefix_b.b,path_cost``
     - ``BENCH FAIL BIST_STATUS 000004 in a core reset 1 ns before the
       capture, expected 5ad6b4 or 000000``
     - ``BENCH PASS``, 1.8 s
   * - ``make eco-function``
     - not run
     - ``PASS bench 17 of 17 items passed``, lock not applicable in this
       checkout, ``the runs took 62 s in all``
   * - ``make eco-mutants``
     - not run
     - ``PASS mutants 2 of 2 items passed, 626 s``: 27 of 30 caught (90%,
       at least 85), 16 of 20 in control (80%, at least 70)

The mend was then rebuilt at commit 8665aa7, which keeps the TAP's status
synchronizer whole and adds ``done_held`` and ``fail_held`` beside it, so
that the layout ECO removes no register. The tests and ``make eco-function``
were run again on it:

.. list-table::
   :header-rows: 1

   * - Run (commit 8665aa7)
     - Result
   * - ``+test=restart_in_restart``
     - ``BENCH PASS``, 1.2 s
   * - ``+test=bist_reset_capture +memory_fault=prefix_b.b``
     - ``BENCH PASS``, 0.8 s
   * - ``make eco-function``
     - ``PASS bench 17 of 17 items passed``, ``the runs took 60 s in all``

``make eco-mutants`` was not run again on commit 8665aa7 here; CI runs it.

Record 56 is the first record of the frame after the restarts, so the 56
records of the held columns matched.

Two scratch copies of the testbench, not committed, showed the faults in
more detail on the release 1.4 RTL. A monitor on ``disp_ready`` and
``restart_busy`` in ``restart_in_restart`` alone saw the input reopen at
cycle 34,590, after all 56 records of the held columns had left. It took 8
beats, ``restart_busy`` rose again at cycle 34,597, and the input reopened a
second time at cycle 34,623. In the chained run the link took 9 beats,
which is why its record 56 differs. With the check of the capture in reset
turned into a print, the sweep read 000004 at leads of 1 to 95 ns and
000000 at 105 to 250 ns, so the window is the synchronizer's two ``tck``
periods and the sweep covers it on both sides.

The mutant draw held no mutant in the mended logic, so no mutant shows
that the new tests catch a change there. Its survivors lie in the engines,
in BIST and in ``u_control.u_restart_sync``.

Times are from a machine shared with other sign-off runs, where the same
``spacing`` run took 33 s and 42 s in two ``make eco-function`` runs. The
tests were run on the RTL only. Gate-level simulation and equivalence of the
mended netlist were not run.
