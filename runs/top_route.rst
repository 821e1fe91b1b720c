Top clock tree and routing
==========================

The top was taken from synthesis through scan stitching and the clock tree
into global routing (``flow/stx_top``, 4 threads, OR_SEED 7) with the
engine views written from the routed engine
(``make -C flow/stx_top abstract ENGINE_ODB=.../base/6_final.odb``). Those
views give a mean register latency of 2.138 ns at the slow corner and
1.016 ns at the fast one, and the engine's chains traced at 1,004, 1,005,
1,005 and 1,005 flops.

Scan chains
-----------

The flow leaves ``scan_en`` free (``constraints/stx_top/flow.sdc``), so
that shift paths get hold repair, and ``flow/stx_top/stitch.tcl`` joins the
scan flops after global placement. Each core chain ``4e + j`` runs from
``scan_in`` through a segment of the top's own flops into chain ``j`` of
engine ``e`` and out of that engine to ``scan_out``, so no core chain ends
on a synchronizer. The segments take the top flops on the engine's own side
of the die and are sized so that every chain has the same length counting
its engine chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Top flops
     - Engine flops
     - Length
   * - 0 to 15
     - ``clk_core``
     - 211 to 213 each (3,388)
     - 1,004 or 1,005
     - 1,216 or 1,217
   * - 16
     - ``clk_apb``
     - 308
     - 
     - 308
   * - 17
     - ``clk_tck``
     - 70
     - 
     - 70

Chain 17 ends on the TAP's falling-edge ``tdo`` flop and chain 16 on an APB
read-data flop. No shift simulation was run on these chains.

Clock tree trial
----------------

The earlier trial tree inserted 1,784 delay buffers, and detailed placement
then failed. The same tree built again on the second placement run gave::

    [INFO CTS-0011]  Clock net "clk" for macros has 49 sinks.
    [INFO CTS-0033] Balancing latency for clock clk_core
    [INFO CTS-0036]  inserted 2038 delay buffers
    ...
             31.90 network latency u_load.cfg_penalty[14]$_DFF_PN0_/CLK
    worst slack min -31.14
    tns min -18331.89

The 49 macro sinks are the 45 core clock gates and the four engines. The
tree builder balances the register tree against the insertion delay in a
macro's Liberty, and the views written from the placed engine gave::

    timing_type : max_clock_tree_path;
    cell_rise(scalar) { values("29.93838"); }

That is the delay of the placed engine's unbuffered clock net (0.77 pF at
``clk``), not a latency. The builder delayed every top register by about
30 ns to match it, and the hold misses across the engine boundary followed
from that. The port budgets were not the cause.

Clock tree
----------

The engines' ``clk`` pins are left open while the top's own tree is built
(``pre_cts.tcl``), so the builder balances only the top's registers and
clock gates. ``trunk.tcl`` then inserts the trunks. The ``clk`` pin drives
a buffer in the south strip, whose net runs up the south channel to a
buffer at the middle of the spine, and that buffer drives the head of the
top's tree and one buffer beside each engine's ``clk`` pin. ``pclk`` and
``tck`` get the same root and spine buffers. The abstract writes each
view's mean register latency, and delay cells go into the early branch
until each engine pin leads the mean arrival at the top's registers by
that latency, within 0.1 ns at the slow corner. With the routed engine the
top branch is the early one and took one delay cell. Every net from the
``clk`` port to the engines' pins and to the tree's first buffers carries
the ``clock_trunk`` rule (twice the width and spacing), and
``report_trunk.tcl`` lists them with their rule in
``reports/ihp-sg13g2/stx_top/base/clock_trunk.rpt``.

The SDC is read again after the tree, so the port budgets count from the
registers' mean arrival, and setup and hold are repaired in the same
session. Hold took 389 buffers, against 2,038 delay buffers in the trial.

Global route
------------

A diode (``sg13g2_antennanp``) goes beside each engine input and each gate
that an engine output drives before the first route (``antennas.tcl``,
1,068 diodes). The first global route on the placed-engine views left four
gcells one track short in the middle of the spine::

    Metal3   212968   97108   45.60%   1 /  0 /  1
    Metal5   261711   69292   26.48%   1 /  0 /  3

Lighter layer adjustments for Metal3 to Metal5, set before global routing,
made it worse (9), and a zero region adjustment over the spine centre broke
the router's resource count (5,411), so both were dropped. On the routed
engine's views the first route came out clean, in the channels and
everywhere else::

    Total   900924   293600   32.59%   0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 2583568 um

The incremental routes after repair then stalled. Global routing takes a
net's rule off where it meets congestion and restarts its whole overflow
loop each time::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_trunk_engine0
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_trunk_spine
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_trunk_top_delay0

and the route after ``repair_design`` had not ended after 16 minutes. With
the trunk routed globally without its rule (``pre_grt.tcl``), the first
route left overflow in the middle of the spine, and seven of its gcells lie
on the east edge of the channels within 120 um of the spine::

    Metal2   213424    70384   32.98%   0 /  1 /  25
    Metal3   212968   100415   47.15%   1 /  0 / 148
    Metal4   212821    39641   18.63%   0 /  1 /  33
    Metal5   261711    64993   24.83%   2 /  0 /  18
    Total    900924   275433   30.57%   3 /  2 / 224

Detailed routing was therefore not started. ``pre_drt.tcl`` puts the rule
back on every trunk net before the detailed route, which is where the
width and spacing are drawn, and the next step is to give the global route
enough iterations to clear the spine (or the rule back on a router that
caps its restarts) before judging it again.

Results
-------

