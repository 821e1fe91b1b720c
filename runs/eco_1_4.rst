Release 1.4 layout ECO
======================

Release 1.4 puts the frame number into bits 7 to 0 of the end-of-column
record and reads 0x5354_5802 in ``ID``. It was made as an ECO on the
rebuilt release 1.3 top of build s13a (commit ba4d905's flow, whose top
repeats to the last digit, runs/repeatability.rst), with the parasitics of
that top's sign-off run (top_full: SIGNOFF PASS, setup +0.684141 ns, hold
+0.110576 ns, 158.676 mW). The method is in doc/eco.rst.

Plan
----

``make eco-plan`` compared release 1.3's synthesis with the patched one::

    eco plan: 839 registers differ in structure, 2 in function over 4096 samples
    eco plan: 57 registers added, 2 changed, 8 outputs, 204 logic cells in their cones, 17 nets of the base reused

The mapper had changed the structure of 839 registers' cones without
changing their function, so a structural comparison alone would have rebuilt
7,125 cells. The 57 added registers are ``u_collect.frame_number[7:0]``,
``u_collect.frame_started``, ``u_collect.record_data[7:0]``,
``u_stream_tx.entry[0..3][7:0]`` and ``u_stream_tx.stx_data[7:0]``; the two
changed ones are ``u_apb_regs.apb_prdata[1:0]`` (the ID); the outputs are
``stx_data[7:0]``. The patched synthesis has 12,064 cells against release
1.3's 11,836 in the same count.

Runs that decided something
---------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - What it showed
     - What followed
   * - first layout trial
     - the plan's instance names were looked up with escaped brackets for
       ports (``invalid command name "NULL"``)
     - ports are looked up by their plain names
   * - second trial
     - the sweep removed 292 cells, among them the tree's ``clkload``
       dummies (also found by the design review, R39); ``repair_design``
       stopped with RSZ-3006 on a held load pin
     - the sweep starts from nets that lost a load; start cells are not
       held in the repair
   * - third trial
     - 663 repair buffers: the new ``stx_data`` registers had been placed
       at the origin (their bus neighbours were looked up among the new,
       unplaced cells) and chained to ``u_link_rx`` at the west end
     - bus neighbours come from start cells only; scan neighbours from the
       same clock leaf first
   * - eco_try1 (sign-off of the fourth trial)
     - equiv failed at ``apb_prdata[1:0]`` and the gate-level workload read
       ``0c8ffffd`` for ``0c8fffff`` at 0x028: a base net reused in the read
       multiplexer had matched on every sample without being equal; 32 pins
       over the fanout limit of 8; frozen named no real cell; slack, LVS,
       routing and antennas passed
     - changed registers' cones are rebuilt whole; new loads respect the
       fanout limit; frozen lists the added registers and removed cells
   * - eco_full of 13:09
     - equiv, frozen and bench passed; ``stx_data[7:5]`` sat on a delay
       chain's net (port skew 0.555 ns against 0.5, a hold miss of
       -0.092 ns in the shift chain); wires of 750 fF crossed the engine
       channel, where no row can take a buffer
     - bus bits take their siblings' leaves or a new leaf beside them;
       loads attach to the nearest pin of a repeat, behind a new buffer
       where the repeats are full
   * - eco_full of 13:30
     - slack, clocks, equiv and frozen passed; one antenna (ratio 784 on
       ``apb_paddr[2]`` at ``eco_fanout_22``) and wires still crossing the
       channel: the relaxation had pulled the address decode to the APB
       pins on the north edge
     - ports no longer anchor the relaxation, and a port's own net is not
       given new loads
   * - eco_full of 13:44
     - all checks up to LVS passed but antenna: one start net
       (``cfg_penalty[117]`` into engine 1) at a ratio of 201.26 after the
       single round of antenna repair had rerouted it
     - antenna repair and routing repeat until ``check_antennas`` counts
       none (two rounds in the next layout run)

Result
------

The last layout run (14:09) reported ``router violations: 0, antenna
rounds: 2`` and ``start cells moved: 0``. Its sign-off run, eco_full of
14:09 (``signoff run -j 14 signoff/stx_top_eco.toml``), passed lock,
design, size, placement, structure, antenna, grid, parasitics, crossings,
electrical, corners, equiv, slack, bench, macros, frozen, clocks,
constrained, exceptions, sdc, coverage, routing, power, ir, rtl and LVS by
14:17, gate-level simulation and mutants by 14:23, and DRC (1,284 s),
levels and faults by 14:41. It ended ``SIGNOFF FAIL stx_top_eco (not signed
off): 31 passed; failed: goals, record``. Of the 15 goals only
``hold_slack_ns`` failed (0.037505 against at least 0.05); cells moved,
cells over twice the synthesis's added cells, setup (+0.67454 ns), power
(158.74 mW against 157.09 to 160.26) and the three column times (16,734,
17,973 and 32,421 cycles) passed. The record check has no row for
stx_top_eco yet and needs a run with ``--record``. The patched synthesis
has 12,060 cells by sign-off's count.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 rebuilt (top_full, s13a)
     - Release 1.4 (eco_full, s13a)
   * - setup, func, slow / typical / fast
     - +0.684 ns at slow
     - +0.6745 / +1.4753 / +1.9360 ns (worst path of each setup.rpt)
   * - hold, func, slow / typical / fast
     - +0.1106 ns (worst of all corners)
     - +0.1065 / +0.0647 / +0.0375 ns
   * - cells added by the ECO (without antenna diodes)
     - 
     - 309: 57 registers, 204 logic, 37 fanout buffers, 8 port buffers,
       3 clock leaf buffers; 9 diodes more than the start
   * - cells removed
     - 
     - 20 (12 of the old read multiplexer, 8 tie cells)
   * - nets rerouted
     - 
     - 320 nets lost their wires before the incremental route
   * - scan chains
     - 
     - 57 registers inserted: 17 in front of ``record_data`` registers, 32
       in front of ``u_stream_tx.entry`` registers of their own queue, and
       8 in front of ``stx_data`` and ``write_pointer`` registers; scan
       ports and chain ends unchanged

The ECO's own target for hold (at least +0.05 ns at every corner) is missed at
the fast corner: +0.0375 ns on a shift path between two start registers,
``u_stream_tx.entry[1][34]`` to ``u_collect.record_data[26]``, whose clock
leaves took new sinks. Sign-off's limit (0) is met. This stays open in
signoff/pending (``stx_top_eco:goals:hold_slack_ns``); it was not attempted further.

The placement of the ECO's cells on release 1.3's top is in
runs/pictures/top_eco_cells.png (red). Not run: the clean ``make -j2
signoff`` with the ECO stage, the own scripts on the ECO'd top (``make
eco-scripts``), the release runs, and the stricter antenna probe on the
ECO'd top.
