Power recovery
==============

Release 1.1 signs off 52.19 mW for each engine on the bench run ``urban`` and
219.22 mW for the top on its ``workload`` run (typical corner, 8.696 ns,
every pin annotated). The goals are at most 44.0 mW for the engine and
187 mW for the top, measured the same way.

Where the engine's power goes
-----------------------------

``scripts/power_estimate.tcl`` (``make power-estimate``) reads a stage
database with the pin activity that sign-off's power check simulates for that
same database, and sorts every cell into a group and a unit. A cell that
drives a clock net is clock tree, a flop is gated if a clock gate drives its
clock pin through the tree, and a flop's unit follows its name. Every other
cell takes the unit of the first flop or macro that its outputs reach, so a
tree buffer counts for one of the units that it clocks. On release 1.1's
signed-off database ``6_eco.odb``, with sign-off's typical extraction, it
gives 51.75 mW where sign-off gives 52.19 mW. Sign-off reads the macros'
Liberty from copies of its own, and that accounts for 0.06 mW of the
difference. The rest was not traced.

By group (release 1.1, engine_full's activity and extraction):

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
   * - clock tree
     - 981
     - 11.48
     - 5.79
     - 17.28
   * - clock gates
     - 16
     - 0.04
     - 0.01
     - 0.05
   * - gated flops
     - 3,790
     - 13.14
     - 0.57
     - 13.71
   * - ungated flops
     - 229
     - 1.14
     - 0.00
     - 1.14
   * - macros
     - 5
     - 14.58
     - 0.00
     - 14.59
   * - logic
     - 27,372
     - 2.29
     - 2.69
     - 4.99

The clock tree's internal power is that of its cells, and its switching
power is that of its nets, wire and sink pins together. 976 of the tree's
cells are ``sg13g2_buf_16``: the tree builder was given the whole buffer list,
characterized with the largest buffer alone and used it for every level and
leaf (``4_1_cts.log``)::

    [INFO CTS-0050] Root buffer is sg13g2_buf_16.
    [INFO CTS-0051] Sink buffer is sg13g2_buf_16.
    [INFO CTS-0097] Characterization used 1 buffer(s) types.
    [INFO CTS-0018]     Created 491 clock buffers.
    [INFO CTS-0013]     Maximum number of buffers in the clock path: 12.

The 491 buffers are the tree behind the pass unit's clock gate, which serves
2,466 flops. A flop costs about 5 uW while clocked whatever its data do: the
90 flops of the column's penalties, which never change in the run, draw
0.45 mW. 1,189 flops are clocked in more than half of the cycles while their
outputs change in fewer than 3% of them, and they draw 5.3 mW. The pass
unit's gate is open in 99% of the busy window, so nearly all of them are
behind it. The macros draw what their reads cost (36 pJ for each read of a
two-port macro): each prefix macro is read in 98% of the cycles, and the
enables are already raised only for reads and writes.

By unit (mW, same run):

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock tree
     - Gated flops
     - Ungated flops
     - Macros
     - Logic
     - Total
   * - segment costs (``u_cost``, two)
     - 5.28
     - 6.48
     - 0
     - 0
     - 3.09
     - 14.85
   * - macros
     - 0.76
     - 0
     - 0
     - 14.59
     - 0.10
     - 15.45
   * - deferred boundaries (``u_finish``)
     - 2.56
     - 2.03
     - 0
     - 0
     - 0.02
     - 4.61
   * - pass control
     - 1.50
     - 1.34
     - 0
     - 0
     - 0.04
     - 2.88
   * - bypass entries
     - 1.57
     - 0.81
     - 0
     - 0
     - 0.01
     - 2.40
   * - macro read registers
     - 1.59
     - 0.64
     - 0.02
     - 0
     - 0.01
     - 2.28
   * - transition
     - 0.65
     - 1.06
     - 0
     - 0
     - 0.51
     - 2.22
   * - column settings
     - 1.21
     - 0.00
     - 0.52
     - 0
     - 0.00
     - 1.74
   * - running minima
     - 0.41
     - 0.78
     - 0
     - 0
     - 0.12
     - 1.31
   * - load
     - 0.74
     - 0
     - 0.45
     - 0
     - 0.01
     - 1.20
   * - candidates
     - 0.35
     - 0.51
     - 0
     - 0
     - 0.10
     - 0.96
   * - logic reaching only ports
     - 0
     - 0
     - 0
     - 0
     - 0.91
     - 0.91
   * - rest (FIFO, control, backtrace, output, MBIST)
     - 0.65
     - 0.06
     - 0.15
     - 0
     - 0.08
     - 0.95

The clock gates' own 0.05 mW is in the rest. The backtrace and MBIST units
are behind gates that stay shut in the busy window and draw almost nothing.

The clock tree's buffers
------------------------

The tree step was run again from release 1.1's ``3_place.odb`` with two
buffer choices (``CTS_ARGS``, 4 threads each), and each result estimated on
its own activity:

.. list-table::
   :header-rows: 1

   * - Run
     - Buffers
     - Distance (um)
     - Tree cells
     - Tree (mW)
     - Total (mW)
     - Flow WNS (ns)
     - Hold buffers
     - Mean flop clock (ns)
   * - release 1.1
     - all, ``buf_16`` chosen
     - 100
     - 853
     - 17.40
     - 51.98
     - -0.96
     - 370
     - 2.572
   * - cts1
     - ``buf_4``, ``buf_8``; leaves ``buf_4``; root ``buf_16``
     - 200
     - 754
     - 8.91
     - 42.84
     - -0.81
     - 383
     - 2.287
   * - cts2
     - ``buf_2``, ``buf_4``; leaves ``buf_2``; root ``buf_8``
     - 150
     - 808
     - 6.93
     - 40.53
     - -1.74
     - 779
     - 2.990

WNS is the flow's own at the slow corner after the tree step's repair, with
the platform's wire figures, which read setup about 0.6 ns worse than
sign-off at this stage. cts2 saves another 2 mW in the tree but lengthens
the clock path (mean flop arrival 2.990 ns against 2.287 ns), doubles the hold
buffers and loses 0.9 ns of setup, so the engine flow takes cts1's settings.

The top's own cells draw 10.46 mW in release 1.1 (top_full, without the
engines' 4 x 52.19 mW), of which the tree is 6.54 mW, again nearly all
``sg13g2_buf_16``. The same buffer choice, run on release 1.1's top placement
with the engines' release 1.1 views (3 threads), gave:

.. list-table::
   :header-rows: 1

   * - Run
     - Tree cells
     - Tree (mW)
     - Own cells (mW)
     - Flow WNS (ns)
     - Hold buffers
   * - release 1.1 (its ``4_cts.odb``)
     - 995
     - 6.90
     - 10.82
     - -1.28
     - 199
   * - top_cts1
     - 923
     - 5.14
     - 8.96
     - -1.81
     - 591

Of the new tree's 5.14 mW, 1.02 mW are the 37 delay stages that balance the
top's registers against the engines' latency (``delaybuf_*``), which are
``sg13g2_buf_16`` by the flow's own choice. The worst path at this stage is
the reset synchronizer's recovery path into the settings registers in both
runs; the extra hold buffers and that path are to be judged after global
routing in the next full build.

Clock gates
-----------

Commit 7c96c5f gates the registers that hold their data in most cycles
(specification, Clock gating). Synthesis, placement and the tree with cts1's
settings (run g1, 6 threads) gave 37.92 mW after the tree, but the tree
builder balanced two levels of gates, since the new gates inside the pass
sat behind the pass's own gate::

    [INFO CTS-0033] Balancing latency for clock clk_core
    [INFO CTS-0036]  inserted 112 delay buffers

The 112 delay buffers are ``sg13g2_buf_16`` and draw 2.41 mW, the mean flop
clock arrival rose to 3.21 ns and the flow's WNS after the tree to -1.84 ns.
``-delay_buffer_derate 0`` changed nothing (run g1b, the same 112 buffers).
A root buffer of ``sg13g2_buf_8`` made the delay buffers smaller (run g1a,
109 buffers, tree 6.44 mW, total 36.01 mW) but took 774 hold buffers against
622. Commit 6e7c5e1 therefore feeds every inner gate from the free clock with
the pass's enable ANDed into its own, which clocks every register in the same
cycles and leaves one gate level.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Tree (mW)
     - Gated flops (mW)
     - Ungated flops (mW)
     - Logic (mW)
     - Total (mW)
     - Delay buffers
     - Flow WNS (ns)
     - Hold buffers
   * - cts1
     - fb16a64 (release 1.1 RTL)
     - 8.91
     - 14.79 (all flops)
     - 
     - 4.51
     - 42.84
     - 40
     - -0.81
     - 383
   * - g1
     - 7c96c5f
     - 8.34
     - 10.38
     - 0.18
     - 4.37
     - 37.92
     - 112
     - -1.84
     - 622
   * - g1a (root ``buf_8``)
     - 7c96c5f
     - 6.44
     - 10.37
     - 0.18
     - 4.38
     - 36.01
     - 109
     - -1.82
     - 774
   * - g2
     - 6e7c5e1
     - 7.27
     - 10.40
     - 0.18
     - 4.58
     - 37.07
     - 48
     - -0.92
     - 420
   * - g2a (root ``buf_8``)
     - 6e7c5e1
     - 5.97
     - 10.39
     - 0.18
     - 4.65
     - 35.83
     - 48
     - -1.01
     - 519

Run g2 has one gate level again: 48 delay buffers and a mean flop clock
arrival of 2.318 ns, where cts1 had 40 and 2.287 ns. The engine flow keeps
``sg13g2_buf_16`` as the root buffer, whose delay buffers cost 1.2 mW more
than g2a's but took 99 fewer hold buffers. The macro and logic figures are
what the gating leaves: the macros still draw 14.58 mW, and the segment-cost
units' own flops and logic, which load every cycle, 9.2 mW.

All runs in this section used the platform's wire figures. The engine flow
takes its own fitted figures from commit 06d7910 on (runs/engine_rc_fit.rst).

Development build dev12
-----------------------

``make -j2 signoff`` in a fresh clone of commit 1620fae with an empty
``build/``, started at 20:35. The engine ran through the flow, its post-route
ECO and its full sign-off (run engine_full, 28 checks passed). The engine's
figures are the first routed and signed figures of release 1.2's design:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (engine_full)
     - dev12 (engine_full)
   * - power in the bench run ``urban`` (mW, goal at most 44.0)
     - 52.19
     - 37.34
   * - setup slack, slow corner (ns)
     - +0.016
     - +0.247
   * - hold slack, fast corner (ns)
     - +0.054
     - +0.061
   * - cells after synthesis (sign-off's ``synth_cells``)
     - 32,452
     - 26,855
   * - cell area (um2)
     - 550,195
     - 518,110
   * - wire length (um)
     - 1,727,200
     - 1,690,400
   * - setup slack before the post-route ECO (ns)
     - -0.648
     - +0.070

The flow's own wire figures (commit 06d7910) brought the routed engine to
within its margins before the ECO: sign-off's timing run on ``6_final``
(engine_final_timing) passed every slack item at every corner, and only
three SRAM input slews and five capacitances failed, which the ECO repairs.

By group, from ``scripts/power_estimate.tcl`` on each signed-off database
with its own sign-off run's typical extraction and activity (the estimate
reads 51.75 and 36.88 mW where sign-off gives 52.19 and 37.34 mW):

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.1 (mW)
     - dev12 (mW)
   * - clock tree
     - 17.28
     - 7.22
   * - clock gates
     - 0.05
     - 0.07
   * - gated flops
     - 13.71
     - 10.38
   * - ungated flops
     - 1.14
     - 0.18
   * - macros
     - 14.59
     - 14.58
   * - logic
     - 4.99
     - 4.45
   * - total
     - 51.75
     - 36.88

By unit (mW):

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.1
     - dev12
   * - segment costs
     - 14.85
     - 12.06
   * - macros with their tree share
     - 15.45
     - 15.31
   * - deferred boundaries
     - 4.61
     - 0.26
   * - pass control
     - 2.88
     - 1.75
   * - bypass entries
     - 2.40
     - 0.02
   * - macro read registers
     - 2.28
     - 1.50
   * - transition
     - 2.22
     - 2.26
   * - column settings
     - 1.74
     - 0.07
   * - running minima
     - 1.31
     - 1.36
   * - load
     - 1.20
     - 0.04
   * - candidates
     - 0.96
     - 0.97
   * - logic reaching only ports
     - 0.91
     - 0.46
   * - rest (FIFO, control, backtrace, output, MBIST)
     - 0.95
     - 0.82

The segment-cost units, the transition, the minima and the candidates load
every cycle of a pass and keep their flops. The macros' 14.58 mW is their
reads.

The engine's sign-off failed three checks, each traced:

- ``electrical``: ``u_path_cost.u_macro/A_DOUT[35]`` at 76 fF and
  ``A_DOUT[33]`` at 71.5 fF against the SRAM's 64 fF. Their registers were
  placed 280 um from the pins, and the ECO's ``repair_design`` leaves nets
  driven by a macro alone. Commit e1f9f70 buffers every SRAM output above
  85% of the limit in the ECO.
- ``faults``: the trunk rule's fault run needs ``make trunk-check-engine`` to
  pass without the fault, and it fails::

      clk  39 segments  44 via boxes  ... width 0.200 um on Metal2 (needs 0.400) at (1602.720, 1161.510)
        spacing 0.275 um on Metal2 (needs 0.420) at (1602.477, 1160.880) to net net683
      TRUNK FAIL clk (5 shapes)

  The first load of the ``clk`` net, the delay buffer
  ``delaybuf_35_clk_core``, sits 25 um below the pin, and ``net683`` (from
  the input buffer of ``cfg_penalty[14]`` at the north edge to its column
  register 90 um south) runs down Metal2 past the buffer's input. The
  router draws a trunk net at the layer's width and spacing within three
  pitches of each pin it reaches. In release 1.1 the delay buffer stood
  directly below the pin, clear of the input wires.
- ``record``: every figure that the design changed, against release 1.1's
  record.

The top's views then stopped on the engine's new clk wiring (commit
fd2bab9), and the top's global placement diverged with the new views
(commit aeacbdb); both are described in their commits.

Build eco1
----------

The ECO of commit e1f9f70 on dev12's ``6_final`` (same sign-off
extraction), then a full engine sign-off of its ``6_eco``::

    macro output u_path_cost.u_macro/A_DOUT[33] at 70.9 fF buffered
    macro output u_path_cost.u_macro/A_DOUT[35] at 76.1 fF buffered
    ...
    macro outputs buffered: 9
    FAIL  electrical   25 of 28 items passed
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_path_cost.u_macro/A_DIN[6] 0.596 ns (at most 0.5952)

