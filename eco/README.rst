Release patches
===============

Releases 1.4 to 1.6 are built as an ECO on the routed top of release 1.3,
so ``rtl/``, ``model/`` and ``tb/`` stay as they are and ``make eco-source``
applies the patches below to a copy in ``build/eco/source``. Release 1.4
adds the frame number to bits ``[7:0]`` of the end-of-column record and
changes the ``ID`` value to 0x5354_5802 (specification, Frame number).
Release 1.5 merges a ``RESTART`` written while ``RESTART_BUSY`` reads 1 into
the restart in progress, and makes the TAP capture BIST_STATUS from one
consistent run state (specification, Frame restart and TAP). Release 1.6
holds running in that state for two ``tck`` edges after the synchronized
running falls, so that a request made during a run reads waiting once the
run has ended (specification, TAP). ``ID`` keeps its value from release
1.4.

.. list-table::
   :header-rows: 1

   * - Patch
     - Files
     - Change
   * - ``rtl.patch``
     - ``rtl/stx_collect.v``
     - frame counter on the record clock, end of column 0 decoded in every
       receive-buffer entry of engine 0, stamp in ``record_data[7:0]``
   * - ``rtl.patch``
     - ``rtl/stx_apb_regs.v``
     - ``IDENTIFIER`` 0x5354_5802; a ``RESTART`` is taken only while no
       restart is open (``restart_open``)
   * - ``rtl.patch``
     - ``rtl/stx_tap.v``, ``rtl/stx_top.v``
     - run state held on ``tck`` (``waiting_held``, ``running_last``,
       ``running_held``, ``done_held``, ``fail_held``) and cleared by the
       core reset through
       ``u_core_reset_tck_sync`` and ``u_core_reset_tck_hold``
   * - ``model.patch``
     - ``model/stx_model.py``
     - ``FrameCounter``, frame argument of ``end_record``,
       ``column_records`` and ``stream_records``, self-test
       ``frame_numbers`` and the fault ``frame-from-one``
   * - ``tb.patch``, ``bench_plusargs``
     - ``tb/stx_top_tb.sv``
     - frame number checks of the testbench, ``restart_in_restart``,
       ``bist_reset_capture``, ``bist_end_capture``,
       ``bist_start_capture`` and ``bist_queued_capture``

``stx_stream_tx`` is not patched. It already carries all 64 bits, and only
synthesis removed its bits ``[7:0]`` in release 1.3 because they were
constant. ``model/make_cases.py`` is not patched either. Every top-level
case starts at column 0 after a core reset and holds at most 12 columns, so
its records lie in frame 0, and the patched model writes ``tests/cases``
unchanged.

Collector logic
---------------

The collector keeps the number of the last column 0 taken
(``frame_number``) and a flag that a column 0 has been taken since the core
reset (``frame_started``). Both are clocked by ``record_clk``, the output of
``u_record_clock_gate``, and load only when the record taken is the end of
column 0. That record is stamped with ``frame_number + frame_started``, and
every other end-of-column record with ``frame_number``. The increment
depends on flops alone, so it is settled early in the cycle.

Column 0 always comes from engine 0. Its end record is decoded in each of
the eight entries of that engine's receive buffer (type ``10`` and column
bits all 0), and the read pointer selects one of the eight flags, the way
``ends`` gives ``last``. The late signals on the new path are therefore the
same read pointer and ``current[0]`` that already select the record, and
no 9-bit compare follows the head multiplexer.

Restart and TAP status logic
----------------------------

The APB side keeps a restart open from the ``RESTART`` write until the
core's ``restart_busy`` has fallen and crossed back to ``pclk``
(``restart_open``, which is also ``STATUS.RESTART_BUSY``). A ``RESTART``
written while a restart is open sets nothing, so the core sees one request
and reopens the input once.

