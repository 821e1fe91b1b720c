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
   * - eco_full of 14:09
     - 31 checks passed, goals failed on hold at the fast corner (0.0375
       ns, shift path ``u_stream_tx.entry[1][34]`` to
       ``u_collect.record_data[26]``): the record clock gate
       (``sg13g2_slgcp_1``) drove its tree and two new leaves beside their
       registers, 71.5 fF, with a delay of 0.193 ns at the fast corner, so
       every register of ``u_collect.record_clk`` was clocked later
     - new leaves on a gate's output hang on one tap buffer at the gate
       (commit 1e27bf7)
   * - eco_full of 15:52 (layout of commit 1e27bf7)
     - goals 15 of 15 (hold +0.11054 ns), the record row written with
       ``--record``; the two failures left were the pending rows of hold
       and record, which then had nothing to cover. ``eco_leaf_0`` still
       stood at its first register, 250 um from the other seven, and
       ``eco_leaf_2`` 445 um from the buffer of the leaf net that feeds it
     - leaves on a start net stand beside their bits' leaf buffer, leaves
       behind a tap at the centre of their registers (commit 39c046d)
   * - eco_leaf_trial (clone rub-B1, layout of commit 39c046d; slack,
       clocks, electrical, frozen, routing and antenna only)
     - all six groups passed; setup +0.680212 ns, hold +0.110683 ns, clock
       skew 0.698 ns, port skew 0.434 ns, within 0.2 ps of slack of the run
       before
     - kept for the release build

Result
------

The layout run of commit 1e27bf7 on build s13a reported ``router
violations: 0, antenna rounds: 1``, ``start cells moved: 0`` and ``cells
removed: 20``. Its sign-off run, eco_full of 15:52 (``signoff run -j 4
signoff/stx_top_eco.toml --record``, 56 minutes beside a clean build),
passed 31 checks, DRC, LVS, equiv, frozen, bench, gate-level simulation,
mutants and faults among them, and all 15 goals. It ended ``SIGNOFF FAIL``
only because the two pending rows of its hold goal and record had nothing
left to cover, and they were removed. The make targets of the project's own
scripts on the ECO'd top (``make eco-own-scripts`` with the ECO's results and
run) then all passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 rebuilt (top_full, s13a)
     - Release 1.4 (eco_full of 15:52, s13a)
   * - setup, slow / typical / fast
     - +0.684141 / +1.481046 / +1.939715 ns
     - +0.68008 / +1.4785 / +1.9379 ns
   * - hold, slow / typical / fast
     - +0.355972 / +0.1984 / +0.110576 ns
     - +0.3560 / +0.1984 / +0.11054 ns
   * - worst setup path
     - ``disp_data[69]`` to ``u_link_rx.link_data[69]``
     - the same
   * - worst hold path
     - ``u_collect.receive[1].arrival_data[33]`` to
       ``u_collect.receive[1].entry[7][33]``
     - the same
   * - flat timing of both levels (``make flat-timing``)
     - +0.275 / +0.058 ns (release build 1.3)
     - +0.275 / +0.058 ns
   * - power at the workload
     - 158.676 mW
     - 158.74 mW
   * - cells after synthesis (sign-off's count)
     - 11,832
     - 12,060
   * - cells added by the ECO
     -
     - 310 (146 under twice the 228 that synthesis adds): 57 registers, 204
       logic, 37 fanout buffers, 8 port buffers, 3 leaf buffers and a tap
   * - cells removed; cells resized; start cells moved
     -
     - 20 (12 of the old read multiplexer, 8 tie cells); 0; 0
   * - nets routed by the ECO
     -
     - 622 (``net ... rerouted`` in ``6_eco.log``), of which 320 had their
       wires destroyed and the rest are new
   * - scan chains (``make scan-shift-final``)
     - chains 0 to 15: 1,253 each, chain 8 1,252; APB 308; TAP 70; 20,425
       flops
     - chain 7 1,266, chain 15 1,297, the others as before; 20,482 flops,
       every chain shifts
   * - static IR drop VDD, VSS (x1.25 against 1%)
     - 0.641%, 0.535% (release build 1.3)
     - 0.6421%, 0.5347% (0.8026%)
   * - supply EM, worst of the bar
     - 0.569 (release build 1.3)
     - 0.5679 (Metal1 of VSS), 0 segments over
   * - trunk rule, four-state (RTL and netlist), views, memory BIST on the
       final netlist
     - pass (release build 1.3)
     - pass

The strict antenna probe on this ECO'd top (runs/antenna_strict.rst) marks
no net that the ECO touched.

Release build
-------------

The release build 1.4 (build rel15, runs/signoff_build.rst) ran the ECO
with the script of commit 39c046d on its own rebuilt release 1.3 top, which
was equal to s13a's. The layout equalled the trial in rub-B1 by written DEF.
Its sign-off run in the build passed every check and all 15 goals (setup
+0.680212 ns, hold +0.110683 ns, 158.74 mW, 310 cells added, 20 removed, 0
moved, port skew 0.434 ns) and failed only on the two pending rows of the
hold goal and the record, which its commit still held. The release run on
that build at commit aa6f6f9 ended::

    SIGNOFF PASS stx_top_eco: 33 passed; not applicable: rebuilt

with goals 15 of 15 and the record 19 of 19 against the row of eco_full of
15:52. All ten own scripts on that ECO'd top passed, with the figures of
the table above (flat timing +0.275 / +0.058 ns, IR 0.6421% and 0.5347%,
supply EM 0.5679 of the bar, 18 chains and 20,482 flops shifted, the trunk
rule on 7 nets, the memory BIST on the final netlist). The verdicts are in
runs/release_1_4_verdicts.txt.

The ECO's cells are in runs/pictures/top_eco_cells.png (red, on the whole
top) and runs/pictures/top_eco_area.png (the 700 x 350 um round the
collector that holds 230 of the 310 cells), both from the release build.
The frame registers and part of their cone stand in free rows west of
``record_data`` (x 3,270 to 3,330 um) that release 1.3 left empty. The 80
cells outside the window (68 logic cells and 12 fanout buffers) lie west of
it, at x 1,389 to 2,631 um, where the relaxation placed them between the
start cells that they connect.

Not run: hold repair in the script itself (none was needed), and a
comparison of the 25 worst paths through the new logic at the fast corner.