Every capacitance item passed, and power (37.34 mW), setup (+0.263 ns),
hold (+0.059 ns), DRC, LVS, mutants and the rest were as in dev12. The net
into ``A_DIN[6]`` kept its driver (an ``sg13g2_nand2_1`` about 300 um from
the pin) and read 0.431 ns before the ECO, so the ECO's own routing made it
longer. Commit 19733c9 gives the engine flow's repairs a slew margin of 25%,
as the ECO has. The trunk rule's fault run failed as in dev12, since the clk
wiring was not touched.

The top with dev12's engine
---------------------------

The top's flow then stopped twice. Its global placement diverged at
iteration 280 (GPL-0307) at the stock step coefficient of 1.05, and
converged at 1.02 (commit aeacbdb). Its global route ended with an overflow
of 3 in the GCells of the engines' clk pins (GRT-0116), where the trunk had no
capacity: the engine's abstract opened its Metal2 obstruction only over its
own clk wire, which now runs 25 um straight in from the pin, 1.24 um across.
Setting the layer adjustment to 0 round the pins (commit 760e9b1) gave the
same overflow. Commit dff00a8 opens a second hole, five tracks across and
deep, at the pin itself; on dev12's engine nothing else lies within the
spacing of it, and ``make clock-pin-keepout-fault`` still reports a wire
planted in the holes. The overflow stayed, now in GCells inside the engines:
the port had grown with the landing along the engine's own clk wire, 25 um
into the engine, and the global router took the pin there. Commit 1972b9b
cuts the landing to the search window, which leaves a port and a hole 3 um
deep at the edge (1616.5 1183.86 1617.74 1186.92 on dev12's engine), and the
top's global route then ended without overflow, with the flow's setup and
TNS at 0 after its repair (dev12 top at 1972b9b)::

    Metal2          263424         69293           26.30%             0 /  0 /  0
    Total          1235898        244022           19.74%             0 /  0 /  0
    [INFO GRT-0012] Found 0 antenna violations.

Build eco1's worst paths at sign-off: setup +0.263 ns at the slow corner from
``u_pass.row7[0]`` to ``u_pass.u_transition.from_label[2].to_label[1].value[11]``
(the bypass select of the path-cost read into the transition adders), hold
+0.059 ns at the fast corner from ``u_pass.u_finish.upper[0].label[0].from[0]``
to a scan input of the running minima. The routed engine of eco1, Metal2 to
Metal5:

.. image:: pictures/engine_routed_eco1.png

Development build dev13
-----------------------

``make -j2 signoff`` in a fresh clone of commit 19733c9 (with the clk load
moved under the pin, the SRAM output buffers of the ECO and the slew
margin), started at 23:04 and stopped after the engine's full sign-off. The
tree step moved ``delaybuf_33_clk_core`` under the clk pin, and sign-off's
timing run on ``6_final`` passed every slack item (setup +0.033 ns, hold
+0.016 ns). On ``6_final`` the trunk rule now keeps its spacing (0.495 um
at the closest) and fails only on width, where the router tapered the trunk
near the buffer's input and drew two 0.2 um patches on Metal3::

    narrow wire on Metal2: 0.200 um, needs 0.400 um, at (1616.640, 1176.420)
    narrow patch on Metal3: 0.200 um, needs 0.400 um, at (1613.475, 1068.900)
    TRUNK FAIL clk (5 shapes)

The ECO's router then left the clk trunk open at three points that its
mending step could not join (``open trunk stubs: 3``), and the engine's
sign-off failed parasitics, routing (``clk`` open at ``clkbuf_0_clk/A``),
LVS and setup (-0.705 ns behind the open tree). The top's flow redraws its
trunk wires at the rule's width after the router's last pass and fixes
them, so that a later router session leaves them alone
(``flow/stx_top/trunk_widen.tcl``); the engine's flow does neither yet, and
that is the next change to the engine's flow.

``flow/stx_top/trunk_widen.tcl`` run standalone on dev13's ``6_final``
redrew the clk trunk's 7 paths and 3 patches at the rule's width and fixed
them, and ``make trunk-check`` on the result gave ``TRUNK PASS 1 nets, 85
shapes``. Commit 2e10740 makes it the engine flow's last routing step; no
build has run it through the ECO and sign-off yet.

The top's sign-off with dev12's engine
--------------------------------------

``signoff run signoff/stx_top.toml`` on the top routed at commit 1972b9b
with dev12's engine views and engine_full (run top_full of dev12, 10
threads). The power check passed. Sign-off's power table gives the top's own
cells 8.43 mW (release 1.1: 10.46 mW), so with four engines at 37.34 mW the
top draws about 157.8 mW against the goal of 187 mW (release 1.1:
219.22 mW). The static drop is 0.57% on VDD (release 1.1: 0.779%). Four
checks failed:

