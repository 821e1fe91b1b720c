Supply EM and static drop
=========================

``make em-ir-report`` reads each level's full sign-off run and writes, for
each rail, the worst grid segment and via group on every layer, the static
drop against the level's share of the supply budget, the current through
each feed point and a drop map (``build/em_ir/LEVEL_NET.rst`` and
``LEVEL_NET_drop.png``). The EM figures come from ``scripts/supply_em.tcl``
and the drop from ``scripts/ir_check.py``, so they are the figures of
``make supply-em`` and ``make ir-check``. Supply EM is judged at 1.25 times
the workload's current against 35% of the technology LEF's DC limit (ratio
1.0 is the bar). Static drop scales with the current, so the level's share of
1% at 1.25 times the power is 0.8% at the workload, the ``ir_drop_pct`` of
each level's limits.

Peak workload
-------------

In the release build 1.1 from a clean checkout (runs/signoff_build.rst) the
engine takes 52.19 mW, its power while busy in the bench run ``urban``,
which replays what one engine receives in the top's workload
(runs/engine_power.rst). The top's run takes 219.22 mW on its bench run
``workload``, in which all four engines are busy on two columns each of the
dense urban scene at full input rate, with each engine at 52.19 mW.
``make em-ir-report`` on those runs (engine_full and top_full of that build)
gave, for the top:

.. list-table::
   :header-rows: 1

   * - Figure
     - VDD
     - VSS
   * - worst segment, ratio at 1.25 times (layer)
     - 0.6800 (Metal1 rail at 1415.93, 1338.12 um)
     - 0.5441 (Metal1 rail at 2077.97, 1341.90 um)
   * - worst TopMetal2, TopVia2
     - 0.3900, 0.2063
     - 0.4636, 0.1857
   * - engines' TopMetal1 straps
     - 0.2706
     - 0.2254
   * - static drop at the workload (at 1.25 times, share 1%)
     - 0.7788% (0.9734%)
     - 0.7606% (0.9507%)
   * - tap currents, mA (south west, middle, east; north west, middle, east)
     - 28.48, 32.18, 28.34, 30.61, 32.65, 30.43 (182.7 in all)
     - 27.48, 33.85, 27.43, 29.48, 35.01, 29.44 (182.7 in all)

Both worst segments lie on Metal1 rails in the spine, and the worst drop
is at ``clkbuf_4_0_0_clk_regs`` (VDD) and ``clkbuf_4_1_0_clk_regs`` (VSS). For the engine the worst segments are Metal1
rails at 0.5252 (VDD) and 0.5200 (VSS), and the static drop is 0.0533% and
0.0588% at 52.19 mW, as in the release build 1.0. The drop maps in
runs/pictures are of the release build 1.1.

The release build 1.0 (commit e463a38) gave, for the top at 219.41 mW:
worst segment 0.4719 (VDD) and 0.6080 (VSS, a Metal1 rail at 3196.76,
1288.98 um), TopMetal2 0.3902 and 0.4641, static drop 0.7854% and 0.7661%.
The full build at 20be578 gave, at 219.6 mW: worst segment 0.4259 (VDD) and
0.4645 (VSS), static drop 0.7817% and 0.7641%.

The tables below are of the earlier runs, build v2's top_full at 136.9 mW
with each engine at 31.72 mW (the whole ``onerow`` run), and are kept for
comparison.

Supply EM
---------

Worst ratio on each layer at 1.25 times the current. An engine's TopMetal1
straps are its feed points in the engine's run and carry no current there.
The top's run judges the rows on the engines' strap pins as grid, and they
are listed as TopMetal1 (engine straps).

.. list-table::
   :header-rows: 1

   * - Layer
     - stx_engine VDD
     - stx_engine VSS
     - stx_top VDD
     - stx_top VSS
   * - Metal1 segment (0.44 um rail)
     - 0.5025
     - 0.4787
     - 0.8742
     - 0.6600
   * - Metal2 segment
     - 0.0458
     - 0.0338
     - 0.0402
     - 0.0212
   * - Metal3 segment
     - 0.0060
     - 0.0043
     - 0.0052
     - 0.0032
   * - Metal4 segment
     - 0.0089
     - 0.0007
     - 0.0015
     - 0.0020
   * - Metal5 segment
     - 0.0337
     - 0.0270
     - 0.0159
     - 0.0220
   * - TopMetal1 segment
     - 0.0000
     - 0.0000
     - 0.1568
     - 0.1572
   * - TopMetal1 (engine straps)
     -
     -
     - 0.1696
     - 0.1412
   * - TopMetal2 segment
     -
     -
     - 0.2429
     - 0.2926
   * - Via1 group
     - 0.0427
     - 0.0532
     - 0.0559
     - 0.0555
   * - Via2 group
     - 0.0427
     - 0.0532
     - 0.0559
     - 0.0555
   * - Via3 group
     - 0.0426
     - 0.0532
     - 0.0559
     - 0.0555
   * - Via4 group
     - 0.0427
     - 0.0532
     - 0.0559
     - 0.0555
   * - TopVia1 group
     - 0.0392
     - 0.0418
     - 0.0439
     - 0.0381
   * - TopVia2 group
     -
     -
     - 0.1293
     - 0.1164

