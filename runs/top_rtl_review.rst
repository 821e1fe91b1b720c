Review of the top register copies
=================================

The change made after the freeze for R20 and R21 (commits c912ed0, 5aeb2cd
and 8e91422, runs/top_rtl_copies.rst) was reviewed against the RTL of the
freeze. Its findings are R22 to R27 in doc/design_review.rst. The runs below
were made on commit 8e91422 with at most three threads.

Function
--------

``signoff run signoff/stx_top.toml --only lock,design,bench`` (run
review_bench) passed 16 of 16 bench runs with the same column figures as
before (16,734, 32,421 and 17,973 cycles). The lock check was not applicable
in the working copy, which has no locked limits beside it. ``--only
coverage,mutants`` (run review_mutants, 15 minutes) gave 100% of lines,
99.35% of branches (the same four missed), 27 of 30 mutants and 14 of 20 in
control, the bar. None of the 50 drawn mutants lies in the banks, the
hand-over engine or the flag copies. ``make four-state`` passed with 400
checks.

The loader and the prefix builder were proved equal to their versions at the
freeze (``git show 5aeb2cd^:rtl/stx_load.v`` and ``git show
c912ed0^:rtl/stx_prefix.v``) with SymbiYosys and ``abc pdr``, both copies
driven by the same free inputs, ``scan_en``, ``rst_n`` and restart, abandon
and BIST-end included. The clock gate was modelled as a latch that is open
while the clock is low, and every register started from its reset value.
For the prefix builder all outputs are equal in every cycle (5 s). For the
loader the proof (4 minutes) holds ``ld_wr_valid``, ``ld_col_valid``,
``grant``, ``idle`` and ``column_handed`` equal in every cycle, each
engine's row, half and data equal while its ``ld_wr_valid`` is asserted,
its column index and half while its ``ld_col_valid`` is asserted, and every
settings bank equal to the single bank in every cycle. It assumes that two
last rows of a column are at least three cycles apart (rows arrive in order,
so they are 256 apart). Without that assumption the versions differ when a
last row arrives in the cycle of the previous hand-over: the single bank
then gave the handed engine the next column's index, and the banks give the
right one. Each proof failed when a flag copy or a settings bank was broken
in a scratch copy.

Faults were planted one at a time in a scratch copy of the repository and
run through the bench. A fault is caught when at least one run fails.

.. list-table::
   :header-rows: 1

   * - Fault
     - Bench runs failing
   * - bank 2's penalties never loaded
     - 8 of 16
   * - bank 1's penalties not loaded after column 4
     - 1 (``apb_write``)
   * - bank 3's invalid shift never loaded
     - 7
   * - write bank loads for the next engine
     - 11, all that were reported
   * - column registers not loaded after column 4
     - 7
   * - column index not loaded after column 4
     - 7
   * - column half not loaded after column 4
     - 7
   * - hand-over engine stuck at 0
     - 11, all that were reported
   * - square-sum flag, high half, stuck at 0
     - 1 (``flat``)
   * - square-sum flag, low half, stuck at 0
     - 1 (``flat``)
   * - count flag stuck at 0
     - 10
   * - sky flag stuck at 0
     - 3
   * - write gates' test enable tied low
     - none (shows only in shift)
   * - every bank loads on every row
     - none (power only, the ports are unchanged)

Placement
---------

``make -C flow/stx_top place NUM_CORES=2`` ran the committed top flow
through placement and its timing repair, with the engine views and the
engine GDS of the build of record linked in. Synthesis kept the six flag
copies and the four settings banks, with 50 clock gates. The placement was
read with the flow's own wire figures (``setRC.tcl``), against build v2's
``3_place.odb`` read the same way.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, placement estimate)
     - Build v2
     - This change
   * - worst slack into ``u_prefix.sum_*``
     - +0.38 ns
     - +2.08 ns
   * - worst slack from ``u_prefix.sum_*``
     - +2.71 ns
     - +2.20 ns
   * - worst ``u_prefix.sum_*`` output
     - 46 fF, 15% of its limit
     - 240 fF, 80% (943 um half-perimeter)
   * - worst load-register output
     - 232 fF, 77% (``ld_wr_data[58]``)
     - 473 fF, 79% (``sg13g2_sdfrbpq_2``, engine pin 454 fF)
   * - top flops in each core chain
     - 211 to 213
     - 248 or 249

The worst slack of the placement is -0.04 ns (TNS -0.29 ns), on a reset
path into ``u_stream_tx``, outside the change. The enables of the four write
gates have at least 5.6 ns of slack and the banks' data inputs 5.5 ns.

Sign-off configuration
----------------------

``signoff/stx_top.toml`` needs no change for the copies. No crossing,
coverage exclusion or allowance names the changed registers, and coverage
and mutants pass without one. The rows of ``signoff/pending`` for setup and
capacitance name ``u_prefix.square_first`` and ``u_load.ld_wr_data``, which
no longer exist. They describe top_full and are to be rewritten from the
next top build's sign-off run.

Not run: clock tree, routing, extraction and the top's sign-off with the
change, so setup with the clock gates' skew, capacitance after extraction
and the scan shift simulation through the new flops are not measured.