- ``electrical``: the slew into ``u_control.engine_fail[6]``, 2.587 ns
  against 2.507 ns, on an engine's BIST flag with an antenna diode.
- ``slack``: hold -0.042 ns at the fast corner on six APB read paths
  (``u_apb_regs.penalty_sky[24]`` to ``u_apb_regs.apb_prdata[24]``).
- ``clocks``: the clock slew at eight load-bank flops, 203 ps at the
  typical corner against 150 ps, behind the new tree's ``sg13g2_buf_4``
  leaves.
- ``routing``: two Metal2 spacing faults between
  ``clock_trunk_spine_net`` and ``net63`` at (1650.91, 1421.88).

These are the top's open items for the next build.

A build of commit 4c2eed3 (dev14), meant to run the trunk widening through
the ECO and sign-off, was stopped during the engine's flow to free the
machine for the last CI run; it gave no figure. The top's sign-off run of
dev12 was still in its DRC when this record was written, so its verdict
line and its exact ``power_mw`` are not recorded; the 157.8 mW above is the
sum of its power table and the four engines' ``macro_mw``.

Causes of the top's four failures and their fixes
-------------------------------------------------

Each failure of dev12's top run was traced on its databases before the next
build (commit 957efc6):

- Clock slew. ``clknet_leaf_33_clk_regs`` is one ``sg13g2_buf_4`` at
  x = 1826 um driving two load-bank registers at x = 1462 and 2181 um. The
  tree step built it so (the same net in ``4_1_cts.odb``), although its
  clustering reports a diameter of 50 um. The top's tree goes back to
  ``sg13g2_buf_8`` leaves and buf_8 and buf_16 branches. The top's own
  cells are 8.4 mW of about 158, so the goal keeps its room.