The worst row of each level is a Metal1 rail beside a supply via stack, as
in these lines of ``build/em_ir/stx_top_VDD.rst``::

    layer      kind     carried by  rows    mA       x1.25 mA  allowed mA  ratio         width or cuts  place
    Metal1     segment  grid        108831  0.1077   0.1346    0.1540      0.8742  pass  0.44 um        (1183.61, 1300.32) to (1183.87, 1300.32), grid
    TopMetal2  segment  grid        13396   10.8800  13.6000   56.0000     0.2429  pass  10.00 um       (3022.74, 2587.46) to (3028.80, 2587.46), grid
    TopVia2    via      grid        4251    3.6201   4.5251    35.0000     0.1293  pass  10 cuts        (610.84, 2587.46), 4 rows

Static drop
-----------

.. list-table::
   :header-rows: 1

   * - Level and rail
     - Drop at the workload
     - At 1.25 times
     - Share
     - Worst point
   * - stx_engine VDD
     - 0.0366% (0.439 mV)
     - 0.0457%
     - 1%
     - delaybuf_14_clk_core (999.6, 552.4)
   * - stx_engine VSS
     - 0.0469% (0.563 mV)
     - 0.0586%
     - 1%
     - fanout1142 (1335.3, 722.2)
   * - stx_top VDD
     - 0.5594% (6.713 mV)
     - 0.6993%
     - 1%
     - clkload46 (1238.5, 1300.0)
   * - stx_top VSS
     - 0.5331% (6.397 mV)
     - 0.6663%
     - 1%
     - clkbuf_4_3_0_clk_regs (1228.6, 1303.7)

The top's worst drop lies in its spine, at the middle of the die's height
and farthest from the taps on the north and south edges.

.. image:: pictures/stx_top_VDD_drop.png

.. image:: pictures/stx_engine_VDD_drop.png

The VSS maps are ``pictures/stx_top_VSS_drop.png`` and
``pictures/stx_engine_VSS_drop.png``.

Feed point currents
-------------------

The current through each feed point is the sum over the analysis rows that
have exactly one end in the box that the run held at the supply. The six top
taps on TopMetal2 carry the following at the workload, and 1.25 times that
in the EM check. They add up to 114.09 mA of VDD and 114.10 mA of VSS,
against the 114.10 mA that 136.92 mW draws at 1.2 V.

.. list-table::
   :header-rows: 1

   * - Tap (um)
     - VDD (mA)
     - VSS (mA)
   * - west south (605.76)
     - 17.767
     - 17.140
   * - middle south (1817.28)
     - 20.073
     - 21.119
   * - east south (3028.80)
     - 17.648
     - 17.081
   * - west north (605.76)
     - 19.130
     - 18.427
   * - middle north (1817.28)
     - 20.520
     - 21.987
   * - east north (3028.80)
     - 18.955
     - 18.344

The VDD taps lie at y = 53.78 and 2,587.46 um and the VSS taps at 39.78 and
2,573.46 um. The engine is fed in its own run over its 23 VDD and 24 VSS
TopMetal1 straps, which carry 26.43 mA on each rail (31.72 mW at 1.2 V). The
middle straps carry the most, 1.794 mA of VDD at x = 963.40 um and
1.816 mA of VSS at x = 1,001.20 um, and the straps at the die's edges
0.32 mA and 0.24 mA.

Fault run
---------

``make em-ir-report-fault`` builds two copies of ``top_full`` as links, one
with ``ir/VSS.voltage.csv`` cut inside its 999th row and one without
``ir/VDD.log``. The report fails on each::

    em-ir-report: stx_top: unparsed line in build/em_ir_fault/cut/ir/VSS.voltage.csv: invalid column index 4 at row 999 with 4 columns
    EM IR REPORT FAIL
    em-ir-report: stx_top: missing input build/em_ir_fault/missing/ir/VDD.log
    EM IR REPORT FAIL

The report also fails when supply EM leaves a row unmatched to a shape or
via, when the feed points do not add up to the workload's current within
1%, and when a figure is over its bar. The drop map needs matplotlib, which
is installed from PyPI.
