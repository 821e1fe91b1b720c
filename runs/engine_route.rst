Engine clock tree and routing
=============================

``make -C flow/stx_engine finish`` on the working tree after commit 856f029
(8 threads, OR_SEED 1), from synthesis through scan stitching, clock tree,
global and detailed routing, fill and GDS. The views for
the top were written with ``make -C flow/stx_top abstract`` from
``6_final.odb`` and its SPEF, and the engine was signed off with ``signoff
run signoff/stx_engine.toml`` (with ``patience = 3``).

Scan chains
-----------

Scan flops are replaced before the grid (``floorplan.tcl``) and stitched by
``scan_chains.tcl`` after the placement without pins. Each of the four chains
takes one strip of the core, runs south through its west half and back north
through its east half, and is stitched in bands of 30 um. The global
placement check traces every chain from ``scan_in`` to ``scan_out``:

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Last flop
   * - 0
     - 1,004
     - ``u_mbist.issued_expected``
   * - 1
     - 1,005
     - ``u_pass.bypass_entry[3].cost[14]``
   * - 2
     - 1,005
     - ``u_mbist.path_data[44]``
   * - 3
     - 1,005
     - ``u_mbist.bist_addr[6]``

::

    CHECK PASS sdc names, constrained endpoints, scan chains of 1004 1005 1005 1005 flops, 5 macros, supply pins

The check no longer skips open scan pins. On the placement from before the
chains it fails::

    CHECK FAIL check_setup: Warning: There are 8038 unconstrained endpoints. ...
    CHECK FAIL scan chain 0 does not reach scan_out[0] after 0 flops

Flow constraints
----------------

The flow reads ``constraints/stx_engine/flow.sdc``, which is the functional
SDC with ``scan_en`` left free, so that shift paths into ``SCD`` get hold
repair. The first placement also left ``scan_mode`` free and timed
``scan_en`` at the core period. Setup repair then chased the 4,035 scan
enable pins and the reset bypass::

    [INFO RSZ-0094] Found 8448 endpoints with setup violations.
    [WARNING RSZ-0062] Unable to repair all setup violations.

and the placement ended at -0.30 ns. A false path from the two ports left
the enable pins unconstrained, which the placement check refused::

    CHECK FAIL check_setup: Warning: There are 4035 unconstrained endpoints. {bist_busy$_DFF_PN0_/SCE} ...

Paths from ``scan_en`` now get four core periods, since shift runs at 40 ns,
and ``scan_mode`` stays low. With ``scan_mode`` free, the functional bound
of 3.48 ns on ``rst_n`` reached every flop through the bypass. After the
tree the port's delay counts from the registers' mean arrival (2.3 ns at the
slow corner), and the tree's repair was stopped while still at::

    -1.651 | -3.0 | -5771.1 | 4084 | u_pass.u_finish...value[15]$_DFF_PN0_/RESET_B

The bypass is timed only in shift mode, against 16 ns, where a trial tree
left 6.6 ns.

Clock tree
----------

``pre_cts.tcl`` takes the 16 SRAM clock pins off the clock net before the
tree is built (``CTS_CLUSTER_SIZE`` 8, ``CTS_BUF_DISTANCE`` 100 um).
``post_cts.tcl`` then gives each macro a ``sg13g2_buf_8`` at its clock pins,
fed from the ungated tree net whose arrival best leaves the macro 0.5 ns
ahead of the registers' mean at the slow corner. It puts the trunk net on
the ``clock_trunk`` rule (0.40 um wide with 0.42 um spacing on Metal2 to
Metal5), reads the SDC again with the tree built and repairs setup and hold
at both corners with a hold margin of 0.05 ns. ``reports/trunk_nets.txt``::

    net                      rule         loads
    clk                      clock_trunk  delaybuf_41_clk_core clkbuf_0_clk

Clock arrival in ns on the routed engine with the extracted SPEF, late at the
slow corner and early at the fast one:

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers min / mean / max
     - ``prefix_a``
     - ``prefix_b``
     - ``prefix_c``
     - ``path_cost``
     - ``backptr``
   * - slow
     - 2.140 / 2.462 / 2.775
     - 1.789
     - 1.754
     - 1.886
     - 1.991
     - 1.906
   * - fast
     - 0.899 / 1.027 / 1.150
     - 0.786
     - 0.769
     - 0.783
     - 0.808
     - 0.794

The macros are clocked 0.47 to 0.71 ns ahead of the registers' mean at the
slow corner and 0.22 to 0.26 ns at the fast one, where every delay is about
half. The registers spread over 0.64 ns (slow) and 0.25 ns (fast). After the
tree, with placement parasitics, they read 2.264 / 2.572 / 2.873 ns (slow)
and 0.991 / 1.118 / 1.316 ns (fast).