- Hold. After the tree step's repair the worst hold endpoint was
  ``apb_prdata[24]`` at +0.052 ns with the 0.05 ns margin, and global
  route found no violation. The flow's own final report reads -0.08 ns on
  the same path. Its capture clock runs through ``apb_trunk_spine`` and five
  balancing buffers with 0.15 ns of wire delay, which the estimate
  before routing undercounts. ``HOLD_SLACK_MARGIN`` goes from 0.05 to
  0.15 ns at the top.
- Slew. ``bist_fail[6]`` is driven by ``u_engine1``'s output
  ``bist_fail[1]`` and runs 760 um to the control unit. Every engine output
  is as weak as an ``sg13g2_buf_1`` in the views (1.88 ns at 300 fF), and
  repair_design never buffers a net that a block drives. After the tree,
  the top now puts an ``sg13g2_buf_4`` beside each engine output whose
  slowest load reads over 1 ns. On dev12's ``4_cts`` that is 210 of 308
  outputs, with the BIST flag at 2.357 ns as the worst.
- Trunk spacing. ``net63`` jogs on Metal2 beside the spine trunk's wire
  into ``clock_trunk_engine2_delay0_gate/A``. That wire lies inside the
  router's taper zone, so the router spaced ``net63`` to the narrow wire.
  ``make trunk-check`` on dev12's ``6_final`` names it (``close wire on
  Metal2: 0.190 um to net net63, needs 0.420 um``). After widening, both
  levels now run the trunk check on the database, remove the wire of
  each signal net it names, route again and widen again, for up to three
  rounds. On dev12's ``5_2_route.odb`` (6 threads), one round rerouted
  ``net63`` in 325 s. The router ended with no violation and left the
  trunk as widened (``0 paths and 0 patches`` on the second widening), and
  the check then found no net too close. The engine's ECO widens and clears
  its trunk again after its own route.

