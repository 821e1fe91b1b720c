The derived engine core and the top's port-register clock
==========================================================

Release 1.2 filled its engine core to 50.76% against the specification's
52%, because the clock gating had cut the engine's cells after the core was
sized. The core was derived again for 52% at 1.5:1 (1,747.2 x 1,164.24 um,
die 1,756.8 x 1,171.8 um), and the top's die follows it (3,588.48 x
2,642.22 um, engines 2x2 round the spine, 24 um channels, supply taps at x
598.08, 1,794.24 and 2,990.40 um on its TopMetal2 straps). Build core52b
(runs/power.rst) signed the engine off at 52.1%, but its top failed port
skew (0.553 ns against 0.5 at ``u_link_rx.link_data[99]``) and set up by
only +0.150 ns. This record covers the causes, the fixes, the runs that
decided them and the release build 1.3 (build rel14).

Causes in build core52b
-----------------------

Both failures came from the core clock's register tree. The tree builder
builds each tree from its clock port, and its delay chain for the free
registers (``delaybuf_21`` to ``delaybuf_26``) started by the ``clk`` pin
at the south edge. ``trunk.tcl`` moves the first load of the spine buffer
beside it, but ``delaybuf_22`` and ``delaybuf_23`` stayed at y = 11 and 15 um,
so that branch ran 1.3 mm down the channel and back, while the gated
branches started in the spine. A probe of core52b's sign-off arrivals
(``sta.tsv``) grouped by clock source::

    clock_trunk_spine (free)       679 registers, mean 2.951 ns
    u_load settings gate           372 registers, mean 2.362 ns
    u_reduce gate                  175 registers, mean 2.291 ns
    all of clk_core               3971 registers, mean 2.573 ns

Every port register of the core clock sits on the free branch, so the
whole group stood about 0.38 ns after the mean, and the latest, on a leaf
whose buffer was 271 um away among scoring registers, reached 0.553 ns. The
worst setup path launched from the late free branch (``u_collect.current[1]``
at 3.174 ns) into a gated register (``u_collect.record_data[43]`` at 2.403
ns), and the worst hold path (+0.030 ns) ran the other way.

The engine's hold, +0.037 ns at the fast corner (``write_data[67]`` into
``u_prefix_c`` ``A_DIN[3]``), came from its post-route ECO. The ECO's slew
repair had rebuilt that SRAM input's net, which the ECO times without its
wire, and the SRAM's hold time follows the input slew: 0.278 ns in the ECO's
session, 0.293 ns on sign-off's extraction of the result.

Fixes
-----

- ``flow/stx_top/trunk.tcl`` moves every buffer of the one-load chain behind
  a spine buffer beside it, not only the first (commit d41cf24).
- The port registers of the west link (``disp_*``), the east stream
  (``stx_*``) and the north APB (``apb_*``), found through logic from their
  ports, and the other sinks of the leaves that drive them are grouped
  again: port registers in eights along the edge, the rest in eights by
  position, each group on one of those leaves moved to its centre. A leaf
  keeps its parent, so the tree's depth and fanouts stay as built. The
  flow lists the registers in ``port_registers.tsv``.
- A clock buffer more than 500 um from its branch driver gets a repeater
  halfway (``post_cts.tcl``). Build dev1 had one leaf 1,160 um down the
  spine, whose 454 fF branch gave a register beside the driver 154 ps of
  clock slew at the typical corner (limit 150) and held a gated launch into
  the far leaf to +0.030 ns.
- The engine's ECO gives the SRAM clock pins 0.15 ns of hold uncertainty
  for its hold repair, against the SDC's 0.05 (commit 8b046e8).
- The top repairs capacitance with a margin of 30% (commit d8e505b), after
  ``u_settings.settings[57]``'s net to the four load banks read 301.7 fF
  at sign-off against 300, where global routing had estimated 230 fF.

Runs
----