SRAM paths after the tree (R11)
-------------------------------

``make -C flow/stx_engine sram_report``, worst slack in ns with placement
parasitics after the repair that follows the tree:

.. list-table::
   :header-rows: 1

   * - Macro
     - Read, slow
     - Read, fast
     - Setup, slow
     - Hold, slow
     - Hold, fast
   * - ``prefix_a``
     - 0.165
     - 5.184
     - 2.736
     - 0.496
     - 0.102
   * - ``prefix_b``
     - 0.945
     - 5.596
     - 0.514
     - 0.544
     - 0.118
   * - ``prefix_c``
     - 1.144
     - 5.736
     - 0.468
     - 0.178
     - 0.065
   * - ``path_cost``
     - 2.461
     - 6.265
     - 0.426
     - -0.007
     - 0.038
   * - ``backptr``
     - 1.608
     - 5.965
     - 0.374
     - 0.122
     - 0.087

Against placement, the early clock gave the ``prefix_a`` read path another
0.12 ns, and the input hold misses of up to -0.63 ns became passes at the
fast corner.

Routing
-------

Global routing on Metal2 to Metal5 with the layer adjustments of
``flow/common/fastroute.tcl`` had no overflow::

    Total          1120932        235178           20.98%             0 /  0 /  0

Antenna repair after global routing found 124 violations, added 66 jumpers
and then 94 diodes, and left none. Detailed routing went from 7,538
violations to none in five passes, and two more rounds of antenna repair
(10 nets, then 1) ended clean as well.

Post-route repair
-----------------

The routed engine misses setup by 0.21 ns in the flow and by 0.65 ns at
sign-off, where the slow corner takes 12% more capacitance. The worst paths
run from ``u_pass.row7[0]`` to the transition registers through a
``sg13g2_buf_1`` with a 0.76 ns slew, which the global-route estimate had
passed at +0.02 ns. Hold misses by 0.08 ns at sign-off on ``path_cost`` data
inputs, at the slow corner.

A variant with setup and hold margins of 0.25 and 0.15 ns from the tree on
reached only +0.11 ns at global route, for 1,236 hold buffers and 2.8% more
cell area, and was not routed.

A post-route repair ahead of fill was tried as a flow hook. It extracted the
routed engine in a separate openroad session, repaired slew, capacitance,
setup (margin 0.45 ns) and hold on those parasitics, and routed the 1,028
nets whose cells had changed or moved. Extraction in the flow's own session
had rewritten the router's wires::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(25.82, 223.44) end=(25.92, 225.54), layer Metal2 on net net390

The repaired engine read +0.18 ns in the flow and -0.20 ns at sign-off
(15 endpoints), with one slew miss left (0.62 ns against 0.60 ns). But the
second detailed route, which the router finished with no violation, left
the trunk net open, although its cells had not moved and its wires had not
been removed::

    fail opens: 1 of 32476 signal nets open: clk (clkbuf_0_clk/A on Metal1 at 1361.570 720.295 um does not reach port clk)
    fail rules/Min_Area/Metal4: 1 in .../routing/violations.txt: clk at 1548.480 1136.100 um

The hook was therefore taken out again, and the database below is the one
routed without it. The repair is worth having once the changed nets can be
routed without disturbing the trunk.

Figures
-------

Setup at the slow corner and hold at the fast corner, with the flow SDC.
Placement and tree use placement parasitics, global route its own estimate,
and the routed stages OpenRCX's nominal SPEF. Utilization counts cells and
macros over the core. Clock figures are the registers' spread around their
mean, with the spread in parentheses, slow then fast.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Cells
     - Utilization
     - WNS / TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Antenna
     - Clock (ns)
   * - placement
     - 4 min
     - 30,351
     - 49.2%
     - 0.00 / 0.00
     - -0.25 (ideal clocks)
     -  
     -  
     -  
     -  
   * - clock tree
     - 2 min
     - 31,975
     - 52.0%
     - -0.05 / -0.05
     - 0.003
     -  
     -  
     -  
     - 2.57 (0.61), 1.12 (0.33)
   * - global route
     - 4 min
     - 32,237
     - 52.0%
     - 0.02 / 0.00
     - 0.04
     - 0
     -  
     - 0 (94 diodes)
     - not measured
   * - detailed route and final
     - 21 min
     - 32,259
     - 52.0%
     - -0.21 / -2.17
     - -0.016
     -  
     - 0
     - 0
     - 2.46 (0.64), 1.03 (0.25)

Sign-off
--------

``signoff run`` on the routed database took 27 minutes (4 cores) and ended
with ``SIGNOFF FAIL``. Of 34 checks, 25 passed, among them drc, lvs,
routing, antenna, grid, ir, clocks, equiv and gatesim, and 4 were not
applicable. The failing items:

.. list-table::
   :header-rows: 1

   * - Check
     - Item
     - Figure
   * - slack
     - setup, func and mbist, slow
     - -0.648 ns, 75 of 8,553 endpoints, -25.57 ns in all
   * - slack
     - hold, every mode, slow
     - -0.077 ns at ``u_path_cost.u_macro/A_DIN[7]``, 2 endpoints
   * - slack
     - hold, every mode, typical and fast
     - -0.035 ns at the same pin, 1 and 3 endpoints
   * - electrical
     - slew, every mode, slow
     - 0.676 ns against 0.595 ns at ``u_path_cost.u_macro/A_DIN[30]``, 3 pins
   * - electrical
     - capacitance, every mode, slow
     - 310.4 fF against 300 fF at ``input788/X``
   * - structure
     - constant outputs
     - ``res_data[9:0]`` not listed
   * - crossings
     - unlisted, func and mbist
     - ``rst_n`` to ``u_reset_sync`` without an entry
   * - record
     - run
     - no row for ``stx_engine`` in ``runs/signoff.csv``

The configuration has since gained the constant outputs and the reset
crossing, and both checks passed on the database of the post-route repair.
Figures of the run: 546,300 um2 of cells, 1,722 mm of wire, 31.7 mW.


Not run or not checked
----------------------

The variant with larger repair margins was judged at global route and not
routed. The sign-off run on the database of the post-route repair was
stopped once the open trunk showed, so its drc, lvs and later checks did not
run. Clock skew was not measured at global route, and the SRAM report was
not repeated on the routed engine, whose SRAM paths sign-off times. The
density rules of the DRC deck were not run. Power comes from a workload
without cell delays.

.. image:: pictures/engine_routed.png

Post-route ECO
--------------

``make -C flow/stx_engine eco`` repairs the routed engine as a stage of its
own. ``eco.tcl`` reads ``6_final.odb`` with sign-off's slow and fast SPEFs
(``read_spef -corner``) and ``func.sdc`` with the tree built, so that it
starts from sign-off's own figures (-0.65 ns setup, -0.08 ns hold). The
clock nets are set dont_touch, and a clock sink that the repair resizes gets
its master back. Fillers are removed, slew and capacitance are repaired with
margins of 15%, then setup (margin 0.1 ns) and hold (margin 0.06 ns).
Unchanged cells are locked around ``detailed_placement``, only nets whose
pins changed or moved lose their wires, and global routing, detailed routing,
antenna repair, fill and ``global_connect`` follow. The stage writes
``6_eco.odb``, ``.def`` and ``.v``, and streams ``6_eco.gds`` from the DEF::

    [INFO RSZ-0038] Inserted 13 buffers in 16 nets.
    [INFO RSZ-0051] Resized 15 instances: 15 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 220 hold buffers.
    nets with destroyed wires: 272
    [INFO DRT-0199]   Number of violations = 0.
    [INFO GRT-0015] Inserted 1 diodes.
    [INFO ANT-0002] Found 0 net violations.

The router rewrote parts of 85 clock nets whose wires had not been removed,
``clk`` among them, and it wrote one Metal4 segment of the trunk back as a
single point at (1548.48, 1058.40) um. The Via3 at (1548.48, 1136.10) um then
landed on nothing, which is the open trunk and the Metal4 minimum-area
marker of the earlier hook. The router counted no violation, but
``drt::check_drc`` on the written database finds it::

    violation type: Min Area
        srcs: net:clk
        bbox = (1548.3800, 1135.9550) - (1548.5800, 1136.2450) on Layer Metal4

After routing, ``eco.tcl`` therefore decodes every clock net with a
non-default rule, joins each single-point path to the nearest via of the same
net along the layer's direction, and runs ``drt::check_drc`` around the
patch, which then reports no marker::

    trunk stub on clk joined: Metal4 1548480 1058400 to 1548480 1136100
    markers around the joined stub: 0

``signoff run`` on ``6_eco.odb`` took about 30 minutes and ended with
``SIGNOFF FAIL``. Of 34 checks, 27 passed, among them drc, lvs, routing and
antenna, so no net is open. Hold (+0.053 ns) and capacitance pass, and their
pending rows now fail because nothing is left under them. Setup and one slew
limit still fail at the slow corner::

    fail setup/func/slow_1p08V_125C: -0.11256 ns (at least 0), half$_DFFE_PN1P_/Q to u_pass.u_finish.u_transition.from_label[1].to_label[2].value[0]$_DFF_PN0_/D; 3 of 8553 endpoints miss, by 0.1617 ns in all
    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_path_cost.u_macro/A_MEN 0.6111 ns (at most 0.5952)