Build rc1
---------

``make -j2 signoff`` in a fresh clone of commit 957efc6, fast-forwarded to
587f498 (records only) during the engine's placement, started at 02:13.
The engine's route ran the new trunk clearing for the first time in a
build. It widened 7 paths and 3 patches of ``clk`` and found no net too
close. The ECO routed with no violation, no open trunk stub and nothing
left to widen. Two faults then stopped the build:

- The top's views stopped in ``clock_pin_keepout.py``: ``the holes RECT
  1615.06 1183.86 1617.74 1186.92 ; RECT 1615.92 1184.52 1618.32 1186.92 ;
  on Metal2 meet ['net cfg_penalty[1]', 'net rst_n', 'port rst_n']``. The
  engine's ports stand where they stood in dev12 (``rst_n`` at 1615.20 um,
  ``clk`` at 1617.12 um, ``cfg_object_shift[1]`` at 1619.04 um). Since the
  clk load moved under the pin, however, the clk wire jogs west at the pin,
  and the landing hole now starts at 1615.06 um, where dev12's started at
  1616.5 um. Commit 8e6e495 keeps every other port 6 um from the clk pin's
  middle.
- The engine's timing run after the ECO (engine_eco_timing) missed setup by
  0.663 ns on 70 endpoints (``half`` to
  ``u_pass.u_finish.u_transition.from_label[2].to_label[0].value[0]``).
  Before the ECO, engine_final_timing met setup by +0.033 ns, and the ECO's
  own timing claimed +0.263 ns. The ECO's repair_design had split a fanout
  with an ``sg13g2_buf_1`` (``fanout4534``). Its new net had no wire
  parasitics in the repair, and once routed it carried 153 fF, which cost
  0.78 ns. Build dev13 missed setup by 0.705 ns after its ECO, which was
  then put down to its open trunk. It was probably the same cause. Since
  commit d30d9d9 the ECO's repairs do not use ``sg13g2_buf_1`` or ``_2``.

Before it stopped, the engine's full sign-off run of rc1 had passed lock,
design, size, structure, bench, placement, equiv, coverage, crossings,
antenna, grid, parasitics, electrical (all 28 items, the SRAM loads and
slews included) and corners. It failed slack, as engine_eco_timing had. The
run was stopped there.

Build rc2
---------

``make -j2 signoff`` in a fresh clone of commit 8e6e495, started at 03:25.
During the engine's global placement it was fast-forwarded to d30d9d9 and
then to eeee8d8, which changed only ``flow/common/eco.tcl``, before the ECO
read it. During the top's detailed route it went on to 62aa2f1, which
changed only the top's final report hook (``report_trunk.tcl``, which the
tree step had sourced before with the trunk still unrouted, so that its new
branch could not act) and the new ``trunk_clear.tcl``. After the engine's
full run it went on to 898a66e, which changed the engine's rows of
``runs/signoff.csv`` and the top's ``macro_mw``.

Engine. The ports now keep 6 um from ``clk``, and the keep-out found nothing
of the engine in its holes. Before the ECO, sign-off read setup -0.061 ns
(engine_final_timing). With its buffers from buf_4 up, the ECO's own timing
gave +0.275 ns, and sign-off after it gave +0.256 ns and hold +0.058 ns
(engine_eco_timing). The ECO routed with no violation and no open trunk
stub, and the trunk needed no clearing. The full run (engine_full) passed 30
checks. The engine draws 36.999 mW in the bench run ``urban`` against the
goal of 44.0 mW and release 1.1's 52.19 mW, of which the clock is 7.32 mW
and the macros 14.63 mW. It has 31,211 placed cells and 519,448 um2 (50.8%
of the core with the macros), DRC and LVS are clean, the column time is
17,214 cycles, the mutants are 26 of 30 and 18 of 20, and both coverages
are 100%. It failed the record check alone, on ``excepted_endpoints: 8052,
recorded as 8072``: the count must equal the record, and dev12's engine had
been recorded. The engine's figures were then recorded from this database
(run engine_record of rc2, commit 898a66e).