Slack is in ns, setup at the slow corner and hold at the fast corner, from
``make -C flow/stx_top report_stage`` (functional mode, propagated
clocks). Insertion and skew are for the top's own ``clk_core`` registers,
and port-register skew is the largest distance of a port register from
their mean arrival.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Clock tree
   * - run time
     - 3 min 7 s from synthesis
     - 1 min 55 s
   * - own cells
     - 13,280
     - 14,788
   * - utilization of the rows
     - 49.7%
     - 57.4%
   * - setup WNS / TNS, slow
     - 
     - -0.24 / -0.24
   * - hold WNS, fast
     - 
     - 0.049
   * - insertion, slow
     - 
     - 2.680 to 3.048 (mean 2.887)
   * - insertion, fast
     - 
     - 1.303 to 1.533 (mean 1.435)
   * - skew, slow / fast
     - 
     - 0.368 / 0.230
   * - port registers from the mean, slow / fast
     - 
     - 0.139 / 0.100
   * - engine ``clk`` pins, slow / fast
     - 
     - 0.723 to 0.732 / 0.411 to 0.418

With the views' latency added, the engines' registers sit at 2.86 ns
(slow) and 1.43 ns (fast) against the top's 2.887 and 1.435 ns. The one
setup miss is ``u_prefix.sum_disparity[15]``, left for repair at global
route.

Not run
-------

Both global routes on the routed engine's views were stopped in the
incremental route after ``repair_design`` (16 and 7 minutes), so no
``5_1_grt`` database was written and the stage has no timing figures.
Detailed routing, antenna repair after routing, fill, GDS and the routed
picture were not reached, so there is no DRC count and no figure from
extracted parasitics. The stitched chains have not been shifted in
simulation, and the routed widths of the trunk nets have not been
measured, only their rule. The APB port registers are within 0.274 ns
(slow) and 0.315 ns (fast) of their clock's mean, which is over 300 ps at
the fast corner but inside 2% of the 20 ns period.

Spine congestion
----------------

The congestion report of the first route without the trunk rule lists 221
gcells. Of these, 192 have no capacity at all, because they lie over the
engines beside the channels (x 1,764 to 2,050 um, within 110 um of the
spine), and they carry only eight nets: ``scan_in[4]``, ``scan_in[12]``,
two branches of the ``pclk`` tree, one leaf of the core tree and three
signal nets. The other 29 are in the spine itself, in the columns at the
channel mouths (x 1,785 to 1,836 um) and under the TopMetal1 pair east of
them (x 1,894 um), and each is one or two horizontal tracks short::

    violation type: Horizontal congestion
        srcs: net:net345 net:_06381_ ... net:cfg_penalty\[19\] ... net:ld_wr_data\[60\] ... net:res_data\[139\] ...
        comment: capacity:25 usage:26 overflow:1
        bbox = (1785.6000, 1324.8000) - (1792.8000, 1332.0000) on Layer -

The spine was therefore short of Metal3 and Metal5 tracks on the vertical
line through its centre, which every configuration, load and result bus
between the west engines and the centre crosses. The shortage was 4 to 8%
of the 23 to 25 tracks a gcell there, and the router met it by sending a
few long nets over the engines, or, with the trunk rule on, by dropping the
rule. Padding, a lower density or soft blockages move cells but not the
nets that cross that line, and lighter layer adjustments had already made
an earlier route worse, so the fix adds tracks on the line.

The spine is now 200 um high (``STX_SPINE_HEIGHT``), which adds five
gcells, or 20% of the horizontal tracks, on every vertical cut through it.
The die grows to 3,634.6 x 2,627.1 um (1.38:1), and the north engines move
up 34 um to y 1,413.72 um. Rows, pins, grid and trunk follow from the
engines' placement and were not changed, nor were the layer adjustments,
the density and the trunk buffers. The trunk keeps its rule through global
routing (``PRE_GLOBAL_ROUTE_TCL`` is now ``antennas.tcl`` alone), and
``pre_drt.tcl`` still puts the rule back ahead of the detailed route. The
GDS merge stopped at ``LEF Cell 'stx_engine' has no matching GDS/OAS
cell`` until the engine's own ``6_final.gds`` was given as
``ADDITIONAL_GDS``.

Routed top
----------

The run went from synthesis to GDS on 6 threads (``make -C flow/stx_top
grt route finish NUM_CORES=6``). The first global route cleared its
overflow within 20 of its 30 extra iterations (999 gcells after 5, three
after 20 in the north strip beside the APB pins) and ended::

    Metal3   239182    72334   30.24%   0 /  0 /  0
    Metal5   296136    47961   16.20%   0 /  0 /  0
    Total   1015983   198119   19.50%   0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1827741 um

No GRT-0273 was issued, the incremental routes after repair wrote no
congestion report, and ``clock_trunk.rpt`` of the final database lists the
rule on all eight trunk nets. Detailed routing ended with no violation
after 947 s. Antenna repair then found six nets and added eight diodes, the
next round found one more, and the third check was clean::

    [INFO DRT-0198] Complete detail routing.
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - 166 um spine, trunk rule off
     - 200 um spine, trunk rule on
   * - die
     - 3,634.6 x 2,593.1 um
     - 3,634.6 x 2,627.1 um
   * - utilization of the rows after the tree
     - 57.4%
     - 48.1%
   * - global route resources, all layers
     - 900,924
     - 1,015,983
   * - first global route, overflow (max H / max V / total)
     - 3 / 2 / 224
     - 0 / 0 / 0
   * - first global route, Metal3 usage
     - 47.15%
     - 30.24%
   * - first global route, wirelength
     - 2,465,553 um
     - 1,827,741 um
   * - pin access and first route
     - 145 s and 272 s (4 threads)
     - 98 s and 55 s (6 threads)
   * - incremental routes after repair
     - stopped after 16 and 7 minutes
     - 56 s, no overflow
   * - detailed route
     - not run
     - 0 violations, 1,477,919 um, 137,021 vias
   * - antenna repair
     - not run
     - 9 diodes in two rounds, 0 violations left
   * - step times (tree, global route, detailed route)
     - 
     - 1 min 49 s, 5 min 27 s, 23 min 34 s

