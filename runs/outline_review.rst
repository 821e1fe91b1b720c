Review of the derived outline
=============================

The change in runs/outline52.patch derives the engine's core again for 52%
at 1.5:1 (die 1,756.8 x 1,171.8 um, core 1,747.2 x 1,164.24 um), and the
top's outline follows from it in ``flow/stx_top/die.tcl`` (3,588.48 x
2,642.22 um). The supply taps in ``signoff/stx_top.toml`` move with it. The
patch applies to main (``git apply --check``) and was not applied. Build
core52b of the change was compared with the release build rel13. Figures
come from OpenROAD sessions that only read the top's ``6_final.odb`` and the
engine's ``3_place.odb`` and ``6_eco.odb`` of both builds, from
``scripts/check_placed.tcl`` run on both engines' databases, and from the
builds' flow logs, sign-off reports and ``em_ir`` logs. No flow step and no
sign-off run was made. The findings are R35 to R38 in
doc/design_review.rst.

Sign-off of the change
----------------------

Run core52b top_full ends in SIGNOFF FAIL on three checks::

    port_skew/func/slow_1p08V_125C/clk_core fail 0.55303 ns (at most 0.5),
      u_link_rx.link_data[99]$_DFF_PN0_/CLK at 3.126, mean 2.573; 2 of 210 port registers over
    stx_engine fail build/signoff/engine_full/report.json says FAIL
    setup_slack_ns fail 0.15007, recorded as 0.36332 (within 0.174)

The second register over the skew bar is ``u_load.release_valid[3]`` at
3.089 ns (``sta.tsv`` at the slow corner), not a link receiver register.
The link register's leaf buffer ``clkbuf_leaf_20_clk_regs`` sits at
(318.0, 1374.0) and the register at (52.1, 1374.0), with seven ``u_score``
registers on the same leaf. Rel13 had the same cluster round
``link_data[104]`` (282 um, 0.393 ns). The top's engine check fails
because run core52b engine_full failed its faults check, where the supply
EM case without the fault printed ``SUPPLY EM FAIL`` with 8 rows not
matched to the rebuilt grid. Run core52b engine_record, with the case files
of the change, passes. The setup loss is on the collector's select
(``u_collect.current[1]`` to ``u_collect.record_data[43]``), which had
1.617 ns in rel13 (R35 to R37).

Cases worked
------------