Top. The tree step put a buffer beside 218 engine outputs and 673 hold
cells at the 0.15 ns margin (559 in dev12). The trunk widening found no
net too close, both after the detailed route and again in the final
report's own session. The full run (top_full) passed electrical, clocks,
routing, antenna, power, IR, LVS and every other check up to DRC, and
failed slack on one removal path in shift mode:

    fail removal/shift/fast_1p32V_m40C: -0.050116 ns (at least 0), presetn to
    u_apb_reset_sync.stage1$_DFF_PN0_/RESET_B; 2 of 4216 endpoints miss

The synchronizer is clocked 0.44 ns after the settings registers, from
whose mean arrival the shift budget of presetn counts. Its clock runs to
the north strip through the APB branch's four balancing buffers, and the
flow times the functional mode only, where presetn has no hold relation.
Commit c01fa1f puts a dont_touch ``sg13g2_dlygate4sd3_1`` behind presetn's
input buffer. The top's figures of this database (run top_record of rc2):
157.17 mW at the workload against the goal of 187 mW and release 1.1's
219.22 mW, setup +0.363 ns, 425,678 um2 of cells and 1.824 m of wire. They
are recorded in ``runs/signoff.csv``.

The top's full run of rc2 ended ``SIGNOFF FAIL stx_top (not signed off): 30
passed; failed: slack, levels``. Levels failed because the engine's own run
had failed its record. The record check passed against dev12's top figures,
and DRC passed after 3,913 s. The coverage was 100% of lines and 99.19% of
branches, with mutants 26 of 30 and 15 of 20 in control. The power was
157.17 mW, with 16,706 placed cells. The project's own scripts on rc2's
databases:

.. list-table::
   :header-rows: 1

   * - Script
     - Result (release 1.1 in parentheses)
   * - ``ir-check-top``, ``ir-check-engine``
     - pass; top 0.587% VDD and 0.573% VSS, 0.733% at 1.25 times (0.779%,
       0.973%); engine 0.066% (0.059%)
   * - ``supply-em-top``, ``supply-em-engine``
     - pass; top worst 0.534 of the bar on a Metal1 rail of VDD (0.680),
       TopMetal2 at the taps 0.333 (0.464); engine worst 0.465 (0.525)
   * - ``flat-timing``
     - fail in shift mode at the fast corner alone: hold -0.051 ns, the
       presetn removal path above; func setup +0.256 ns, hold +0.015 ns
   * - ``trunk-check-engine``, ``trunk-check-top``
     - pass: 1 net and 29 shapes; 7 nets and 164 shapes
   * - ``scan-shift-final``, ``four-state``, ``four-state-final``,
       ``em-ir-report``
     - pass

``views`` passed. ``bist-final`` had passed its typical corner and was
simulating the slow corner when the build was stopped at the end of the
session, so it gave no verdict.

Build rc3
---------

``make -j2 signoff`` in a fresh clone of commit 62aa2f1, started at 05:40.
It was fast-forwarded to 898a66e during the engine's synthesis and to
c01fa1f during its detailed route. Those commits changed the records, the
top's ``macro_mw`` and ``flow/stx_top/post_cts.tcl``, none of which any
stage run so far had read. Its engine gave exactly rc2's figures before the
ECO (setup -0.060769 ns, hold +0.035987 ns) and after it (+0.25551 ns,
+0.05802 ns, 8052 excepted endpoints), so the flow repeats itself. The
build was stopped during the top's flow, at the session's end, before any
full sign-off run.

Build rel12
-----------