The figures below come from ``make -C flow/stx_top report_stage`` in
functional mode, with the final stage read from the flow's extracted
``6_final.spef``. Slack is in ns, setup at the slow corner and hold at the
fast one, and insertion and skew are for the top's own ``clk_core``
registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock tree
     - Global route
     - Final
   * - own cells
     - 14,606
     - 15,887
     - 15,896
   * - utilization of the rows
     - 48.1%
     - 49.2%
     - 49.2%
   * - setup WNS / TNS, slow
     - -0.187 / -0.23
     - -0.297 / -0.76
     - -0.194 / -0.53
   * - hold WNS / TNS, fast
     - 0.044 / 0
     - -0.211 / -1.24
     - 0.019 / 0
   * - insertion mean, slow / fast
     - 2.794 / 1.382
     - 2.919 / 1.417
     - 2.237 / 0.984
   * - skew, slow / fast
     - 0.310 / 0.216
     - 0.383 / 0.198
     - 0.416 / 0.200
   * - engine ``clk`` pins, slow / fast
     - 0.738 to 0.751 / 0.419 to 0.433
     - 0.801 to 0.808 / 0.458 to 0.462
     - 0.380 / 0.164

The worst setup paths at the end are ``u_prefix.sum_square[23]`` (-0.19)
and ``u_collect.credits[2]`` (-0.19), with a total of -0.53 ns. The hold
misses at global route were estimates and are gone after extraction.

.. image:: pictures/top_routed.png

Not checked
-----------

``signoff`` was not run on the routed top, so there is no DRC, LVS,
antenna deck or grid result beyond the flow's own detailed-route and
antenna checks. The trunk was balanced on placement parasitics in the tree
step and not again. On the extracted final database the engines' ``clk``
pins lead the top's registers by 1.857 ns (slow) and 0.820 ns (fast)
against view latencies of 2.138 and 1.016 ns, so the engines' registers now
sit 0.28 ns and 0.20 ns after the top's. The merged GDS holds the engine's
``6_final.gds`` as it stood at this run, and an engine change needs the top
merged again. The specification still gives a 166 um spine and a die of
3,634.6 x 2,593.1 um. Setup still misses by 0.19 ns, the routed widths of
the trunk nets were not measured, and the stitched chains have not been
shifted in simulation.

Rebuild on the signed-off engine
--------------------------------

The top was built again from synthesis on views written from the engine's
repaired ``6_eco`` with sign-off's extraction of each corner (``make -C
flow/stx_top abstract ENGINE_SPEF_DIR=...``, one session a view). The views
give a mean register latency of 2.164 ns (slow), 1.412 ns (typical) and
0.993 ns (fast). Each run went from synthesis to GDS on 8 threads (OR_SEED 7)
and was judged with ``signoff run --only timing`` and ``--only power,ir``.

The first run (commit 913fc5f, 31 minutes) met the flow's own timing at
-0.00 ns, but sign-off found four kinds of miss::

    fail setup/func/slow_1p08V_125C: -0.44947 ns ... u_collect.current[2]$_DFFE_PN0P_/Q to u_collect.record_data[16]$_DFF_PN0_/D; 8 of 8382 endpoints miss
    fail slew/func/slow_1p08V_125C: 46 pins over; worst _12043_/D 3.172 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 65 pins over; worst u_apb_regs.apb_prdata[7]$_DFF_PN0_/Q 475.8 fF (at most 300)
    fail slew/func/typ_1p20V_25C: 463.18 ps (at most 150), u_apb_regs.apb_prdata[12]$_DFF_PN0_/CLK; 23 of 3766 pins over
    ir drop/VDD 1.1565 % (at most 0.8), 13.9 mV at clkbuf_leaf_2_clk_regs (43.44, 1262.01)