Builds dev1, x1 and x2 took core52b's engine up to its ``6_final`` (the
engine's flow and settings are unchanged since then, so a clean build
makes the same database) and ran the rest from there.

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Result
   * - dev1
     - the chain move and port leaves; top from synthesis on core52b's
       engine views
     - at global route with the top's fitted wire figures: setup +0.311 ->
       +0.501 ns, hold +0.059 -> +0.091 ns, core port registers within 0.519
       -> 0.132 ns of the mean, APB 0.346 -> 0.069 ns (core52b's 5_1_grt
       against dev1's); routed, sign-off timing: setup +0.363 ns, port skew
       0.216 ns (core) and 0.065 ns (APB), but hold +0.030 ns and clock
       slew 154 ps at ``u_load.ld_col_valid[2]`` (failed)
   * - eco1
     - engine ECO with a global hold margin of 0.09 ns
     - 325 hold buffers; sign-off hold +0.029 ns on the same SRAM input
       (failed: the margin did not reach the path)
   * - eco2, eco4
     - SRAM clock pins at 0.15 ns of hold uncertainty in the ECO, margin 0.06
     - 179 hold buffers; sign-off setup +0.238 ns, hold +0.058 ns; eco4
       repeated eco2 to the last digit
   * - eco3
     - eco2 and a diode beside every gate on an engine input, for the
       stricter antenna probe's markers
     - setup +0.187 ns, hold +0.046 ns and an SRAM output at 64.88 fF
       against 64 (failed; the diodes were left out)
   * - x1
     - the branch repeaters; engine through eco4, its views, top from
       synthesis; full sign-off of both levels with ``--record``
     - engine SIGNOFF PASS (52.15%, setup +0.238 ns, hold +0.058 ns, 37.273
       mW); top setup +0.657 ns, hold +0.110 ns, port skew 0.186 ns, clock
       slew 93 ps, but SIGNOFF FAIL on one capacitance (301.7 fF against 300)
   * - x2
     - capacitance margin 30%; top from synthesis; top_full with
       ``--record``
     - SIGNOFF PASS, 31 passed; setup +0.732 ns, hold +0.116 ns; core
       port skew 0.201 ns, APB 0.046 ns; 158.67 mW; ``make ir-check-top``
       0.640% (0.801% at 1.25 times), ``make supply-em-top`` passed

The records in ``runs/signoff.csv`` and the fault cases were renewed from
x1's engine_full and x2's top_full (commit 6935d72), and the release build
was made from that commit.

Release build 1.3
-----------------

Build rel14 is ``make -j2 signoff`` of commit 6935d72 from a clean
checkout (runs/signoff_build.rst). Both levels gave SIGNOFF PASS, the
release runs too, and every own script passed. Release 1.2 is build rel13
on the first outline, core52b the derived outline before the fixes.

.. list-table::
   :header-rows: 1

   * - Figure
     - rel13 (1.2)
     - core52b
     - rel14 (1.3)
   * - engine utilization with the macros
     - 50.76%
     - 52.09%
     - 52.15%
   * - engine core; top die
     - 1,770.24 x 1,179.36; 3,634.56 x 2,672.46 um
     - 1,747.2 x 1,164.24; 3,588.48 x 2,642.22 um
     - as core52b
   * - channels between the engines
     - 24 um
     - 24 um
     - 24 um
   * - port skew at the slow corner, core clock (limit 0.5 ns)
     - 0.393 ns (``link_data[104]``)
     - 0.553 ns (``link_data[99]``, failed)
     - 0.194 ns (``u_reduce.total_sum[0]``)
   * - port skew at the slow corner, APB (limit 0.6 ns)
     - 0.447 ns
     - 0.367 ns
     - 0.050 ns
   * - setup at the slow corner: engine, top
     - +0.256, +0.407 ns
     - +0.227, +0.150 ns
     - +0.238, +0.726 ns
   * - hold at the fast corner: engine, top
     - +0.058, +0.057 ns
     - +0.037, +0.030 ns
     - +0.058, +0.115 ns
   * - power: engine (urban), top (workload)
     - 36.999, 157.16 mW
     - 37.274, 158.44 mW
     - 37.273, 158.67 mW
   * - top static IR drop (at 1.25 times)
     - 0.587% (0.734%)
     - 0.632% (0.790%)
     - 0.641% (0.801%)
   * - supply EM, worst of the bar: top, TopMetal2 taps, engine
     - 0.529, 0.333, 0.465
     - 0.504, 0.271, not read
     - 0.569, 0.272, 0.415
   * - wire length: engine, top
     - 1.696, 1.827 m
     - 1.682, 1.817 m
     - 1.683, 1.787 m
   * - placed cells: engine, top
     - 31,211; 16,734
     - 31,242; 16,637
     - 31,318; 16,465

The port skew of each edge interface, from top_full's clock arrivals and
the port registers that the flow listed (``python3
scripts/port_skew_edges.py`` on rel14)::

    | Edge  | Clock    | Corner | Registers | Worst from the mean (ns) | Limit | Margin |
    | west  | clk_core | slow   | 130       | 0.076                    | 0.500 | 0.424  |
    | east  | clk_core | slow   | 64        | 0.036                    | 0.500 | 0.464  |
    | north | clk_apb  | slow   | 165       | 0.050                    | 0.600 | 0.550  |
    | west  | clk_core | fast   | 130       | 0.037                    | 0.500 | 0.463  |
    | east  | clk_core | fast   | 64        | 0.017                    | 0.500 | 0.483  |
    | north | clk_apb  | fast   | 165       | 0.015                    | 0.600 | 0.585  |

The core clock's worst, 0.194 ns, is at port registers outside these three
interfaces (the reduction and loader registers behind other ports), so
every group that sign-off covers has at least 0.306 ns of room, against
the 0.107 ns that release 1.2 had at the link.

Not checked or not settled: the top of rel14 is close to build x2's but
not equal (setup +0.726 against +0.732 ns), so the top's flow did not
repeat exactly between the two builds. The per-edge figures come from a
report script, not from a check of sign-off's. The stricter antenna probe
still marks 13 gates of rel14 (runs/antenna_strict.rst).

The routed pictures of rel14 are runs/pictures/top_routed.png and
runs/pictures/engine_routed.png, and the placed top, cells by unit,
runs/pictures/top_placed.png.
