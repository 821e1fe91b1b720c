Design review
=============

The plan was reviewed before design work by working concrete cases through
it. Findings R1 to R13 come from the first review of the plan, and R14 to
R19 from a second review of the plan against the requirements. R20 and R21
come from the top's sign-off run top_full on the RTL of commit 901508e, after
the freeze. R22 to R27 come from a review of the change made for R20 and
R21 (commits c912ed0, 5aeb2cd and 8e91422), by a reviewer who had no part
in it. The review read the change, the specification, the interface and the
RTL of the prefix builder, the loader and the top. It ran the bench,
coverage and mutants, a proof that the loader and the prefix builder give
the engines the same values as their versions at the freeze, 14 faults
planted in copies of them, and the top flow through placement
(runs/top_rtl_review.rst). The proof found no difference at the engine
ports, and the bench caught every planted fault that changes a port value,
so R22 to R27 concern the physical result, scan, tests and documents. R28
to R34 come from a review of the clock-gating change to the engine (commit
7c96c5f), by a reviewer who had no part in it, which read the change, the
specification's engine, scan and clocking sections, the interface's engine
ports and the engine RTL, and ran a lockstep bench of the changed engine
against release 1.1's (``make lockstep`` and its fault run), the engine
bench, coverage and mutants on both versions, and the engine flow through
clock tree synthesis on both (runs/engine_gating_review.rst). Commit
6e7c5e1 answers R29, and the rows give the runs of that commit. R35 to
R38 come from a review of the derived outline (runs/outline52.patch), by a
reviewer who had no part in it, which read the change, the flow scripts that
place the engines, pins, grid and clock trunk, and the builds core52b and
rel13, and ran read-only OpenROAD probes of both builds' databases and the
project's placement check on both engines (runs/outline_review.rst). R39
to R50 come from a review of the release 1.4 ECO (commits 6847729, 68014ef
and 66c63f5, with the testbench patch as it stood), by a reviewer who had
no part in it. The review worked the frame-number cases through the
patched RTL, synthesized the collector alone for an unplaced timing run,
and ran read-only OpenROAD probes of the rebuilt release 1.3 top at
3_place, 4_cts, 5_1_grt and 6_final that repeat the ECO script's sweep,
leaf choice and scan insertion on the start database. The ECO itself
(``make eco-plan``, ``make eco-layout``) and its sign-off were not run.
Every
finding below held for the plan or
RTL as it then stood. The fix column gives what the specification now says,
or for an open row what is to be done, and the last column the test or run
that shows it settled or open. Every bench run named in R1 to R19 passed at
commit 4e4079d (``make ci``); R10 to R13 rest on layout runs, whose state is
given in the row.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Loading "any free half" with in-order collection: column 2 waits
       behind column 1 in engine 0's second half, about 33,000 cycles.
     - high
     - Column ``c`` goes to engine ``c mod 4``; the loader reserves the
       half at row 0.
     - Top bench, every run: the engine field of each end-of-column record
       equals ``c mod 4``.
   * - R2
     - Four columns of 256 one-row segments 256 cycles apart; at three
       cycles a segment column 3 ends 19,132 cycles after its last beat.
     - high
     - Backtrace at two cycles a segment with prefix reads overlapped;
       engine time and port latency are separate figures.
     - Engine bench ``onerow`` (``column_cycles``); top bench ``burst``.
   * - R3
     - The next pass reads ``C(2k)`` before the single-port macro holds it
       and gets the previous column's cost, or X after BIST.
     - high
     - Bypass registers and a scoreboard that holds issue.
     - Engine bench ``pair`` and ``bist`` (a column after BIST).
   * - R4
     - Loader writes and backtrace reads meet on prefix port A with columns
       4,300 cycles apart.
     - medium
     - The backtrace reads on port B, which its own column's pass has left
       idle, so port A serves the loader alone.
     - Top bench ``spacing``.
   * - R5
     - A registered ready at the engine boundary loses record ``r`` and
       repeats ``r + 1``.
     - high
     - Receive buffer of eight records per engine, ready low at four;
       ``ld_*`` needs no backpressure.
     - Top bench ``backpressure``; engine bench ``stall``.
   * - R6
     - BIST started during traffic drops columns and hangs the collector.
     - high
     - BIST waits for a drained input; the TAP status shows the wait.
     - Top bench ``bist``.
   * - R7
     - A toggle handshake leaves the core on reset settings after an even
       number of writes and a core reset.
     - high
     - Level request and acknowledge, applied at column boundaries, copied
       whole after either domain's reset.
     - Top bench ``reset_core`` and ``reset_apb``.
   * - R8
     - A synchronized ``trst_n`` release makes the TAP miss the first TCK
       edge, and IDCODE reads as zeros.
     - medium
     - ``trst_n`` resets the TAP directly; recovery and removal timed on
       ``tck``.
     - Top bench ``reset_tap``.
   * - R9
     - Variance as ``SQ - SD * SD / n`` with a table reciprocal goes
       negative for a flat segment at disparity 255.
     - medium
     - Exact ``n * SQ - SD * SD`` first, then the reciprocal rounded down.
     - Top bench ``flat``; engine bench ``flat``; model self-test.
   * - R10
     - APB and test wires do not fit a 25 um channel mouth with engines at
       the die edge.
     - high
     - 25 um margin round every edge; channels without rows or via stacks.
     - Top floorplan and global route overflow in the channels: 0
       overflow anywhere in the first global route with the 200 um spine,
       and the detailed route ends with no violation (runs/top_route.rst).
   * - R11
     - SRAM input hold of 1.05 ns at the slow corner exceeds the early SRAM
       clock plus clock-to-output.
     - medium
     - Delay cells on SRAM inputs; masks tied high.
     - Minimum-delay report to every SRAM pin after placement and after the
       tree, slow and fast: after placement, before the tree, the inputs
       miss hold by up to 0.63 ns (slow) and 0.26 ns (fast), as expected
       (runs/engine_placement.rst); after the tree, with the SRAM clocks
       0.47 to 0.71 ns early, every input passes at the fast corner and the
       worst at the slow one is -0.007 ns; after routing and the post-route
       ECO the engine's sign-off run passes hold at every corner (+0.054 ns
       on the rebuilt engine, SIGNOFF PASS) (runs/engine_route.rst).
   * - R12
     - The grid sized for 100 mW reads 1.04 to 1.2% against 0.8%.
     - medium
     - Grids sized for 150 mW with straps at least twice the platform
       default.
     - ``power_mw`` and ``ir_drop_pct`` of each level's full sign-off
       run: engine 31.7 mW and 0.047% (its own bench's run ``onerow``); top
       136.9 mW at the workload with each engine at 31.72 mW and 0.559%
       (run top_full on the third build), after the straps in the channels
       and edge strips were widened to 6.5 um pairs (1.157% before)
       (runs/top_route.rst).
   * - R13
     - Chains balanced within 10% across domains need about 130 chains.
     - medium
     - Balance within each clock domain; the core domain sets the count.
     - Chain lengths from the global-placement check and the flows' scan
       reports: engine chains 1,004 to 1,005 flops; top core chains 1,216
       to 1,217 (each an engine chain, then a top segment), APB chain 308,
       TAP chain 70 (runs/top_route.rst). Every chain of the routed top,
       through the engines' chains, shifts in the scan shift simulation
       (``make scan-shift-final`` on the third build: 18 chains, 19,842
       flops).
   * - R14
     - A restart that drains at a counted column boundary waits forever
       after the matcher stopped in mid-column, or realigns the count by
       the partial column.
     - high
     - A restart closes the input at once, discards the partial column and
       frees its half, drains complete columns and reopens at row 0 of
       column 0.
     - Top bench ``restart``.
   * - R15
     - Penalties applied at an input column boundary reach engines in
       mid-pass, or waiting columns combine old ground costs with new
       penalties.
     - high
     - Settings are taken per column at row 0; penalties travel with the
       hand-over and are stored with the column's half.
     - Top bench ``apb_write``.
   * - R16
     - After ``rst_n`` alone, column 0 is scored with reset settings while
       the copy is still crossing.
     - high
     - ``disp_ready`` stays low after a core reset until the copy is
       applied.
     - Top bench ``reset_core``.
   * - R17
     - The top figure from last beat to last record reads about 33,800
       cycles at full rate, because column ``c + 4`` waits in the second
       half for column ``c``.
     - medium
     - The top figure starts at the later of the column's last beat and
       column ``c - 4``'s last record; the full latency is printed apart.
     - Top bench ``workload`` (``column_cycles`` and ``column_latency``).
   * - R18
     - BIST in mid-frame reopens at column 0, so every later frame is
       numbered 201 columns off.
     - high
     - The column count is kept through BIST.
     - Top bench ``bist``.
   * - R19
     - ``presetn`` alone clears the transfer data while the core is
       capturing it.
     - high
     - The transfer register is not reset by ``presetn`` and is loaded only
       when both sides of the handshake are idle; the copy is repeated
       after ``presetn``.
     - Top bench ``reset_apb``, which shows each copy whole or not taken.
       A copy corrupted while the core captures it cannot be made visible
       at the pins, because ``presetn`` also withdraws the request, so that
       part rests on the transfer register having no ``presetn`` reset.
   * - R20
     - Top sign-off run top_full: setup -0.611 ns at the slow corner on four
       endpoints, ``u_prefix.square_first`` to ``u_prefix.sum_sky[15]``. The
       one row-0 flag selects all 80 bits of the running sums (111 loads in
       the synthesized netlist), and the flow built four levels of
       ``sg13g2_buf_1`` on it.
     - high
     - Six equal copies of the flag, one for each sum field and two for the
       24-bit ``PQ``, kept apart in synthesis. Each drives at most 23 loads
       in the top's synthesized netlist at this change.
     - Sign-off run function_top: bench 16 of 16 runs pass, with the same
       column figures as before (16,734, 32,421 and 17,973 cycles). Run
       mutants_top: 27 of 30 and 14 of 20 in control caught. Run cov_top:
       100% of lines, 99.35% of branches. ``make four-state`` passes. Top
       build r5b (sign-off run r5b_timing): no ``u_prefix`` path misses
       setup; the worst setup path is now a link input (runs/top_route.rst).
   * - R21
     - Top sign-off run top_full: 20 capacitance misses at the slow corner,
       worst ``u_load.ld_wr_data[31]`` at 385 fF against 300 fF. One bank of
       load registers drove all four engines' load inputs along the
       3,600 um spine.
     - high
     - A bank of load and settings registers for each engine
       (``u_load.engine_load[e]``), placed beside its pins. Row and column
       registers load for their own engine only, so every engine sees the
       same values whenever its valid is asserted.
     - The runs of R20, made on both changes together. Top build r5b, with
       each bank in a region beside its engine's load pins (sign-off run
       r5b_timing): no capacitance miss at any corner.
   * - R22
     - Run top_rtl_review: each sum register of ``u_prefix`` now drives the
       four banks at both pairs of engine pins, up to 943 um of
       half-perimeter and 240 fF estimated after placement, 80% of the
       300 fF limit of its ``sg13g2_sdfrbpq_1`` (46 fF at most in build
       v2's placement). The single bank's outputs read 232 fF (77%) in
       build v2's placement with the same estimate and 385 fF in top_full,
       so the capacitance misses of R21 are expected to return on
       ``u_prefix.sum_*``.
     - high
     - Open. No RTL change is needed, because the banks' inputs have a
       whole cycle (5.5 ns of slack after placement). The top flow must
       buffer or upsize the sum registers' outputs with a margin that
       covers extraction, for example a maximum capacitance on
       ``u_prefix.sum_*`` in the flow's constraints with its reason.
     - Run top_rtl_review (capacitance from the placement estimate with the
       top's fitted wire figures). Top build r5b (sign-off run r5b_timing):
       no capacitance miss, so the flow's repair with its 20% margin
       buffered the sum outputs; no constraint was added.
   * - R23
     - The specification (Load registers) and R21 say that the single bank
       drove the engines along the 3,600 um spine and that each bank is
       placed beside its engine's pins. In build v2 the four engines'
       ``ld_wr_data`` pins lie between x = 1,513 and 2,122 um, at
       y = 1,213 and 1,414 um, and no floorplan or placement script places
       the banks.
     - low
     - Reword both: the pins span about 610 by 200 um round the spine
       centre, and the banks are placed by the global placer without a
       constraint.
     - Pin locations in build v2's ``6_final.odb``. In run top_rtl_review
       668 of the 699 bank flops that drive an engine pin directly sit
       within 100 um of it, and the farthest is 586 um away (bank 1's
       ``col_index[2]``), so the intent holds for most of the bank in that
       placement. Since then ``flow/stx_top/regions.tcl`` places each bank
       in a region beside its engine's load pins (top build r5,
       runs/pictures/top_placed.png), and the specification says so.
   * - R24
     - Run top_rtl_review: chains 4 and 11 end on bank flops
       (``engine_load[1].wr_data[31]`` and
       ``engine_load[3].settings_penalty[26]``), so the net from the bank
       to engine 1's ``ld_wr_data[31]`` also runs to the ``scan_out[4]``
       buffer at the south edge (1,627 um half-perimeter, 349 fF
       estimated), and that bank output is not local.
     - low
     - Open. ``stitch.tcl`` should end a chain on a flop that drives no
       engine pin, or buffer the chain's last output.
     - Stitch log and net report of run top_rtl_review. ``stitch.tcl`` was
       not changed; top build r5b (sign-off run r5b_timing) has no
       capacitance or slew miss on a bank output.
   * - R25
     - The engine view gives 22 of the ``ld_wr_data`` inputs 360 to 454 fF
       each (``stx_engine_slow.lib``), because the engine's input buffer
       sits far from the pin (``ld_wr_data[4]``: pin at x = 1,532 um, its
       buffer at x = 121 um in ``6_eco``). A bank output to such a pin
       cannot be made small by placing the bank.
     - low
     - None at the top. The flow sized these bank flops to
       ``sg13g2_sdfrbpq_2`` (600 fF limit). The engine is frozen, so the
       inputs stay as they are, and the top build must keep drivers of at
       least that strength on them.
     - Run top_rtl_review: worst bank output 473 fF, 79% of its limit. Top
       build r5b (sign-off run r5b_timing): no capacitance miss.
   * - R26
     - No test of the repository checks the load registers at the engine
       ports, and none of the 50 mutants drawn by run review_mutants lies
       in the banks or the flag copies. Of 14 faults planted for this
       review, a stale settings bank (bank 1 not loaded after column 4) and
       either half of the square-sum flag stuck at 0 fail one bench run
       each (``apb_write``, ``flat``). The write gates' test enable tied
       low passes the bench.
     - low
     - All 12 planted faults that change a port value are caught, so
       function is covered today. A proof of the loader in
       ``tests/proofs`` (at ``ld_wr_valid[e]`` bank ``e`` holds the row,
       half and data of the cycle before, at ``ld_col_valid[e]`` the column
       and half of that engine's last row, and all settings banks are
       equal) would keep that for later changes. The test enables are
       covered by ``make scan-shift-final`` on the next top netlist.
     - Run review_bench: bench 16 of 16. Run review_mutants: 27 of 30 and
       14 of 20 in control (the bar), coverage 100% of lines and 99.35% of
       branches. The planted faults and the proofs of run
       top_rtl_review.
   * - R27
     - The specification's Scan section gives 211 to 213 top flops in each
       core chain and 1,216 or 1,217 in all. With the banks the stitch
       gives 248 or 249 and 1,252 or 1,253.
     - low
     - Update the figures from the next top build's stitch.
     - Stitch log of run top_rtl_review. The chains stay balanced within
       0.1%. The specification now gives 248 or 249 and 1,252 or 1,253, the
       stitch of top build r5.
   * - R28
     - The engine's mutant check fails on the change. Run review_cm catches
       25 of 30 (the bar is 26) and 18 of 20 in control, where release 1.1
       (run release_cm) caught 26 and 19. The new survivors are registers
       behind the new gates whose lost reset no port can show, because each
       is loaded before it is read: ``top_disparity`` of the second
       segment-cost unit (mutant 26) and ``column_half`` (mutant 92). The
       proof did not decide either within its limit, so ``make
       mutants-engine`` and CI fail.
     - high
     - The registers keep their reset. The change for R29 (commit
       6e7c5e1) rewrote the gate enables, and the draw moved with that
       text. On 6e7c5e1 run cm_engine2 catches 26 of 30 and 18 of 20 in
       control, both bars met. Mutant 26 (``top_disparity`` never reset)
       and mutant 92 (``column_half`` never reset) still survive. Each
       register is loaded before any cycle reads it, which is argued
       here and not proved. Mutant 11 (``path_enable`` stuck at 1 at the
       macro's pin) survived on 7c96c5f and is set aside on 6e7c5e1.
     - Runs review_cm and release_cm (``signoff run --only
       coverage,mutants``), mutants.csv rows 26, 92, 101 and 103. Run
       cm_engine2 on 6e7c5e1: survivors 0, 2, 7 and 26, and 92 and 102 in
       control.
   * - R29
     - The finish unit, the bypass entries, the top-row cost and the
       segment-cost top rows hang their new gates from the pass gate's
       output, so the tree is two gates deep there. The tree builder
       balances every other branch to that depth. At clock tree synthesis
       it inserted 112 delay buffers (49 in release 1.1), 62 of them ahead
       of registers with no gate between (27 before), and the registers'
       mean clock arrival rose from 2.57 to 3.21 ns at the slow corner.
       All delay buffers draw about 2.2 mW (1.1 mW before) and the 62
       about 1.3 mW (0.6 mW), an estimate at the typical corner with
       placement parasitics. The increase of 1.1 mW is a fifth of the 5.3 mW that
       the change meant to save, and the engine's insertion delay, on which
       the top's clock balance rests, grows by 0.64 ns.
     - medium
     - Done in commit 6e7c5e1. Every inner gate takes ``clk`` with the
       pass's enable ANDed into its own, so each register is clocked in
       the same cycles and one gate from the clock pin.
     - Engine flow to ``4_cts`` on both versions (CTS-0036 lines, STA on
       placement parasitics), run engine_gating_review. Run g2 on
       6e7c5e1: 48 delay buffers, mean flop clock arrival 2.318 ns, engine
       estimate 37.07 mW after the tree (runs/power.rst). ``make
       lockstep`` passes on 6e7c5e1.
   * - R30
     - ``ld_wr_valid`` and ``ld_col_valid`` now drive the enable latches
       of ``u_write_gate`` and ``u_column_gate`` straight from the pins,
       while the interface says every engine input is registered next to
       its pin. The latch's clock arrives at 1.87 ns, 1.34 ns before the
       registers' mean, so the write gate's enable path has 0.613 ns of
       slack at clock tree synthesis (slow corner) within the 40% of the
       period left inside the engine, against 1.825 ns for
       ``write_valid``. Whether sign-off's
       clock check of registers on port paths counts these latches was not
       run.
     - medium
     - The gates stay, because the row and column registers and their
       share of the tree drew 2.9 mW of the engine's power (the load and
       settings units of runs/power.rst, 0.08 mW with the gates in run
       g2). The interface and the specification state the pin-to-gate
       paths, and the routed build's sign-off judges them.
     - STA on ``4_cts`` with ``func.sdc``, run engine_gating_review:
       ``ld_wr_valid`` to ``u_write_gate`` 0.613 ns, ``ld_col_valid`` to
       ``u_column_gate`` 1.465 ns. The sign-off of the next routed engine
       build.
   * - R31
     - The finish unit's state register now sees a clock edge only with a
       capture or while active, so the arm after ``else if (active)``
       (``stx_engine_finish.v`` line 55) is never taken. Branch coverage
       falls from 100% to 99.65%.
     - low
     - The arm is excluded from coverage in ``signoff/stx_engine.toml``
       with that reason.
     - Run review_cm: coverage lists the arm as missed. Run release_cm:
       284 of 284 branches. Run cm_engine2 lists the same arm alone.
   * - R32
     - The specification says that the engine RTL has not changed since
       the freeze, and the README's sign-off of release 1.1 rests on that
       RTL. With this change ``make signoff`` builds an engine that has
       not been through the flow or sign-off.
     - medium
     - Open until release 1.2's build. The specification now says which
       commits changed the engine after the freeze, and the README keeps
       release 1.1 as the signed-off release, with its commit.
     - The engine bench passes its 12 runs with 17,214 column cycles, as
       before (run review_bench). The development build of release 1.2
       (runs/power.rst). Closed by the release build 1.2 (build rel13,
       runs/signoff_build.rst): the changed engine went through the flow,
       its full sign-off and release runs gave SIGNOFF PASS, and the
       README names release 1.2 as the signed-off release.
   * - R33
     - Between passes the finish unit's clock stops, so its transition and
       candidate registers keep the values of the previous pass's last
       round, and a merge could take them. After a capture the merge of a
       round reads the candidate loaded at phase 2 from the entry loaded at
       phase 1 from the state of phase 0, all inside the capture and active
       window. A capture never meets the previous pass's last emit, and a
       deferred load never comes while the unit is idle, because the
       scoreboard holds the next pass's regular slots until that row is
       final.
     - none
     - None. A later change to the transition's depth or to the round
       length must keep the three loads inside the window.
     - ``make lockstep`` found no difference in 1.3 million cycles over
       three runs, and the bench counted no capture with an emit and no
       deferred load with the unit idle.
   * - R34
     - The row and column port registers now keep stale values in cycles
       without their valid. They are read then only where the valid gates
       the use: port A of the prefix macros is enabled by ``write_valid``,
       and the hand-over and the settings gates use ``column_*`` only with
       ``column_valid``. BIST drives its own addresses, and the reset
       clears every one of them.
     - none
     - None.
     - ``make lockstep`` drives noise on every load input whose valid is
       low, resets in mid-traffic with an access in the first cycle the
       engine takes, and BIST between columns. Its four-state run shows no
       unknown output after reset. ``make lockstep-fault`` fails at cycle
       22,142.
   * - R35
     - Run core52b top_full fails clocks at the slow corner in the func and
       mbist modes. The clock of ``u_link_rx.link_data[99]`` arrives at
       3.126 ns and that of ``u_load.release_valid[3]`` at 3.089 ns, 0.553
       and 0.516 ns after the mean of 2.573 ns, against 0.5 ns (rel13:
       0.393 ns at ``link_data[104]``). The link register's leaf buffer,
       ``clkbuf_leaf_20_clk_regs``, stands 266 um east of it among seven
       ``u_score`` registers, as the same leaf did for ``link_data[104]``
       (282 um) in rel13. Leaves 3, 15, 17 and 18 mix link and scoring
       registers in the same way, and the worst hold at the fast corner
       (0.030 ns at ``u_score.column_slope[3]``, 0.057 ns in rel13) is on
       one of them. The pending row ``engine_core`` calls both late
       registers link receiver registers, but the second belongs to the
       loader.
     - high
     - Closed. The registers were late as a group: the tree builder's
       delay chain for the free registers kept two buffers by the ``clk``
       pin, so the branch that holds every core-clock port register ran
       down the channel and back and arrived 0.38 ns after the mean.
       ``trunk.tcl`` moves the whole chain beside the spine buffer, and
       the port registers of the west, east and north interfaces get leaf
       groups of their own along their edge (commit d41cf24). The farthest
       west port register from its leaf fell from 268 to 35 um (build x2).
     - Build x2 top_full: core-clock port skew 0.201 ns at the slow corner
       (west edge 0.082 ns, east 0.039 ns, ``scripts/port_skew_edges.py``),
       APB 0.046 ns; release build 1.3 (rel14) top_full
       (runs/outline52.rst).
   * - R36
     - Run core52b top_full fails levels, because run core52b engine_full
       says FAIL. Its faults check could not run ``supply_em_current``,
       whose case without the fault printed SUPPLY EM FAIL with 8 rows
       that match no via or supply shape of the rebuilt engine, since the
       case had been cut from an earlier engine's run. The case files in
       the change are cut from core52b's engine_full, and run core52b
       engine_record passes faults with them, but the top reads
       engine_full's report. The derived outline therefore has no engine
       sign-off that the top accepts, and the engine power in the
       change's ``signoff/stx_top.toml`` is quoted from the failed run.
     - medium
     - Closed. Build x1's engine_full ran with the change's case files and
       passed faults, and the cases were cut again from it (commit
       6935d72) before the release build.
     - Build x1 engine_full (SIGNOFF PASS, 30 passed); release build 1.3
       (rel14) engine_full and top_full levels.
   * - R37
     - Run core52b top_full fails record. Die and core area move with the
       outline as intended, but setup falls to 0.150 ns against the
       recorded 0.363 ns, outside the 0.174 ns band. The worst path runs
       from the collector's select ``u_collect.current[1]`` to
       ``u_collect.record_data[43]`` through seven levels of
       ``sg13g2_buf_1`` and small gates, with slews up to 1.23 ns at the
       slow corner, where rel13 had 1.617 ns of slack on the same
       endpoint. The RTL is the same, so the loss comes from this build's
       repair rather than from the outline itself.
     - medium
     - Closed. The path launched from the late free branch (3.174 ns)
       into a gated register (2.403 ns), the same clock-tree cause as R35.
       With the delay chain beside the spine the top sets up by +0.732 ns
       (build x2), and its record was renewed from that run (commit
       6935d72).
     - Build x2 top_full (SIGNOFF PASS, 31 passed); release build 1.3
       (rel14) top_full record.
   * - R38
     - The change leaves the documents at release 1.2's outline. The
       delivered view ``stx_top.lef`` of build core52b gives SIZE 3588.48
       BY 2642.22, while the integration notes give 3,634.56 x
       2,672.46 um. The specification gives the engine die as 1,779.84 x
       1,186.92 um and its core as 1,770 x 1,179 um at 49.0% after
       placement (50.2% in core52b's placement), and the generated
       floorplan, pin and supply tables and the README keep the old sizes
       and tap positions. The specification's reason for the 245 um spine,
       that it is what the die-area goal leaves, no longer holds, because
       at 3,588.48 um wide the goal leaves a spine of up to about 316 um.
     - medium
     - Closed. The specification's sizes and floorplan sections and the
       integration notes give the derived outline, and the spine's reason
       is its routing, not the die-area goal (commit bad0fe9). The
       generated tables and the README follow the release build 1.3.
     - ``make integration-tables`` on the build that lands, and the SIZE
       line of its ``build/views/stx_top/stx_top.lef``.
   * - R39
     - The ECO script's sweep of dead cells looks at every instance of the
       block, not only at the cones that the edit disconnects. On the start
       database (6_final of the rebuild, before any edit) it removes 268
       dummy loads of the clock tree builder (``clkload*``: 240
       ``sg13g2_inv_1``, 7 ``sg13g2_inv_2``, 6 ``sg13g2_inv_4``, 14
       ``sg13g2_buf_8``, 1 ``sg13g2_buf_16``) in its first round, and in
       the second the 4 ``clkbuf_*`` buffers (``sg13g2_buf_16``) that drove
       only those loads. The released tree loses 272 cells, its leaves
       change load and arrival, and ``[frozen]`` placement and clock_tree
       fail, against the method's rule that no clock buffer is added or
       moved.
     - high
     - Closed in flow/stx_top_eco/eco.tcl (commit 8bfbdb1): the sweep starts
       from the nets that lost a load and follows only their drivers. The
       ECO's layout runs of build s13a print ``cells removed: 20`` (the 12
       cells of the old ``apb_prdata[1:0]`` read multiplexer and the 8 tie
       cells of ``stx_data[7:0]``).
     - The same sweep run on 4_cts, 5_1_grt and 6_final of the rebuild
       removes 272 cells on each. Open until ``make eco-layout`` prints ``cells
       removed`` with only cone cells and tie cells, and eco_full passes
       frozen.
   * - R40
     - ``[frozen]`` in ``signoff/stx_top_eco.toml`` keeps placement and
       clock_tree, and its ``except`` holds only ``ECO_ADDED_FLOPS``, which
       is the name of no instance. Sign-off's frozen check counts every
       removed cell under placement and every added flop under clock_tree,
       and matches ``except`` against the names it prints. The 57 new
       registers, the 8 tie cells on ``stx_data[7:0]`` (``_14641__20`` to
       ``_14648__27``, ``sg13g2_tielo``) and the cells of the old read
       multiplexers of ``apb_prdata[0]`` and ``[1]`` that the edit frees
       therefore fail frozen. doc/eco.rst says that the removed cells are
       listed with their reason, and the table lists none. Its comment
       names the script as flow/stx_top/eco.tcl, which is
       flow/stx_top_eco/eco.tcl.
     - high
     - Closed: ``except`` lists the 57 registers of the plan, the new leaf
       buffers and the 20 removed cells with their reason (commit 2cec6c5);
       frozen passed in eco_full of build s13a.
     - eco_full frozen, not yet run.
   * - R41
     - A new register goes into the chain in front of the nearest start
       register whose clock comes from the same port, whatever its clock
       gate. Repeated on 4_cts with the script's own choice, the 9 frame
       registers (on ``u_collect.record_clk``) go in front of receive
       buffer 0's ``entry`` registers of six ``store[k]`` gates and one
       ``arrival_data`` register in chain 6, and 25 of the 32 new
       ``u_stream_tx.entry`` registers go in front of another queue's
       entry register in chain 15. That adds 68 crossings between gated
       branches to the shift paths, which the stitch avoids because their
       skew is more than the shift paths can take at hold. The ECO script
       reads only ``func.sdc`` and repairs no hold, so these paths are
       first timed in shift mode by eco_full.
     - medium
     - Closed in part: a new register goes in front of a register on its own
       clock leaf first, else behind the same clock gate or port (commit
       8bfbdb1). A shift-mode hold miss of -0.092 ns from a new
       ``stx_data`` register on a delay-chain net remained until the bus
       bits were put on their siblings' leaves (commit 2cec6c5), and a
       later miss of +0.0375 ns against the ECO's 0.05 until new leaves on a
       gate's output were put behind a tap (commit 1e27bf7). The edit is
       still not timed in shift mode before routing.
     - Probe on 4_cts: ``record_data[7:0]`` and ``stx_data[7:0]`` add no
       crossing, the other 41 registers add 68. eco_full of 15:52 (build
       s13a): shift-mode hold +0.3560 / +0.1984 / +0.1105 ns at the slow,
       typical and fast corners, equal to release 1.3's within 0.1 ps.
   * - R42
     - Chain lengths after the ECO. Repeated on 4_cts, 48 of the 57 new
       registers go to chain 15 (1,253 to 1,301 flops) and 9 to chain 6
       (1,253 to 1,262), while the other core chains keep 1,252 or 1,253.
       The specification still gives 1,252 or 1,253 flops a core chain,
       and a pattern takes 48 more shift cycles (3.8%). No new register
       lands in front of an engine's ``scan_out`` or a synchronizer's
       first stage, chain ends do not change, and the top has no lock-up
       latch, so nothing else in the chains breaks. ``scan-shift-final``
       is run without ``--report`` and does not compare lengths.
     - low
     - Closed: the specification (Scan) gives release 1.4's lengths. The
       new registers join chain 7 (1,266 flops) and chain 15 (1,297), and
       were not shared out, because that would add crossings between gated
       branches (R41).
     - ``make scan-shift-final`` on the ECO'd top of s13a: every chain
       shifts, chain 7 1,266, chain 15 1,297, 20,482 flops in all.
   * - R43
     - The frame registers have no bus neighbour, so they are placed by
       relaxation between their cone's anchors in receive buffer 0
       (centroid 3,012.3, 1,262.6 um on 5_1_grt) and the stamp at
       ``record_data[8]`` and ``[9]`` (3,388.1, 1,385.4 um). Every leaf of
       ``u_collect.record_clk`` is driven from beside ``record_data``
       (x 3,403 to 3,424 um), and its 7 sinks lie within 32 to 44 um of the
       driver. From the receive buffer the script's nearest leaf is 416 to
       461 um away. Leaf nets are held through ``repair_design``, so such a
       clock wire is not buffered and also slows the 7 ``record_data``
       sinks of its leaf.
     - medium
     - Closed by measurement, not by a change. The frame registers stay
       where the relaxation puts them (x 3,271 to 3,309 um), each on one of
       the eight leaves of ``u_collect.record_clk``, 134 to 222 um from its
       leaf buffer. The leaves' other sinks and the frame registers meet
       timing with release 1.3's margins.
     - Distances read from the ECO's ``6_final.odb`` of s13a. eco_full of
       15:52: clocks and electrical pass (clock slew included), worst setup
       and hold paths are release 1.3's, hold +0.1105 ns at the fast
       corner.
   * - R44
     - In the start database ``stx_data[0]`` to ``[7]`` are driven by one
       tie cell each at the pin (y 1,199 to 1,204 um), with no port buffer,
       while ``stx_data[8]`` has ``output315``. The new ``stx_data[7:0]``
       registers are placed between ``stx_data[8]`` and ``[9]`` at
       (3,541.7, 1,408.0 um), about 250 um from their own pins, and drive
       the ports directly. doc/eco.rst says the outputs take their new
       drivers behind the port buffers, which these ports do not have.
     - medium
     - Closed in part: each of ``stx_data[7:0]`` gets a buffer at its pin of
       the kind that drives ``stx_data[8]`` (commit 8bfbdb1). The registers
       stay between ``stx_data[8]`` and ``[9]``, on a new leaf beside their
       siblings' leaves; port skew passed in eco_full of build s13a.
     - eco_full of 15:52: port budgets (timing), slew and capacitance
       (electrical) pass, port skew 0.432 ns against 0.5.
   * - R45
     - Timing into ``u_collect.record_data``. Unplaced OpenSTA on the
       patched collector alone (Yosys and ABC, slow corner, ideal clock, no
       wires) gives 3.24 ns with setup at ``record_data[7]`` (11 cells from
       the frame counter through the increment), 2.09 ns at ``[9:8]`` and
       4.44 to 4.69 ns at ``[63:10]``, whose path still runs through the
       read-pointer decode with a fanout of 54. The new bits are 1.45 ns
       shallower, so they become the top's worst path only if their wiring
       costs that much more than the repaired path. Because the plan
       rebuilds every cell of the patched netlist that feeds a new
       register, the end-of-column select of all four receive buffers
       (121 cells in the placed cone of ``record_data[9]``) is built again
       from receive buffers 1 and 2 (x about 2,420 to 2,472 um) to
       ``record_data`` (3,406.6 um), about 1 mm, with design repair only.
     - low
     - Closed by measurement: the worst setup path after the ECO is
       release 1.3's (``disp_data[69]`` to ``u_link_rx.link_data[69]``,
       +0.68008 ns), and no path through the new logic is among the 25
       worst of the slow corner.
     - eco_full of 15:52, setup reports of every mode and corner.
   * - R46
     - Size of the edit. The duplicated end-of-column select and the read
       multiplexers of ``apb_prdata[0]`` and ``[1]`` (76 cells in the placed
       cones) come on top of the 104 gates that the flat synthesis adds,
       and the new registers are ``sg13g2_sdfrbpq_1`` (63.50 um2) rather
       than the 48.99 um2 flop that eco/README.rst counts, 827 um2 more for
       57. The goal ``eco_cells_over_synthesis`` allows twice the cells
       that the patched synthesis adds, and repair buffers and antenna
       diodes count as added cells too.
     - low
     - Closed by measurement: the ECO adds 310 cells by sign-off's count
       (fanout, port, leaf and tap buffers included), against twice the 228
       that the patched synthesis adds (goal ``eco_cells_over_synthesis`` =
       -146).
     - eco_full of 15:52, goals 15 of 15.
   * - R47
     - Free sites (rows less cells other than fill, 100 x 100 um round the
       register centroid, 6_final): ``record_data`` 6,162 um2 (61.6%),
       receive buffer 0 2,846 um2 (28.5%), ``u_stream_tx.entry`` 2,256
       um2 (22.6%), ``stx_data`` 2,260 um2 (31.4% of 7,187 um2 of rows),
       ``u_apb_regs`` 1,014 um2 (10.1%) and ``apb_prdata`` 381 um2 (5.3% of
       7,152 um2). The 32 new entry registers alone take 2,032 um2, 90% of
       their window, and each queue's 8 are set on one point before
       legalization. The two new read multiplexers by ``apb_prdata`` find
       few free sites and will be spread by the legalizer.
     - low
     - None needed at 50 MHz for the APB cones. The entry registers may
       spill from their window, which lengthens only the short paths from
       ``record_data``.
     - Probes on 3_place, 4_cts, 5_1_grt and 6_final (fill counted as
       free).
   * - R48
     - The ECO script repairs antennas once and only reports what is left
       (``check_antennas`` does not stop it), while three rounds were
       needed for a smaller patch elsewhere. It counts router violations
       before ``trunk_widen.tcl``, whose neighbour reroutes run
       ``detailed_route`` again in the session of a route, the case that
       the script's own header says can write the trunk back tapered, and
       the violations of those reroutes are not counted.
     - medium
     - Closed in part: antenna repair and routing now repeat until
       ``check_antennas`` counts none, at most three rounds, and the script
       stops otherwise (commit c35f7b4), after eco_full of 13:44 failed on one
       net at a ratio of 201.26. Since release 1.5, flow/stx_top_eco/eco_finish.tcl
       counts the router report of the trunk neighbours' reroutes, when there
       are any, and stops if it has violations.
     - ``make trunk-check-top`` on the ECO'd top of s13a: TRUNK PASS, 7
       nets, 177 shapes; the widening rerouted no neighbour (``0
       reroutes``). eco_full of 15:52: antenna and routing pass.
   * - R49
     - Frame-number cases worked through the patched RTL. A restart with
       columns 1 to 3 in flight: ``frame_reset`` comes only after every
       handed-over column has left, the records carry the current number,
       and the next column 0 carries one more. BIST in mid-frame or right
       after column 479: nothing in the collector is reset, so the count
       and ``current`` are kept and the next column 0 carries one more.
       ``rst_n`` clears ``frame_number`` and ``frame_started``, so the next
       column 0 carries 0, and ``presetn`` and ``trst_n`` do not reach the
       collector. After 479 the column 0 from engine 0 counts. A held
       record was stamped and counted when the collector took it. Two
       restarts add 1, because the discarded column leaves no record. The
       counter loads only on the gated clock with a column 0 taken.
     - none
     - None.
     - The twelve bench runs with the frame tests of ``eco/tb.patch``
       (not run by the review), and ``model/stx_model.py --self-test`` on
       the patched copy (4,025 checks pass, 8 fail with ``--fault
       frame-from-one``).
   * - R50
     - Two of the cases have no bench run: BIST requested right after
       column 479 has been accepted, and a restart with a column 0 among
       the columns in flight. Both are correct in the RTL (R49).
     - low
     - Closed in eco/tb.patch (commit 4c699c4): ``frame_wrap`` requests
       BIST again right after column 479 has been accepted, and
       ``frame_restart_column_zero`` (in the ``restart`` run) restarts with
       column 0 still in its engine. Not covered: BIST requested at the wrap
       after part of column 0 has been accepted, and a restart with columns
       479 and 0 both in flight.
     - The twelve bench runs on the patched copy pass (56 s). On the
       release 1.3 RTL both new cases fail on the frame number, and a
       collector that does not count a column 0 taken during a restart
       fails only the new restart case.