The APB read-data registers sit by their pins in the north strip, and the
tree drove them from buffers in the spine, 1.2 mm away round an engine.
``post_cts.tcl`` now gives register and clock-gate pins more than 500 um from
their clock driver a buffer of their own at their centre (eight nets, four
of them the APB registers'), and the clock slew check then passed. The spine
drew its current through the one 4.4 um pair in the centre channel and the
edge strips, since the engines' straps end at their edges and TopMetal2
runs east and west; the drop map showed 12.5 to 13.9 mV along the whole spine
against 5 to 6 mV at the engines. ``pdn.tcl`` now fills the channel and both
edge strips with 6.5 um pairs, and the drop fell to 0.54%. The supply taps
now land on the pair 36 um inside each edge, over the engines' straps, and
the worst TopVia2 array carries 0.13 of the EM bar, where a trial on the old
edge-strip taps had read 4.8 times it.

The capacitance and slew misses are long nets on Metal5. The platform's
Metal5 figure is 0.086 fF/um, and the routed nets came out near 0.25 fF/um
in sign-off's extraction::

    ld_wr_data[24]: 981 um on Metal5, 565 on Metal4; 223 fF estimated at global route, 376 fF extracted
    _06381_:        506 um on Metal5, 102 on Metal4;  72 fF estimated,              155 fF extracted

Slew and capacitance margins of 20% in the flow did not cover that. A run
that set Metal5 to 0.25 fF/um ahead of the repairs after global routing was
stopped after 14 minutes in the incremental global route that follows
``repair_design`` (it had taken 7 seconds without the change), and the change
was taken out again.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run (far clock sinks, wide straps)
   * - own cells, utilization of the rows
     - 15,907, 49.4% (global route)
     - 16,080, 50.1%
   * - global route overflow, detailed route violations
     - 0, 0
     - 0, 0
   * - flow timing, extracted (setup / hold, ns)
     - -0.00 / 
     - -0.191 / -0.027
   * - sign-off setup / hold (ns)
     - -0.449 / -0.032
     - -0.853 / -0.059
   * - slew / capacitance / clock-slew pins over
     - 46 / 65 / 23
     - 67 / 42 / 0
   * - power at the workload, IR drop (VDD)
     - 136.9 mW, 1.157%
     - 137.0 mW, 0.537%
   * - worst supply EM ratio
     - not run
     - 0.51 (Metal1 rail), TopVia2 0.13
   * - clk_core insertion mean, skew (slow)
     - 2.959, 0.333 (global route)
     - 2.715, 0.366
   * - engines' registers against the top's (slow)
     - +0.01 ns (global route)
     - +0.03 ns

The second run's routed database was signed off whole (below). The hold
miss is ``scan_in[11]`` to a scan flop's ``SCD`` pin, 0.059 ns at the fast
corner.

Post-route ECO attempts
-----------------------

``flow/common/eco.tcl``, which closed the engine, was run on the second
run's ``6_final`` with sign-off's parasitics (``make -C flow/stx_top eco``).
Its session repaired 82 slew and 42 capacitance misses and reached +0.14 ns
of setup, but none of its results could be signed off:

.. list-table::
   :header-rows: 1

   * - Attempt
     - What happened
   * - as for the engine
     - Routed with no violation, but sign-off's extraction found
       ``clock_trunk_spine_net`` and ``clock_trunk_engine3_net`` open, and
       the capacitance misses were back (450 fF on ``ld_wr_data[24]``): the
       step that gives resized clock sinks their masters back had undone the
       upsizing of the registers that drive those nets.
   * - registers set dont_touch during the repair
     - Stopped at once: ``RSZ-3006 Failed to insert buffer before loads``,
       since a dont_touch register's D pin cannot take a buffer.
   * - trunk wires copied aside and put back after the route
     - 17,836 violations after the first pass of the detailed route, 4,421
       and 3,909 after the next; stopped.
   * - registers restored with a buffer beside them
     - 17,640 violations after the first pass, 4,439 and 4,103 after the next
       two (about five minutes each); stopped.

The third attempt's copies were detached wires, which the router may have
seen as shapes of no net; that was not confirmed. The fourth shows that the
high count comes with the buffers beside restored registers (42 of them, in
the busy spine) rather than with the copies, but the cause was not traced
further. The restore with a buffer stays in ``eco.tcl``, where it writes the
same engine DEF as before, and the top's build leaves the ECO out.

Sign-off of the second run
--------------------------

``signoff run signoff/stx_top.toml -D stage=6_final`` (6 cores) ran on the
second run's routed database with the engine's full run as its macro
report. The checks that had ended before the DRC deck:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, placement, antenna, grid, macros, parasitics,
       corners, bench, routing, power, exceptions, clocks, constrained,
       sdc, coverage, ir, gatesim, mutants
     - pass
   * - slack
     - setup -0.853 ns (10 endpoints, func and mbist, slow); hold -0.059 ns
       at one scan input path
   * - electrical
     - 67 slew pins (3.139 ns against 2.507 ns) and 42 capacitance pins
       (458 fF against 300 fF) at the slow corner
   * - structure
     - 10 constant outputs and 4 unread inputs not listed
   * - crossings
     - 167 crossings in six groups without an entry
   * - equiv, rtl
     - 16 engine ``scan_in`` pins differ from the netlist and RTL, which
       tie them to 0
   * - lvs
     - error: the engine's GDS was not named, so nothing showed it clean

The configuration then gained the outputs, inputs, crossings and the
engine's GDS, and partial runs passed them (``--only structure``: 7 of 7,
``--only crossings``: 9 of 9, ``--only lvs``: 10 of 10). The engines'
``scan_in`` pins cannot be listed, because ``[[inserted]]`` names ports
only, so the next stitch runs each core chain from its port straight into
its engine and the top's segment after it (signoff/pending).