``make -j2 signoff`` in a fresh clone of commit acd2630 (the head with
c01fa1f's delay cell on presetn), started at 11:25 with an empty
``build/``, as the release build 1.2 was to be made.

Engine. The full run (engine_full) ended ``SIGNOFF PASS stx_engine: 31
passed; not applicable: frozen, rebuilt, levels``, with rc2's figures to
the last digit: 36.999 mW in the bench run ``urban`` (clock 7.317,
sequential 10.712, combinational 4.341, macros 14.629), setup +0.25551 ns,
hold +0.05802 ns, column 17,214 cycles, 31,211 placed cells, 519,448 um2
of cells (50.76%), 1.696 m of wire, mutants at 90% in both groups,
coverage 100% and 100%, 8052 excepted and 37,959 timed endpoints. The
release run ``signoff run signoff/stx_engine.toml --release -j 4`` was
started after it, at 14:05; it had passed its goals when the session ended
and gave no verdict.

Top. The flow's router ended with 0 violations; the trunk widening redrew
33 paths and 8 patches on 7 nets, and its second pass 1 patch. The full run
(top_full) passed every check but two, slack included (setup +0.40748 ns,
hold +0.05707 ns: the delay cell on presetn closed rc2's removal miss), the
record 18 of 18 and the goals 3 of 3 (157.16 mW at the workload, 425,840
um2 of cells, 1.8271 m of wire, column 16,734 cycles, burst 17,973,
latency 32,421). It failed routing and DRC on one shape:

    routing: Off_Grid on Metal2 at 1827.840 1332.488 (clock_trunk_spine_net)
    drc: metal2_drw_Offgrid at (1827.64,1332.94) and (1828.04,1332.94)

A probe of the databases (a Tcl decode of the net's wire in 5_2_route.odb,
trunk_widened.odb, 5_route.odb and 6_final.odb) found the shape to be a
patch that the detailed router had drawn itself: a Metal2 RECT at the
point (1827.840, 1332.660) um with offsets -100 -123 100 277 dbu, so its
y edges at 1332.537 and 1332.937 um lie off the 5 nm grid. Every point of
the wire lay on the grid. The trunk widening widened the patch across x to
-200..200 and kept its y edges. Since commit 36e8edd the widening snaps
every patch of a trunk net outward to the manufacturing grid from its
point and counts the snapped patches in its summary line; ``make
trunk-snap`` tests this on a one-net block with the same patch, and
``make trunk-snap-fault`` fails on a copy without the snap (five off-grid
edges). The own scripts of rel12 and the top's release run were not
completed before the session ended, so this build gives no release.

Build rel13: the release build 1.2
----------------------------------

``make -j2 signoff`` in a fresh clone of commit 36e8edd, started at 16:30
with an empty ``build/``, ended without an error after 103 minutes. The
trunk widening snapped one patch at the top (``7 nets, 33 paths and 8
patches widened, 1 patches snapped to the 5 dbu grid``) and none in the
engine. Both full runs gave SIGNOFF PASS, routing and DRC included, every
own script passed, and both release runs gave SIGNOFF PASS. The engine drew
36.999 mW in the bench run ``urban`` (goal at most 44.0 mW, release 1.1
52.19 mW) and the top 157.16 mW at its workload (goal at most 187 mW,
release 1.1 219.22 mW). Every figure equals build rel12's. The verdicts and
figures are in runs/signoff_build.rst, section "Release build 1.2".

By group and unit on the release build 1.2
------------------------------------------

``scripts/power_estimate.tcl`` on the release build 1.2's ``6_eco.odb``
(build rel13), with engine_full's typical extraction and its activity of
the bench run ``urban`` (the same inputs as ``make power-estimate``, with
``PE_ACTIVITY`` set to engine_full's ``activity/activity.tcl`` and
``PE_PARASITICS`` to its ``typ_1p20V_25C.spef``; 104,113 pins, none without
activity), gives 36.541 mW where sign-off gives 36.999 mW. Release 1.1's
column is the estimate on its own signed-off database (above).

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.1 (mW)
     - Release 1.2 (mW)
   * - clock tree
     - 17.28
     - 7.03
   * - clock gates
     - 0.05
     - 0.07
   * - gated flops
     - 13.71
     - 10.33
   * - ungated flops
     - 1.14
     - 0.18
   * - macros
     - 14.59
     - 14.58
   * - logic
     - 4.99
     - 4.35
   * - total (sign-off)
     - 51.75 (52.19)
     - 36.54 (36.999)

By unit on release 1.2 (mW; a tree buffer counts for one of the units that
it clocks):

.. list-table::
   :header-rows: 1

   * - unit
     - clock_tree
     - clock_gate
     - flop_gated
     - flop_free
     - macro
     - logic
     - total
   * - macros
     - 0.591
     - 0.000
     - 0.000
     - 0.000
     - 14.578
     - 0.113
     - 15.282
   * - cost
     - 2.889
     - 0.007
     - 5.972
     - 0.000
     - 0.000
     - 3.105
     - 11.974
   * - transition
     - 0.651
     - 0.006
     - 1.059
     - 0.000
     - 0.000
     - 0.463
     - 2.179
   * - pass_control
     - 0.525
     - 0.002
     - 1.100
     - 0.000
     - 0.000
     - 0.040
     - 1.666
   * - read_registers
     - 0.674
     - 0.021
     - 0.645
     - 0.021
     - 0.000
     - 0.005
     - 1.366
   * - minimum
     - 0.428
     - 0.000
     - 0.770
     - 0.000
     - 0.000
     - 0.116
     - 1.314
   * - candidates
     - 0.418
     - 0.000
     - 0.508
     - 0.000
     - 0.000
     - 0.106
     - 1.031
   * - control
     - 0.590
     - 0.000
     - 0.000
     - 0.098
     - 0.000
     - 0.003
     - 0.690
   * - finish
     - 0.054
     - 0.004
     - 0.180
     - 0.000
     - 0.000
     - 0.093
     - 0.332
   * - boundary
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.216
     - 0.216
   * - fifo
     - 0.063
     - 0.010
     - 0.002
     - 0.047
     - 0.000
     - 0.002
     - 0.124
   * - backtrace
     - 0.001
     - 0.002
     - 0.049
     - 0.000
     - 0.000
     - 0.060
     - 0.112
   * - settings
     - 0.044
     - 0.005
     - 0.010
     - 0.005
     - 0.000
     - 0.010
     - 0.074
   * - output
     - 0.060
     - 0.002
     - 0.000
     - 0.005
     - 0.000
     - 0.000
     - 0.067
   * - bypass
     - 0.033
     - 0.007
     - 0.009
     - 0.000
     - 0.000
     - 0.005
     - 0.055
   * - load
     - 0.012
     - 0.002
     - 0.013
     - 0.005
     - 0.000
     - 0.011
     - 0.043
   * - mbist
     - 0.000
     - 0.002
     - 0.013
     - 0.000
     - 0.000
     - 0.001
     - 0.016

The clock tree fell by 10.25 mW and the flops by 4.34 mW; the macros' reads
did not change. The segment-cost units (11.97 mW) and the macros with their
tree share (15.28 mW) are now three quarters of the engine.

The derived engine core, evaluation run core52
----------------------------------------------

The engine's core derived again for 52% at 1.5:1 (runs/outline52.patch:
core 1,747.2 x 1,164.24 um, die 1,756.8 x 1,171.8 um) was taken through the
engine's flow and post-route ECO with four threads (``make engine-eco
NUM_CORES=4 SIGNOFF_JOBS=4``, on main's 9b94985 with the patch), and then
through a full engine sign-off run (``signoff run -j 6
signoff/stx_engine.toml -D stage=6_eco``, run engine_full4). The flow's
default is eight threads, so these figures are not those that a build of
the same commit gives.

Before the ECO, sign-off read setup -0.081 ns (engine_final_timing; main's
core: -0.061 ns). engine_full4 ended ``SIGNOFF FAIL stx_engine (not signed
off): 29 passed; failed: faults, record``. Every design check passed, DRC
and LVS included: setup +0.227 ns, hold +0.037 ns, 37.274 mW in the bench
run ``urban``, 519,170 um2 of cells, 52.1% of the core with the macros,
1.682 m of wire, column 17,214 cycles. The record failed where the outline
moved it, and on one count::

    fail core_area_um2: 2.0342e+06, recorded as 2.0878e+06 (within 4.18e+04)
    fail die_area_um2: 2.0586e+06, recorded as 2.1125e+06 (within 4.23e+04)
    fail excepted_endpoints: 8054, recorded as 8052 (within 0.02)

The faults check failed on its supply EM fault, because the command
failed without the fault: ``make supply-em-case`` judges rows cut from
the engine's run of the first core (tests/cases/supply_em), and 8 of them
found no via or supply shape in the derived core's grid. The derived core
therefore needs its fault cases cut again (``make fault-cases``) and its
record renewed (``signoff run --record``) from a build of its own commit,
and then one clean build, before it can be released.

Build core52b: the derived core built to sign-off
-------------------------------------------------

``make -j2 signoff`` in a fresh clone of commit 6fa15a3 with the derived
core applied (runs/outline52.patch of that time: the engine's core and die,
and the top's supply taps), started at 18:54 with an empty ``build/`` and
the flow's eight threads. The engine's figures equal those of the
four-thread run core52 above to the last digit (setup +0.22737 ns, 37.274
mW), and its full run (engine_full) failed the same two checks: the record,
on the outline's areas and one excepted endpoint (8054 against 8052), and
the supply EM fault, whose case needed cutting again.

- The supply EM case: ``make fault-cases`` from this engine_full cut a
  sample whose largest current, a hundredfold, stayed under the bar, so the
  fault would not have been caught. Commit c303fc1 keeps the row with the
  largest current in the case as well (the case from release 1.2's run then
  fails at a hundredfold with 2 rows over the bar, and the derived core's
  with 1).
- With the cases cut again, ``signoff run signoff/stx_engine.toml --record``
  (engine_record) gave ``SIGNOFF PASS stx_engine: 30 passed; not
  applicable: frozen, rebuilt, levels, record``, with the faults passing,
  and wrote the engine's rows of ``runs/signoff.csv``.
- The top's ``macro_mw.stx_engine`` was raised to 37.28 before its full run,
  after the engine's 37.274 mW.

The top's supply taps lie on its TopMetal2 straps at all twelve points (a
Tcl query of the floorplan database). The top's full run (top_full) ended
``SIGNOFF FAIL stx_top (not signed off): 29 passed; failed: clocks, levels,
record``:

    fail port_skew/func/slow_1p08V_125C/clk_core: 0.55303 ns (at most 0.5),
      u_link_rx.link_data[99]$_DFF_PN0_/CLK at 3.126, mean 2.573; 2 of 210
      port registers over
    fail stx_engine: build/signoff/engine_full/report.json says FAIL
    fail setup_slack_ns: 0.15007, recorded as 0.36332 (within 0.174)

Levels failed on the engine's first run, and the record on the outline's
areas and on setup. The port skew is a failure of the design. In release
1.2 the same check read 0.393 ns (``u_link_rx.link_data[104]`` at 2.941 ns
against a mean of 2.549 ns), so the link receiver's port registers had
0.107 ns of room, and the derived outline's placement used it up. A query
of both final databases finds the late register at the west edge (43.68,
1372.14 um) on a leaf of the tree whose ``sg13g2_buf_8`` stands 271 um east
of it (``clkbuf_leaf_20_clk_regs`` at 314.88 um, nine loads). Release 1.2's
latest port register, ``link_data[104]``, sat on the same kind of leaf 279 um
from its buffer. The top's rule gives a buffer of its own only to sinks over
500 um from their driver, so a port register can stay on a distant leaf
cluster. The
top's setup was +0.150 ns (``u_collect.current[1]`` to
``u_collect.record_data[43]``; release 1.2: +0.407 ns). Its power was
158.44 mW, and its static drop was 0.632% on VDD and 0.526% on VSS (0.790%
at 1.25 times against the 1.00% share). Its worst supply EM was 0.504 of
the bar, on a Metal1 rail of VSS, and TopMetal2 at the taps reached 0.271.
The engine's drop was 0.046%. ``ir-check`` and ``supply-em`` passed at
both levels. The top's record was not renewed. The change, with the
engine's renewed record and fault cases, is kept as runs/outline52.patch
and is not on the main line. Releasing it needs the link receiver's port
registers brought within 0.5 ns of the mean, the top's record renewed, and
one clean build.

The routed top of core52b (the script of ``make routed-pictures`` on its
``6_final.gds``) is in runs/pictures/top_routed_core52b.png.