Cell area rose from 546,300 to 550,030 um2 and wire from 1,722 to 1,727 mm,
and power stayed at 31.7 mW.

The session read +0.104 ns at the endpoint where sign-off now reads
-0.113 ns. It timed the nets that the repair changed without wire parasitics
(``EST-0027``), which is the likely cause, although this was not traced net
by net.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off on ``6_final``
     - ECO session
     - Sign-off on ``6_eco``
   * - Setup, func and mbist, slow (ns)
     - -0.648, 75 endpoints
     - 0.104
     - -0.113, 3 endpoints
   * - Hold, slow / typical and fast (ns)
     - -0.077 / -0.035
     - 0.060
     - 0.053
   * - Slew, slow
     - 0.676 ns, 3 pins
     - 
     - 0.611 ns at ``u_path_cost.u_macro/A_MEN``
   * - Capacitance, slow
     - 310.4 fF at ``input788/X``
     - 
     - pass
   * - Opens
     - none
     - 
     - none
   * - Cells added
     - 
     - 234 (13 + 220 buffers, 1 diode)
     - 

The worst path left runs from ``half`` through ``_42934_`` (an
``sg13g2_o21ai_1`` that drives 74 fF with a 1.13 ns slew) to
``u_pass.u_finish.u_transition.from_label[1].to_label[2].value[0]``. A second
round on the new sign-off parasitics, with the changed nets estimated from
their routes, is the next step.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

The repair and both detailed routes ran twice with the same counts. The
second run stopped at the DRC call around the patch, so the joined stub, its
DRC check and the database were written from the first run's routed database
by the same code in a session of their own. ``eco.tcl`` has not run in one
piece since. The stub mending has met this one case only. The ``eco`` target
reads the SPEFs in ``build/signoff/engine_full``, which the sign-off run on
``6_eco`` has replaced, so a rerun repairs on the ECO's own parasitics.

Rebuild and second ECO
----------------------

The engine was built again from a clean ``build/`` with ``make -C
flow/stx_engine finish`` (8 threads, OR_SEED 1) at commit 913fc5f. The flow
took 32 minutes and gave the same ``6_final`` as before (flow -0.21 ns and
-2.17 ns, sign-off timing -0.648 ns setup and -0.077 ns hold), so the run is
repeatable. ``signoff run -D stage=6_final --only timing`` took 2.5 minutes
and gave the parasitics that the ECO reads.

The first ECO round had left the session 0.22 ns better than sign-off on the
repaired paths, because nets that the repair changes are timed without wire
parasitics (``EST-0027``). The ECO now repairs setup to a margin of 0.3 ns
and slew to a margin of 25%. With those margins alone the timing group on
the new ``6_eco`` read +0.017 ns setup and one slew miss::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_path_cost.u_macro/A_MEN 0.5965 ns (at most 0.5952)

The pin is driven by an ``sg13g2_nand2_1`` on a 27 fF net, which
``repair_design`` had left at 0.595 ns. The ECO therefore gives every driver
of an SRAM input above 85% of the 0.595 ns limit the next drive strength
before the setup repair::

    macro input u_path_cost.u_macro/A_MEN at 0.595 ns: _52799_ from sg13g2_nand2_1 to sg13g2_nand2_2
    [INFO RSZ-0051] Resized 25 instances: 25 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 222 hold buffers.
    nets with destroyed wires: 304
    router violations: 0, open trunk stubs: 0, clock nets rewritten by the router: 85

The ECO took 10 minutes on 8 threads. ``signoff run signoff/stx_engine.toml
--record`` on the new ``6_eco`` (6 cores, 24 minutes) ended::

    SIGNOFF PASS stx_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off on ``6_final``
     - First ECO
     - Second ECO
   * - setup, func and mbist, slow (ns)
     - -0.648
     - -0.113
     - +0.016
   * - hold, worst corner (ns)
     - -0.077
     - +0.053
     - +0.054
   * - slew and capacitance misses
     - 3 and 1
     - 1 and 0
     - 0 and 0
   * - cell area (um2)
     - 546,300
     - 550,030
     - 550,195
   * - power, bench run ``onerow`` (mW)
     - 31.7
     - 31.7
     - 31.7
   * - static IR drop
     - 
     - 0.047%
     - 0.047%
   * - DRC, LVS
     - 0, pass
     - 0, pass
     - 0, pass

``make supply-em-engine`` on that run found the worst segment at 0.50 of
the bar (a Metal1 rail), ``make ir-check-engine`` 0.059% at 1.25 times the
power, and ``make trunk-check-engine`` measured the trunk net ``clk`` at
0.400 um wide on Metal3 and at least 0.495 um from other shapes, against
0.400 um and 0.420 um. The figures are in ``runs/signoff.csv``. The DRC
deck's density rules were not run.