The own scripts on the same database: ``make scan-shift-final`` shifts all
18 chains (19,842 flops) and passes; ``make supply-em-top`` finds no row over
the bar (worst 0.51, a Metal1 rail; TopMetal2 at the taps 0.29; the
engines' TopMetal1 straps 0.17); ``make flat-timing`` fails with -1.000 ns
setup on the same collector paths and -0.110 ns hold on the same scan input
path, and no path inside an engine misses; ``make trunk-check-top`` fails on
38 shapes of six trunk nets, 31 of them within 7 um of a pin.

Third build: restitched scan and the top's own wire capacitance
---------------------------------------------------------------

The earlier build directory was lost, so both levels were built
again from a clean ``build/``. The engine (``make engine-eco-timing``, 8
threads) gave the same figures as before: sign-off timing on ``6_final``
-0.648 ns, and after the ECO +0.016 ns setup and +0.054 ns hold; its full
run (``signoff run signoff/stx_engine.toml -j 3``, 42 minutes) ended in
SIGNOFF PASS with 30 checks.

Scan
~~~~

``stitch.tcl`` now runs each core chain ``4e + j`` from its ``scan_in`` port
straight into chain ``j`` of engine ``e``, and from that engine's
``scan_out`` through the top's segment to the ``scan_out`` port, with
synchronizer first stages at the front of the segment. The engines'
``scan_in`` pins therefore take a port that functional mode holds at 0
(``[[inserted]]`` hold), as the RTL's tie does, and sign-off's ``rtl`` and
``equiv`` checks no longer see 16 differing macro inputs (run top_full:
``nothing fails under the pending row``). The stitch gave 16 core chains of
1,216 and 1,217 flops (1,004 or 1,005 in the engine, 211 to 213 at the top)
and the pclk and tck chains as before.

Sign-off 1.6d's ``port_buffers`` item then failed on 24 ports: the flow
buffers ports before global placement, while the scan ports are unread or
tied, and skips ``scan_mode``, which its SDC holds by case analysis. The
stitch now puts an ``sg13g2_buf_2`` at each of the 36 scan ports and at
``scan_mode`` (37 in all), and the item passes (run top_v2_timing).

Wire capacitance
~~~~~~~~~~~~~~~~

``make rc-fit`` (``scripts/rc_layers.tcl`` and ``scripts/rc_fit.py``) fits
each routed net's extracted capacitance as per-layer capacitance times its
routed length on that layer, over nets of 50 um or more:

.. list-table::
   :header-rows: 1

   * - fF/um (fits: sign-off's slow-corner extraction)
     - Metal2
     - Metal3
     - Metal4
     - Metal5
   * - platform's ``setRC.tcl``
     - 0.169
     - 0.183
     - 0.166
     - 0.086
   * - engine ``6_final`` (8,423 nets, median error 13%)
     - 0.144
     - 0.169
     - 0.140
     - 0.209
   * - top, build A (6,021 nets, median error 11%)
     - 0.192
     - 0.193
     - 0.235
     - 0.226
   * - top, build v2, clock nets (943 nets)
     - 0.184
     - 0.216
     - 0.188
     - 0.221

The top's long nets run in the channels and edge strips under the 6.5 um
TopMetal1 pairs, which is the likely reason that every layer there extracts
above the engine's figures; that was not measured separately. The flow's
estimates now use the top's own figures (``flow/stx_top/setRC.tcl``, in a
run-time copy of the platform): the fitted layer values, 0.209 fF/um for
signal wires before routing and 0.205 fF/um for clock wires.

Builds
~~~~~~

Each build ran on 8 threads with OR_SEED 7 from the same engine views. The
later builds restarted from the saved database of the stage before the
change (placement for v3, the clock tree for v1 and v2).

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Result
   * - A
     - restitch, platform figures
     - routed in 31 minutes; sign-off timing (top_final_timing): setup
       -0.953 ns (12 endpoints), hold +0.004 ns, 83 slew and 43
       capacitance pins over, 24 scan ports unbuffered; ``--only drc``
       (top_a_drc, 4 cores, 21 minutes): pass
   * - RC
     - engine's fit, Metal5 0.25
     - ``GRT-0232`` (routing congestion too high) in the antenna repair
       after global routing, 16 minutes in; routed again from the tree
       with that repair left to the router (40 minutes, one antenna miss
       left on ``res_data[185]``); sign-off timing (top_rc_timing): setup
       -0.654 ns, hold +0.006 ns, 0 slew and 4 capacitance pins
   * - F2
     - the top's fit, scan port buffers
     - first global route left one overflow on Metal3 (``GRT-0116``) at
       the north strip beside engine 2's north-east corner, in gcells that
       reach 3.15 um into the engine's unobstructed edge band
   * - F2, allowed
     - ``-allow_congestion``
     - the incremental route after ``repair_design`` ran 11 minutes in maze
       routing and stopped with ``GRT-0232``
   * - F3
     - no repairs after global routing
     - the incremental route of ``recover_power`` stopped with ``GRT-0116``
   * - v1
     - Metal3 0.15, Metal5 0.10 at global routing
     - first route 0 overflow; the incremental route after the setup and
       hold repairs had not ended after 14 minutes in maze routing; stopped
   * - v2
     - v1 without the repairs after global routing
     - routed, 0 router and 0 antenna violations; sign-off timing
       (top_v2_timing): setup -0.611 ns (4 endpoints), hold -0.153 ns (65
       endpoints, slow), 8 slew and 20 capacitance pins over
   * - v3
     - v2 with clock wires at 0.205 fF/um and a hold margin of 0.1 ns
       after the tree
     - 862 hold buffers after the tree (348 in v2), 14,854 violations
       after the router's first pass, five antenna rounds; sign-off timing
       and antenna (top_v3_timing): setup -1.315 ns, hold -0.015 ns, 103
       slew and 62 capacitance pins over, one antenna net (ratio 251 against
       200), clock checks failing

A fifth attempt ran the flow's repairs in a hook after global routing (v2's
tree, the repairs on global-route parasitics, legalization, then a fresh
global route in place of the incremental one). ``repair_design`` stopped at
once with ``EST-0104 inconsistent parasitics state``, twice, also after a
fresh global route ahead of it; the cause was not traced, and the hook was
not kept.