The TAP loads ``done_held`` from the synchronized done in every ``tck``
cycle, and ``fail_held`` from the sequencer's fail bits in the cycle in
which the synchronized done is high and ``done_held`` still low. Both clear
when the synchronized done falls. ``waiting_held`` is set by the
synchronized waiting and cleared once the synchronized running is seen.
``running_last`` and ``running_held`` carry the synchronized running one
and two ``tck`` edges back. BIST_STATUS shows waiting while either waiting
flag is set and running is not, running while any of the three running
flags is set and ``done_held`` is not, and done from ``done_held``. The
sequencer changes two of its flags in one core edge at the start and at the
end of the engines' test, and the holds make each change reach every status
bit in one ``tck`` cycle, even where the synchronizer shows one flag a
cycle before the other. Running is never held until done is seen, because
the sequencer raises done for a single core cycle when a request waits at
the end of a run, and the synchronizer can miss it. Running itself lasts
the whole test, so the hold of waiting cannot miss it. The reset of the
held flags is ``trst_n`` and the core reset, which
``u_core_reset_tck_sync`` and ``u_core_reset_tck_hold`` assert at once and
release on the fourth ``tck`` edge after ``rst_n`` rises. The same reset
hides the synchronized waiting and running. A core reset therefore clears
the shown run state together with the sequencer's, and the TAP takes the
synchronized state again only two ``tck`` edges after the status
synchronizer has carried the cleared state, even where ``rst_n`` was
released before the sequencer's flags had cleared.

Added logic
-----------

Counts are from Yosys 0.69, with the design of release 1.3 (``rtl/``)
against the patched copy (``build/eco/source/rtl``) and the platform's
slow-corner Liberty file. The generic count is that of::

    yosys -p "read_liberty -lib sg13g2_stdcell_slow_1p08V_125C.lib; \
              read_verilog stx_collect.v stx_clock_gate.v; synth -top stx_collect; stat"

The mapped counts add ``dfflibmap`` and ``abc`` with the same Liberty file
and ``stat -liberty``. The top was synthesized flat with ``stx_engine`` read
as a black box, as the top's flow reads it.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.3
     - Release 1.4
     - Added
   * - ``stx_collect`` alone, generic cells
     - 5,994
     - 6,130
     - 136 (17 flops)
   * - ``stx_collect`` alone, mapped cells
     - 3,871
     - 3,959
     - 88 (17 flops, 71 gates)
   * - ``stx_collect`` alone, mapped area
     - 118,878 um2
     - 120,370 um2
     - 1,492 um2
   * - ``stx_top`` flat, mapped flops
     - 4,349
     - 4,406
     - 57
   * - ``stx_top`` flat, mapped cells
     - 10,357
     - 10,518
     - 161 (57 flops, 104 gates)
   * - ``stx_top`` flat, mapped area
     - 275,269 um2
     - 279,146 um2
     - 3,877 um2

By hand the added logic is about 80 gates: 24 for the eight column-0
decodes, 8 for their select, 15 for the increment, 16 for the stamp and its
end-of-column gating, 9 for the hold of the counter on the gated clock and
8 for the load multiplexer of ``stx_data[7:0]``. ABC restructures the
surrounding logic in each run, so the top's gate figure is about 20 gates
above this. An unplaced timing run on the mapped collector (OpenSTA, slow
corner, ideal clocks, no wires) gives 2.68 ns as the latest arrival at
``record_data[9:0]`` against 4.03 ns at ``record_data[63:10]``, whose worst
path still runs from a read pointer through the 54-bit entry select.

Registers
---------

Release 1.4's new flops have ``core_rst_n`` as asynchronous reset, like the
rest of the core domain, and need a place in the core-domain scan chains.
Those of releases 1.5 and 1.6 are clocked by ``tck`` and take a place in
the TAP's chain.