.. list-table::
   :header-rows: 1

   * - Case
     - Limit
     - core52b
     - rel13
     - Read from
   * - engine core
     - 1.5:1, 52%
     - 1,747.2 x 1,164.24 um, 1.50:1, 52.09%
     - 1,770.24 x 1,179.36 um, 1.50:1, 50.76%
     - engine_full ``report.json``
   * - engine cells and macros after placement
     - 45 to 60% (placement check)
     - 50.2%
     - 48.9%
     - ``check_placed.tcl`` on ``3_place.odb``
   * - macro keep-outs
     - no cell within 40 um
     - 0 cells
     - 0 cells
     - ``check_placed.tcl`` on ``3_place.odb`` and ``6_eco.odb``
   * - engine ports on the spine edge
     - all
     - 282 of 282, each within 1.32 um of the spine edge at the top
     - 282 of 282
     - engine ``6_eco.odb``, top ``6_final.odb``
   * - port gap on the spine edge
     - ports fit
     - 303.84 um, 316 Metal2 slots at 0.96 um, 7 ports on Metal4
     - 315.36 um, 328 slots, 1 port on Metal4
     - engine ``6_eco.odb``, ``3_2_place_iop.log``
   * - channel between engines
     - at most 25 um
     - 24.00 um
     - 24.00 um
     - top ``6_final.odb``
   * - engines to die edge
     - 25 um margin
     - 25.44 um west and east, 26.46 um south and north
     - the same
     - top ``6_final.odb``
   * - die
     - near 1.4:1, 9.73 mm2 goal
     - 3,588.48 x 2,642.22 um, 1.36:1, 9.48 mm2
     - 3,634.56 x 2,672.46 um, 1.36:1, 9.71 mm2
     - top_full ``report.json``
   * - supply taps
     - on TopMetal2 straps, 5 nm grid, three a rail on each edge
     - x 598.08, 1,794.24 and 2,990.40 at the centres of the 10 um straps
       at y 39.78 and 53.78 (south) and 2,588.42 and 2,602.42 (north)
     - x 605.76, 1,817.28 and 3,028.80, y 39.78, 53.78, 2,618.68 and
       2,632.68
     - special wires of top ``6_final.odb``
   * - clock trunk, root buffer to spine buffer
     - no longer than in rel13
     - 1,311.7 um Manhattan, net routed 1,324.3 um
     - 1,323.0 um, 1,331.8 um
     - top ``6_final.odb``
   * - clock trunk, root buffer to engine buffers
     - no longer than in rel13
     - 1,579.6 to 1,607.5 um Manhattan, spine net routed 811.0 um
     - 1,587.2 to 1,623.1 um, 850.3 um
     - top ``6_final.odb``
   * - engine registers against the top's (flow, slow)
     - within 0.1 ns
     - clk pins 0.736 to 0.740 ns, registers 2.709 to 2.713 ns against
       2.704 ns
     - clk pins 0.745 to 0.748 ns, registers 2.715 to 2.718 ns against
       2.705 ns
     - ``4_1_cts.log``
   * - trunk rule
     - every trunk net wide
     - TRUNK PASS 7 nets
     - TRUNK PASS 7 nets
     - ``verdicts/trunk-check-top.log``
   * - link pins to port registers
     - registers at the west edge
     - mean 46.2 um, longest 87.1 um (``disp_ready``)
     - 46.2 um, 90.9 um
     - top ``6_final.odb``
   * - link input setup (slow)
     - positive
     - 0.586 ns, ``disp_data[99]``
     - 0.524 ns, ``disp_data[104]``
     - top_full ``sta.tsv``
   * - link input hold (fast)
     - positive
     - 0.225 ns, ``disp_valid``
     - 0.286 ns, ``disp_data[41]``
     - top_full ``sta.tsv``
   * - global route usage, engine
     - no overflow
     - 21.36% (Metal2 42.00%), 0 overflow
     - 20.85% (Metal2 40.70%), 0 overflow
     - ``5_1_grt.log``
   * - global route usage, top
     - no overflow
     - 20.17%, 0 overflow, 0 router violations
     - 20.18%, 0, 0
     - ``5_1_grt.log``, top_full
   * - static IR drop, top
     - 0.8% a level
     - VDD 0.632% (7.58 mV), VSS 0.526%
     - VDD 0.587% (7.05 mV), VSS 0.575%
     - top_full ``report.json``
   * - static IR drop, engine
     - 0.8% a level
     - 0.046%
     - 0.066%
     - engine_full ``report.json``
   * - supply EM, top
     - ratio under 1.0
     - 0.504 (Metal1), TopMetal2 0.271
     - 0.529, TopMetal2 0.333
     - ``em_ir/stx_top.supply_em.log``
   * - supply EM, engine
     - ratio under 1.0
     - 0.415
     - 0.465
     - ``em_ir/stx_engine.supply_em.log``
   * - flat timing, func slow
     - positive
     - setup 0.150 ns, hold 0.146 ns
     - 0.256 ns, 0.194 ns
     - ``verdicts/flat-timing.log``

Every case in the table held. The port gap needs the note that the stretch
east of ``clk`` (145.92 um) holds 159 settings and record ports, for which
Metal2 has 152 slots at the placer's spacing, so ``cfg_penalty[8]``,
``[9]``, ``[88]``, ``[89]``, ``res_ready``, ``res_valid`` and
``res_data[9]`` were placed on Metal4. The top reaches them with no router
violation. The north tap pair lies 36.02 um inside the core's north edge,
against 36 um at the south, because the strap pitch is rounded to 74.96 um.
The worst hold of run core52b top_full (0.030 ns at the fast corner on
``u_score.column_slope[3]``) is on leaf 3, which serves five scoring and
three link registers.

Not checked
-----------

No flow step, sign-off run or fault case was run on the change, so whether
engine_full passes with the change's case files is not known. DRC, LVS and
antenna results were taken from the runs and not repeated. The stricter
antenna deck, the scan chains of the new placement and the chip-level
landing of the core ring were not looked at. The narrow TopMetal2 straps
between the tap pairs and the die edge run from x = 11.24 to 3,577.24 um in
core52b, against the core's width in rel13, and the reason was not traced.