Build v2 is the top of record: ``flow/stx_top/config.mk`` now gives its
settings (the fitted figures in ``setRC.tcl``, ``pre_grt.tcl`` and
``SKIP_INCREMENTAL_REPAIR``). Two differences from the run as made: v2
restarted from the tree of a run whose placement had the same settings but
the antenna repair after global routing switched off (which only that step
reads), and its first global route had ``-allow_congestion``, which left no
overflow; the committed flow leaves that flag out. ``make -C flow/stx_top
finish`` on the committed settings (commit 35e3739, 8 threads, 29 minutes,
in a work folder of its own with the same engine views) then gave the same
``6_final.v`` and ``6_final.def`` byte for byte, and the same flow SPEF but
for its date line, so build v2 is what the repository builds.

The v2 setup misses are the prefix sums: ``u_prefix.square_first`` drives
the select of every running sum through four levels of ``sg13g2_buf_1``
fanout buffers (1.6 ns), and the capture registers sit behind
``u_prefix.u_sum_clock_gate``, 0.26 ns earlier than the launch register's
gate. The hold misses are scan-data paths between entries of
``u_collect.receive[0]`` behind different clock gates; in build A the
repairs after global routing had mended their kind, and v2 has none.

Sign-off of build v2
~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/stx_top.toml`` (6 cores, 31 minutes; run top_full)
ended::

    SIGNOFF FAIL stx_top (not signed off): 26 passed; failed: equiv, rtl; open: slack, electrical, record

``equiv`` and ``rtl`` failed only on their pending rows for the engines'
``scan_in`` pins, under which nothing failed any more; the rows were removed.
``drc`` passed 3 of 3 items (the deck ran 862 rules; the engines are black
boxes here, judged by their own run). A run with the rows removed and
``--record`` (10 cores, 35 minutes; run top_full_record) wrote the top's
figures to ``runs/signoff.csv`` and ended::

    SIGNOFF FAIL stx_top (not signed off): 28 passed; failed: record; open: slack, electrical; not applicable: frozen, rebuilt, faults

``record`` failed only on its own pending row, under which nothing failed
once the figures were written; the row was removed. No full run has been
made since, so the top's last verdict is the one above: not signed off,
with slack and electrical open.