.. list-table:: Registers added to the netlist
   :header-rows: 1

   * - Register
     - Bits
     - Clock
     - Next state
   * - ``u_collect.frame_number[7:0]``
     - 8
     - ``u_collect.record_clk``
     - new
   * - ``u_collect.frame_started``
     - 1
     - ``u_collect.record_clk``
     - new
   * - ``u_collect.record_data[7:0]``
     - 8
     - ``u_collect.record_clk``
     - frame stamp (constant 0 in release 1.3)
   * - ``u_stream_tx.entry[0][7:0]`` to ``u_stream_tx.entry[3][7:0]``
     - 32
     - ``u_stream_tx.queue[k].entry_clk`` for ``entry[k]``
     - ``record_data[7:0]`` (constant 0 in release 1.3)
   * - ``u_stream_tx.stx_data[7:0]``
     - 8
     - ``clk``
     - queue head bits ``[7:0]`` (constant 0 in release 1.3)
   * - ``u_tap.waiting_held``
     - 1
     - ``tck``
     - synchronized waiting, held until running is seen (release 1.5)
   * - ``u_tap.running_last``
     - 1
     - ``tck``
     - synchronized running, one ``tck`` edge back (release 1.6)
   * - ``u_tap.running_held``
     - 1
     - ``tck``
     - synchronized running, two ``tck`` edges back (release 1.6)
   * - ``u_tap.done_held``
     - 1
     - ``tck``
     - synchronized done (release 1.5)
   * - ``u_tap.fail_held[19:0]``
     - 20
     - ``tck``
     - the sequencer's fail bits on the rise of ``done_held`` (release 1.5)
   * - ``u_core_reset_tck_sync.stage1``, ``stage2``
     - 2
     - ``tck``
     - the core reset's release, synchronized (release 1.5)
   * - ``u_core_reset_tck_hold.stage1``, ``stage2``
     - 2
     - ``tck``
     - the same release, two ``tck`` edges later (release 1.5)

The rows of ``record_data``, ``entry`` and ``stx_data`` are registers of
the release 1.3 RTL that synthesis removed as constants, so the base
netlist does not hold them and they are placed as new flops with the names
above. The ECO plan (``make eco-plan``) lists exactly these 85 registers as
added.

.. list-table:: Registers whose next state changes
   :header-rows: 1

   * - Register
     - Change
   * - ``u_apb_regs.apb_prdata[0]``
     - 0 instead of 1 for a read of ``ID``
   * - ``u_apb_regs.apb_prdata[1]``
     - 1 instead of 0 for a read of ``ID``
   * - ``u_apb_regs.restart_pending``
     - not set by a ``RESTART`` written while a restart is open
       (release 1.5)
   * - ``u_tap.data_shift[2:0]``, ``[23:4]``
     - captured from the held run state (release 1.5)

Every other register keeps its name and its next-state function, including
``u_collect.record_data[63:8]`` and ``u_stream_tx.column_left``.

Checks
------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make eco-source``
     - the three patches apply to the copy
   * - ``signoff run signoff/stx_top_eco.toml --only lock,design,bench``
       (own output folder, otherwise the run of ``make eco-function``)
     - lock and design pass, bench 17 of 17 items with the 12 runs of
       release 1.3, ``bench_column_cycles`` 16,734,
       ``bench_burst_column_cycles`` 17,973, ``bench_column_latency`` 32,421
   * - the eight ``frame_*`` runs of the patched testbench, started by hand
       from the same compiled bench before they were in ``bench_plusargs``
     - all pass
   * - ``python3 model/stx_model.py --self-test`` on the copy
     - 4,025 checks pass
   * - the same with ``--fault frame-from-one``
     - 8 checks fail
   * - patched ``model/make_cases.py`` into a scratch folder
     - identical to ``tests/cases``
   * - ``make cases-check`` on the unpatched tree
     - clean
   * - ``scripts/four_state.sh RTL build/eco/source/rtl``
     - 400 checks after release, no unknown output

The mutants of the ECO configuration (``make eco-mutants``), gate-level
simulation and equivalence of the ECO netlist were not run with these
patches.