.. list-table::
   :header-rows: 1

   * - Figure
     - Build v2 (top_full)
   * - setup, func and mbist, slow
     - -0.611 ns, 4 of 8,382 endpoints, -1.117 ns in all
   * - hold, worst corner
     - -0.153 ns (slow), 65 to 72 endpoints at each corner, -0.061 ns fast
   * - slew, capacitance pins over (slow)
     - 8 (antenna diodes at engine inputs, 3.75 ns against 2.507) and 20
       (``u_load.ld_wr_data`` registers, 385 fF against 300)
   * - power at the workload, IR drop
     - 136.9 mW, 0.559% (VDD; ``make ir-check-top``: 0.699% at 1.25 times)
   * - cells, cell area, wire
     - 16,088 standard cells, 389,970 um2, 1.53 m of signal wire
   * - DRC, LVS, antenna, router
     - pass, pass (with the engine's GDS), pass, 0 violations

Own scripts on build v2 (``build/signoff/verdicts``, with the engine's
``6_eco`` and its run engine_full):

- ``make supply-em-top``: pass, worst 0.874 of the bar on a VDD Metal1 rail
  in the spine at (1183.6, 1300.3); TopMetal2 0.29, TopVia2 0.13, the
  engines' TopMetal1 straps 0.17. ``make supply-em-engine``: pass.
- ``make ir-check-top`` and ``make ir-check-engine``: pass.
- ``make scan-shift-final``: 18 chains, 19,842 flops, pass.
- ``make four-state`` and ``make four-state-final``: pass.
- ``make trunk-check-engine``: pass (89 shapes). ``make trunk-check-top``:
  fail on 32 shapes of seven trunk nets (0.20 um Metal2 wires and Metal3 or
  Metal4 patches, and four Metal2 wires touching an engine's obstruction at
  its ``clk`` pin).
- ``make flat-timing``: fail; setup -0.906 ns at the slow corner in func
  and mbist (``u_prefix.sum_sky[15]``, the same paths as the top's own
  run), hold -0.200 ns slow and -0.090 ns fast at the same ``u_collect``
  scan-data endpoints. The script lists three endpoints a path group, and
  every listed miss is in the top's own logic; misses inside the engines
  were not counted separately. Its sessions warn that some nets of the
  top's SPEF named after the engine-input antenna diodes
  (``engine_diode_106`` and others) are not in the netlist; that was not
  traced.

A stricter copy of the kit's antenna deck, one that does not count a driver
that only a higher metal joins, was run on this GDS with the engines' GDS
merged (``klayout -b``, 13 minutes). It gave 214 markers against the limit
of 200: 162 in the top's own cell, 74 of them above a ratio of 220 and the
highest 370, and 52 in the engine's cell, 24 of them above 220 and the
highest 227. Sign-off's antenna check passes at both levels; the markers
were not traced to their nets or to the diodes beside the engines' pins,
and stay open in signoff/pending.

Unit regions and the 245 um spine
---------------------------------

The top was built again from synthesis on the RTL with the row-0 flag
copies and the per-engine load banks (commit 8e91422), with the engine's
abstract carrying its pins' antenna areas and without the diodes beside
the engines' inputs. ``flow/stx_top/regions.tcl`` gives each unit a region
of the spine for global placement (``make top-placed-picture``,
runs/pictures/top_placed.png) and ``release_regions.tcl`` drops the regions
before legalisation. Each run below kept everything of the one before it
unless the row says otherwise; all ran with 8 threads and OR_SEED 7.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Run
     - Change
     - Result
   * - r1
     - regions on the old RTL, timing-driven placement on
     - global placement stopped in the resizer with the regions
       (``RSZ-2008 buffering pin _13142_/Y: wire step options empty``), in
       its kept and in its virtual mode; without the regions it ran (r0).
       Timing-driven placement stays off. Region fences in legalisation
       pushed cells 209 um on average and up to 1,334 um out of the
       regions (``DPL-0400``), so the regions are released before it.
   * - r2
     - new RTL, 200 um spine, regions at 60% density
     - placed as planned; 1,143 hold buffers after the tree; the global
       route ran three rounds of 30 extra iterations and was stopped. Five
       iterations of a probe route left 2,167 overflows on 1,668 gcells,
       most at x = 1,450 to 1,650 um, where the west load banks meet the
       APB registers, and nets forced over engine 1.
   * - r3
     - spine 245 um (die 3,634.56 x 2,672.46 um, 9.71 mm2 against the
       9.73 mm2 goal), scan segments stitched by clock gate, ``scan_en``
       timed at 40 ns in the flow's constraints
     - at 50% region density the placer diverged (GPL-0307) twice, at 60%
       it converged; after the tree setup +0.204 ns against the 0.2 ns
       margin and 458 hold buffers. The probe route left 14 overflows and
       the full route none, but the incremental route after the repairs
       stopped with GRT-0232 after 10 minutes.
   * - r3s
     - r3 without the repairs after global routing
     - the antenna repair's incremental route stopped with GRT-0232 after
       15 minutes.
   * - r4
     - r3 with the repairs, and ``-allow_congestion`` on the incremental
       routes and on ``repair_antennas`` (pre_grt.tcl)
     - repairs at global route: setup +0.214 ns (margin 0.2), hold
       +0.006 ns; antenna repair: 153 violations, then 108 jumpers, 79
       diodes and no violation left.
   * - r4 (cont.)
     - detailed route at placement density 0.70
     - stopped improving at 244 violations (17,274, 8,085, 7,596, 956, 341,
       251, 244), every one between x = 1,606 and 1,647 um, where the west
       load banks, the APB registers and the trunk to the west engines'
       ``clk`` pins meet. The rows there were 85 to 95% full against 47% in
       the spine as a whole. Stopped.
   * - r5
     - placement density 0.55
     - after the tree setup +0.145 ns (2 endpoints inside the 0.2 ns
       margin), 1,042 hold buffers; after the repairs at global route
       +0.06 ns setup; the detailed route reached no violation (12,698,
       5,057, 4,648, 311, 16, 0) in 10 minutes, and the antenna repair after
       it found 63 violations and stopped at a trunk net held
       ``dont_touch`` (ODB-0373).
   * - r5b
     - r5 with the trunk nets released before detailed routing and a ratio
       margin of 30 on the antenna repair at global route (commit b88e2fa)
     - antenna repair after routing: 63 violations, 114 diodes, 7, 10
       diodes, none left; routed with no violation; GDS written.

Build r5b is the committed flow of commit b88e2fa, the one that the full
build (below) runs. Sign-off's timing and electrical checks on it
(``signoff run signoff/stx_top.toml -D results=... --only
timing,electrical``, run r5b_timing) gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Build v2 (top_full)
     - Build r5b (r5b_timing)
   * - setup, func and mbist, slow
     - -0.611 ns, 4 endpoints
     - -0.1765 ns, 21 of 9,553 endpoints, -1.25 ns in all
   * - hold, every mode, worst corner
     - -0.153 ns (slow), 65 to 72 endpoints
     - +0.077 ns (fast), met
   * - slew pins over (slow)
     - 8 (diodes beside engine inputs)
     - 4 (``_07286_/S`` 3.92 ns, ``_13065_/A`` 3.866 ns)
   * - capacitance pins over
     - 20 (``u_load.ld_wr_data``)
     - none
   * - fanout pins over
     - none
     - 5 clock buffers at 16 against 8

The setup misses are the link inputs: each ``disp_data`` bit crosses three
``sg13g2_dlygate4sd3_1`` hold cells (0.70 to 0.83 ns each at the slow
corner) between its port and ``u_link_rx.link_data``, which the hold repair
put there against the port's 0.0 ns minimum input delay, because the link
registers' clock arrives after the ports' reference register::

    5.6500    8.5433 v input external delay
    0.7534    9.3127 v hold4006/X (sg13g2_dlygate4sd3_1)
    0.8287   10.1413 v hold3160/X (sg13g2_dlygate4sd3_1)
    0.2059   10.3473 v input159/X (sg13g2_buf_1)
    0.7035   11.0508 v hold3161/X (sg13g2_dlygate4sd3_1)
             -0.1765   slack (VIOLATED)

The ``u_prefix`` sum paths of build v2 now pass, and no capacitance miss is
left on the load banks or on the sum registers (R20, R21, R22). The clock
gates' skew on the sum path was not changed by hand. The five fanout misses
are the first level of the tree builder on small trees (``tck`` and the
load banks' write gates), which the builder's cluster size of 8 does not
bind. ``make trunk-check-top`` on r5b fails on 31 shapes of six trunk nets
(32 on build v2), at the same places: narrow Metal2 at the trunk buffers
and at the engines' 0.2 um ``clk`` pins, and wires touching the engine's
obstruction beside that pin.

Post-route ECO on build r5b
---------------------------

The top's 6_final of build r5b is byte for byte the one of the full build
from a clean checkout (runs/signoff_build.rst; equal ``6_final.v`` and
``6_final.def``), so the ECO on r5b is the ECO of that build. The ECO used
to give each register that repair had resized its own master back, because
a resized clock sink moves its pin off the routed clock wire, and to put a
buffer beside it, which gave 17,000 router violations in the busy spine.
With ``ECO_CLOCK_SINKS=resize`` (``flow/common/eco.tcl``) a leaf clock net
whose sinks changed is routed again instead, and only the trunk nets keep
their sinks. On sign-off's extraction of r5b (run r5b_timing) it read::

    worst slack max -0.17
    worst slack min 0.08
    [INFO RSZ-0038] Inserted 43 buffers in 49 nets.
    [INFO RSZ-0051] Resized 168 instances: 168 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0033] No hold violations found.
    clock cells restored: 0
    worst slack max 0.30
    router violations: 0, open trunk stubs: 3, clock nets rewritten by the router: 12

It took 8 minutes on 6 threads. Three trunk points have no via of their own
net on their line to be joined to, and are left to sign-off's LVS.

The full sign-off run of the ECO's database (``signoff run
signoff/stx_top.toml -D results=... -D stage=6_eco``, run r5b_eco_full)
met setup and hold in every mode and corner, but failed routing and LVS::

    fail opens: 2 of 17311 signal nets open: clock_trunk_root_net (...), clock_trunk_spine_net (...)
    fail rules/Short/Metal2: 3 ...: clock_trunk_engine1_net and inst:u_engine1 at 1991.850 1213.380 um
    fail opens: 2 opens: clock_trunk_spine_net is in 3 pieces, ... clock_trunk_root_net is in 2 pieces

The router rewrote 12 clock nets that the ECO had not touched, trunk nets
among them, and left the trunk open at the three points that
``mend_trunk_stubs`` could not join. The electrical misses stayed: the same
4 slew pins (the net of the ``scan_mode`` port buffer), 5 clock-fanout pins,
and one new capacitance pin (``fanout4580/X``, 306.8 fF). The ECO therefore
stays out of ``make signoff``; holding the trunk nets during its route is
the open step.

Slew and fanout after the full build
------------------------------------

The 4 slew pins of the full build are the net of the ``scan_mode`` port
buffer, which runs from the south edge to the spine. The functional
constraints hold ``scan_mode`` by case analysis, so the flow's repair never
saw the net, while sign-off judges its slew in every mode. The 5 fanout pins
are the tree builder's first level on five small trees (``tck`` and the four
load banks' write gates), at 16 loads against 8.

Build r7 left ``scan_mode`` free in the flow's constraints
(``constraints/stx_top/flow.sdc``) and split the loads of each clock buffer
over the limit into groups of 8 behind buffers of their own, after the trunk
balance in ``post_cts.tcl``. Its sign-off timing and electrical run
(r7_timing) had no slew and no fanout miss, but the split buffers delayed
those trees against the engines' balance::

    fail hold/func/fast_1p32V_m40C: -0.066187 ns, u_load.engine_load[3].settings_penalty[39]$_DFF_PN0_/Q to u_engine3/cfg_penalty[39]; 35 of 9535 endpoints miss
    fail setup/func/slow_1p08V_125C: -0.21541 ns, disp_data[12] to u_link_rx.link_data[12]$_DFF_PN0_/D; 33 of 9552 endpoints miss
    fail port_skew/func/slow_1p08V_125C/clk_core: 0.60282 ns (at most 0.5)

Build r8 moved the split ahead of the trunk balance (``trunk.tcl``), so that
the engines would be balanced against the split trees, on r7's placement.
Its run r8_timing had no fanout miss and 2 slew pins just over (2.541 ns
against 2.507 ns), but the same hold misses at the engines' ``cfg`` inputs
(-0.059 ns fast, 30 endpoints), a scan-data hold miss of -0.084 ns at the
slow corner, setup -0.250 ns on 32 link inputs and port skew 0.606 ns
against 0.5 ns (``u_prefix.square[10]`` 0.6 ns ahead of the mean). Neither
build is better than the full build's as a whole, so neither change was
kept; both stay open with these figures. That the hold and skew misses come
with r7's placement, whose repair saw the ``scan_mode`` net, and not with
the split itself, is not shown.

The link inputs' hold cells come from the repairs after the tree and after
global routing, which saw ``disp_data`` to ``u_link_rx.link_data`` as
hold-critical (+0.006 ns after repair at global route in r4 and r5). In the
full build's sign-off run no link input is among the 20 worst hold paths of
any corner, while the same paths miss setup, so the flow's repair and
sign-off do not agree on these ports' hold. Their port budgets count from
different registers: the flow's constraints after the tree (``4_cts.sdc``)
from ``u_reduce.scale_factor[6]/CLK``, the register nearest the mean
arrival when ``post_cts.tcl`` read them, and sign-off from
``u_collect.receive[0].entry[1][9]/CLK``, the one nearest the mean of the
routed top::

    set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_reduce.scale_factor[6]$_DFF_PN0_/CLK}] [get_ports {disp_data[0]}]
    set_input_delay 0.000000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_collect.receive[0].entry[1][9]$_DFF_PN0_/CLK}] [get_ports {disp_data[0]}]

The difference of the two arrivals was not measured. Build r9 read the
constraints again before global routing (r5's placement and tree): the
reference became ``u_prefix.prefix_row[0]/CLK``, still not sign-off's, and
the hold repair at global route again worked on the link inputs (334 to 356
endpoints, 38 hold buffers, worst -0.026 ns at ``u_link_rx.link_data[40]``).
The arrivals that choose the reference differ between the flow's estimates
and sign-off's extraction, so the budget's reference is not yet stable
across the flow; r9 was stopped at global route.
