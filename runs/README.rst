Runs
====

One row for each run that decided something, failed ones too. Slack is in
ns, setup at the slow corner and hold at the fast corner, with placement
parasitics and ideal clocks. Area is standard-cell area without macros, with
utilization in parentheses. The record of each run is in the file named in
the first column. A commit marked * is the working tree just before that
commit.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - engine_synthesis_
     - 7ae0a88
     - engine
     - synthesis and floorplan, P = 2 and P = 3
     -  
     -  
     -  
     -  
     -  
     - 400,204 (P = 2)
   * - engine_placement_
     - 7ae0a88*
     - engine
     - detailed placement, 1,550 x 1,030 um core
     - -0.01
     - -0.01
     -  
     - not run
     - not run
     - about 480,000 (63.8%)
   * - engine_placement_
     - 7ae0a88
     - engine
     - detailed placement, 1,770 x 1,179 um core
     - 0.00
     - 0.00
     - -0.64
     - not run
     - not run
     - 482,915 (49.0%)
   * - top_placement_
     - 7591d9f*
     - top
     - placement and setup repair
     - -1.66
     - -18.60
     - 0.09
     - 0 (trial)
     - not run
     - 315,775 (48.0%)
   * - top_placement_
     - 901508e
     - top
     - placement and setup repair
     - 0.00
     - 0.00
     - 0.09
     - not run
     - not run
     - 317,607 (48.3%)
   * - engine_route_
     - d355df6
     - engine
     - detailed route, fill, GDS, full sign-off
     - -0.21 (sign-off -0.65)
     - -2.17
     - -0.016 (sign-off -0.077 slow)
     - 0
     - 0
     - 546,305 (52.0%)
   * - top_route_
     - 4e4079d*
     - top
     - scan stitching and clock tree; global route not finished
     - -0.24
     - -0.24
     - 0.049
     - 224 (spine centre)
     - not run
     - 14,788 cells (57.4%)
   * - engine_route_
     - 40ee319
     - engine
     - post-route ECO, full sign-off
     - -0.113 (sign-off)
     - -0.162
     - 0.053
     - 0
     - 0
     - 550,030 (52.2%)
   * - top_route_
     - f5d2896
     - top
     - detailed route and GDS, 200 um spine
     - -0.194
     - -0.53
     - 0.019
     - 0
     - 0
     - 48.1% of rows after the tree
   * - engine_route_
     - 913fc5f
     - engine
     - rebuild from a clean build folder, to GDS
     - -0.21 (sign-off -0.648)
     - -2.17
     - -0.016 (sign-off -0.077 slow)
     - 0
     - 0
     - 546,300 (52.0%)
   * - engine_route_
     - ecf72a0
     - engine
     - second post-route ECO, full sign-off: SIGNOFF PASS
     - +0.016 (sign-off)
     - 0.00
     - 0.054
     - 0
     - 0
     - 550,195 (52.2%)
   * - top_route_
     - 913fc5f
     - top
     - rebuild on the signed-off engine's views, to GDS
     - -0.449 (sign-off)
     - -1.39
     - -0.032 (sign-off)
     - 0
     - 0
     - 15,907 cells (49.4%)
   * - top_route_
     - d24a439
     - top
     - far clock sinks buffered, wide straps; to GDS, full sign-off
     - -0.853 (sign-off)
     - -3.52
     - -0.059 (sign-off)
     - 0
     - 0 (router)
     - 16,080 cells (50.1%)
   * - top_route_
     - d24a439*
     - top
     - Metal5 at 0.25 fF/um for the repairs after global route; stopped
     - 
     - 
     - 
     - 0
     - not run
     - 
   * - top_route_
     - d0305ce*
     - top
     - post-route ECO, four attempts; none signed off
     - +0.14 (ECO session)
     - 
     - 0.06 (ECO session)
     - 
     - 17,640 after the first pass (last attempt)
     - 
   * - engine_route_
     - 8ac3f24
     - engine
     - rebuild from a clean build/ to GDS and ECO, full sign-off (SIGNOFF PASS)
     - +0.016 (sign-off)
     - 0
     - 0.054 (sign-off)
     - 0
     - 0
     - 550,195 (52.2%)
   * - top_route_
     - 80d4e8d
     - top
     - build A: scan chains from the ports into the engines; to GDS
     - -0.953 (sign-off)
     - -4.07
     - 0.004 (sign-off)
     - 0
     - pass (sign-off)
     - 15,953 cells
   * - top_route_
     - 32575a1*
     - top
     - build RC: the engine's fitted capacitance; GRT-0232 in antenna repair, then routed without it
     - -0.654 (sign-off)
     - -2.61
     - 0.006 (sign-off)
     - 0
     - not run
     - 
   * - top_route_
     - 8c345f4*
     - top
     - builds F2, F3, v1: the top's fitted capacitance; global route failed or did not end
     - 
     - 
     - 
     - 1 (F2, F3)
     - not run
     - 
   * - top_route_
     - 8c345f4*
     - top
     - build v2 (of record): fitted capacitance, Metal3 0.15 and Metal5 0.10, no repairs after global route; full sign-off
     - -0.611 (sign-off)
     - -1.12
     - -0.061 (sign-off; -0.153 slow)
     - 0
     - pass (sign-off)
     - 16,088 cells, 389,970
   * - top_route_
     - 8c345f4*
     - top
     - build v3: v2 with clock wires at 0.205 fF/um and 0.1 ns hold margin; worse
     - -1.315 (sign-off)
     - -7.97
     - -0.015 (sign-off)
     - 0
     - not run
     - 
   * - top_rtl_copies_
     - 5aeb2cd
     - top
     - synthesis and floorplan, register copies for R20 and R21
     -  
     -  
     -  
     - not run
     - not run
     - 279,247 (floorplan)
   * - engine_power_
     - fab247c
     - engine
     - power of 6_eco on the bench runs onerow and urban; 52.19 mW (urban, first row write to last release)
     -  
     -  
     -  
     -  
     -  
     -  
   * - views_
     - 5c3d7bc
     - both
     - hand-off views written and read back (pass)
     - 0.016, -0.611 (written SDC)
     - 
     - 0.054, -0.061 (written SDC)
     - 
     - 
     - 
   * - top_rtl_review_
     - 8e91422
     - top
     - placement with timing repair, review of the register copies
     - -0.04
     - -0.29
     -  
     - not run
     - not run
     - 

   * - bist_final_
     - 17d99c2
     - top with engines
     - memory BIST through the TAP on the final netlists with sign-off's delays, three corners: every macro
       passes, and each of four injected SRAM faults is reported at its own engine and macro
     - 
     - 
     - 
     - 
     - 
     - 
   * - top_route_ (r2)
     - 8e91422*
     - top
     - global route stopped; regions, 200 um spine
     -  
     -  
     -  
     - 2,167 (probe)
     - not run
     -  
   * - top_route_ (r3)
     - e96cbf0
     - top
     - global route; 245 um spine; incremental route GRT-0232
     - +0.204 (tree, margin 0.2)
     - 0
     -  
     - 0
     - not run
     -  
   * - top_route_ (r4)
     - 5e5af53
     - top
     - detailed route stopped at 244 violations, density 0.70
     - +0.214 (global route, margin 0.2)
     - 0
     - +0.006
     - 0
     - 244
     -  
   * - top_route_ (r5b)
     - b88e2fa
     - top
     - GDS; sign-off timing and electrical (r5b_timing)
     - -0.1765 (sign-off)
     - -1.25
     - +0.077 (sign-off)
     - 0
     - 0 (router)
     -  
   * - signoff_build_
     - 20be578
     - both
     - make -j2 signoff from a clean checkout, 138 minutes; engine SIGNOFF PASS, top 29 passed
     - -0.1765 (top, sign-off)
     - -1.25
     - +0.077 (top, sign-off)
     - 0
     - 0
     - 444,533 (top)
   * - top_route_ (r5b_eco_full)
     - b865934
     - top
     - post-route ECO on the full build's top; setup and hold met, two trunk nets open
     - met
     - 0
     - met
     - 
     - 3 shorts
     - 
   * - top_route_ (r7, r8)
     - 92834dd*
     - top
     - GDS; scan_mode free and over-fanout clock buffers split; not kept
     - -0.215, -0.250 (sign-off)
     - -2.29, -2.26
     - -0.066, -0.059 (sign-off)
     - 0
     - 0
     - 
   * - top_route_ (r9)
     - 8085a9c*
     - top
     - global route; constraints read again before it; stopped, not kept
     -  
     -  
     - -0.026 (global route)
     - 0
     - not run
     - 
   * - top_route_ (r10)
     - 78070d5
     - top
     - GDS from placement; fitted wire resistance, scan_mode net repaired, clock fanout split
     - +0.102 (sign-off)
     - 0
     - -0.032 (sign-off)
     - 0
     - 0
     - 
   * - top_route_ (r11)
     - f5dbf4b* (no APB margin)
     - top
     - GDS from r10's placement; balance by stage, fast corner's capacitance; ECO on it not kept
     - +0.563 (sign-off)
     - 0
     - -0.089 (sign-off)
     - 0
     - 0
     - 
   * - top_route_ (r12)
     - f5dbf4b
     - top
     - GDS from r10's placement; APB hold margin in the flow
     - +0.382 (sign-off)
     - 0
     - +0.030 (sign-off)
     - 0
     - 0
     - 
   * - top_route_ (r12_full)
     - f5dbf4b
     - top
     - full sign-off run of r12: 30 checks pass, antenna fails on the spine net
     - +0.382 (sign-off)
     - 0
     - +0.030 (sign-off)
     - 0
     - 0
     - 427,075 (top)
   * - top_route_ (r13)
     - e463a38
     - top
     - GDS from r10's placement (6 threads); tree roots moved to the spine buffers
     - +0.189 (sign-off)
     - 0
     - +0.032 (sign-off)
     - 0
     - 0
     - 
   * - signoff_build_ (release build)
     - e463a38
     - both
     - make -j2 signoff from a clean checkout; release runs SIGNOFF PASS at both levels after the top's slack was recorded; trunk rule open
     - +0.016 engine, +0.399 top (sign-off)
     - 0
     - +0.054 engine, +0.023 top (sign-off)
     - 0
     - 0
     - 550,200 (engine), 427,930 (top)
   * - top_route_ (r14)
     - e463a38 (flow.sdc without the APB margin)
     - top
     - GDS from the release build's placement; timing, electrical and antenna pass; not kept
     - +0.403 (sign-off)
     - 0
     - +0.028 (sign-off)
     - 0
     - 0
     - 
   * - top_route_ (r15)
     - 1c10148*
     - top
     - GDS from the release build's synthesis with the cut abstract and the trunk widened after routing, no APB margin; trunk rule fails on 1 shape (a widened wire 0.415 um from a via stack); a first try that routed again after the widening lost it (19 shapes)
     - 
     - 
     - 
     - 0
     - 0
     - 
   * - top_route_ (r16, r16_full)
     - a4f4317
     - top
     - GDS from r15's placement with the trunk cells moved clear of the via stacks; full sign-off run SIGNOFF PASS (31), figures recorded; trunk rule pass
     - +0.655 (sign-off)
     - 0
     - +0.049 (sign-off)
     - 0
     - 0
     - 424,058 (top)
   * - signoff_build_ (release build 1.1)
     - 8d534ab
     - both
     - make -j2 signoff from a clean checkout: SIGNOFF PASS at both levels and every own script passes, trunk rule included; release runs SIGNOFF PASS at both levels
     - +0.016 engine, +0.655 top (sign-off)
     - 0
     - +0.054 engine, +0.049 top (sign-off)
     - 0
     - 0
     - 550,195 (engine), 424,058 (top)
   * - antenna_strict_ (release build 1.1)
     - 8d534ab
     - top
     - probe: stricter copy of the kit's antenna deck on the top's GDS with the engines merged; 40 markers on 18 gates, all traced (release build 1.0: 24 on 12); not a project check
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci_ (top mutants)
     - 40e27d4
     - top
     - signoff run --only mutants after the two new BIST tests: 27 of 30, control 16 of 20 (14 before)
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci_ (7f051b2, d18190d, 850b9cc)
     - 7f051b2, d18190d, 850b9cc
     - both
     - .ci/run in a clean clone with an empty HOME: 18 passed, 2,021 s (loaded machine), 1,905 s and 1,752 s (idle), over the 20-minute aim
     - 
     - 
     - 
     - 
     - 
     - 
   * - engine_gating_review_
     - 7c96c5f
     - engine
     - lockstep against release 1.1, coverage and mutants (25 of 30, fail), flow to clock tree synthesis beside 8d534ab
     - -0.11 (4_cts with propagated clocks, 8d534ab -0.05)
     - 
     - 
     - 
     - 
     - 
   * - power_ (cts1, cts2)
     - fb16a64*
     - engine
     - clock tree from release 1.1's placement with buf_4/buf_8 and buf_2/buf_4 trees; 42.84 and 40.53 mW estimated
     - -0.81, -1.74 (flow)
     - 
     - 
     - 
     - 
     - 
   * - power_ (top_cts1)
     - fb16a64*
     - top
     - clock tree from release 1.1's placement with buf_4/buf_8; own cells 8.96 mW estimated
     - -1.81 (flow)
     - -2.03
     - 
     - 
     - 
     - 
   * - power_ (g1, g1a, g1b)
     - 7c96c5f
     - engine
     - synthesis to clock tree with the clock gates behind the pass gate; 112 delay buffers; 37.92 mW estimated
     - -1.84 (flow)
     - -89.44
     - 
     - 
     - 
     - 
   * - power_ (g2, g2a)
     - 6e7c5e1
     - engine
     - synthesis to clock tree with one gate level; 48 delay buffers; 37.07 mW estimated
     - -0.92 (flow)
     - -13.73
     - 
     - 
     - 
     - 479,843 (placement)
   * - power_ (dev12)
     - 1620fae
     - engine
     - make -j2 signoff: engine to GDS, ECO, full sign-off (37.34 mW; failed electrical, trunk rule fault run, record); top views stopped (fixed in fd2bab9)
     - +0.247 (sign-off)
     - 
     - +0.061
     - 
     - 0
     - 518,113
   * - power_ (dev12 top)
     - aeacbdb
     - top
     - top flow with dev12's engine views: global placement diverged at the stock step (fixed in aeacbdb), then global route overflowed 3 at the engine clk pins (760e9b1 did not help, dff00a8)
     - 
     - 
     - 
     - 3
     - 
     - 
   * - power_ (eco1)
     - e1f9f70
     - engine
     - dev12's 6_final through the ECO that buffers SRAM outputs, full sign-off (37.34 mW; capacitance met, one SRAM input slew 1 ps over, trunk rule fault run, record)
     - +0.263 (sign-off)
     - 
     - +0.059
     - 
     - 0
     - 518,190
   * - power_ (dev13)
     - 19733c9
     - engine
     - make -j2 signoff stopped after the engine's full sign-off: clk load under the pin, trunk spacing held and width not; the ECO's router left the clk trunk open (parasitics, routing, LVS and setup failed)
     - -0.705 (sign-off, behind the open tree); +0.033 before the ECO
     - 
     - +0.016 before the ECO
     - 
     - 
     - 
   * - power_ (dev12 top_full)
     - 1972b9b
     - top
     - top routed with dev12's engine, full sign-off: power check passed (own cells 8.43 mW, about 157.8 mW with the engines), drop 0.57%; failed electrical, hold, clock slew, routing spacing
     - 
     - 
     - -0.042 (sign-off)
     - 0
     - 2 spacing
     - 
   * - power_ (trunk clearing)
     - 957efc6
     - top
     - dev12's 5_2_route through the new trunk clearing: net63 routed again in one round (325 s), router 0 violations, trunk unchanged, check clean
     - 
     - 
     - 
     - 
     - 0
     - 
   * - power_ (dev13 ECO)
     - 957efc6
     - engine
     - dev13's 6_final widened standalone, then the ECO: 0 router violations, 0 open trunk stubs, clk not tapered again; TRUNK PASS on the result
     - 
     - 
     - 
     - 
     - 0
     - 
   * - power_ (rc1)
     - 957efc6
     - engine
     - make -j2 signoff: engine to GDS and ECO (trunk widened, no neighbour, no open stub); the top's views stopped at the clk pin's keep-out (rst_n 1.92 um away); after the ECO setup -0.663 ns (a buf_1 from the ECO's fanout repair)
     - -0.663 (sign-off, after the ECO); +0.033 before it
     - 
     - 
     - 
     - 0
     - 
   * - power_ (rc1 eco2, eco3)
     - d30d9d9, eeee8d8
     - engine
     - rc1's 6_final through the ECO again: buf_1 and _2 barred gave delay cells as fanout buffers (-1.661 ns); delay cells barred too gave -0.033 ns on one endpoint
     - -0.033 (sign-off, eco3)
     - 
     - +0.058
     - 
     - 0
     - 
   * - power_ (rc1 top)
     - 5c47214
     - top
     - top to GDS with rc1's engine (keep-out failure reported and passed over, 4 threads), 214 engine outputs buffered, 704 + 28 hold cells; the trunk clearing in the route's session did not converge (net661, whose engine pin sits beside clk)
     - +0.48 (flow, global route)
     - 0.00
     - 
     - 0
     - 
     - 
   * - power_ (rc2)
     - 8e6e495 to 898a66e
     - engine, top
     - make -j2 signoff: engine_full passed all but the record (excepted endpoints 8052 against 8072; 36.999 mW); top_full passed all up to DRC but one shift-mode removal path (presetn, -0.050 ns)
     - engine +0.256, top +0.363 (sign-off)
     - 
     - engine +0.058, top -0.050
     - 0
     - 0
     - engine 519,448; top 425,678
   * - power_ (rc3)
     - 62aa2f1 to c01fa1f
     - engine, top
     - make -j2 signoff: engine figures equal rc2's before and after the ECO; stopped in the top's flow at the end of the session
     - engine +0.256 (sign-off, after the ECO)
     - 
     - engine +0.058
     - 
     - 0
     - 
   * - power_ (rel12)
     - acd2630
     - engine, top
     - make -j2 signoff: engine_full SIGNOFF PASS with rc2's figures; top_full passed all but routing and DRC, on one Metal2 patch of the trunk that the router drew off the 5 nm grid (snapped since 36e8edd); own scripts and release runs not completed in the session
     - engine +0.256, top +0.407 (sign-off)
     - 
     - engine +0.058, top +0.057
     - 0
     - 0
     - engine 519,448; top 425,840
   * - power_ (core52, engine_full4)
     - 9b94985 with the derived core (four threads)
     - engine
     - flow, post-route ECO and full sign-off of the derived core with four threads: every design check passed at 52.1%; failed record (outline areas, 8054 excepted endpoints) and the supply EM fault case
     - +0.227 (sign-off)
     - 
     - +0.037
     - 0
     - 0
     - 519,170
   * - power_ (core52b)
     - 6fa15a3 with runs/outline52.patch
     - engine, top
     - make -j2 signoff of the derived core: engine_full failed record and the supply EM fault case only, engine_record SIGNOFF PASS at 52.1%; top_full failed port skew (0.553 ns at two link_rx registers), levels and record
     - engine +0.227, top +0.150 (sign-off)
     - 
     - engine +0.037
     - 0
     - 0
     - engine 519,174; top 424,550
   * - signoff_build_ (release build 1.2, rel13)
     - 36e8edd
     - engine, top
     - make -j2 signoff from a clean checkout, 103 minutes: SIGNOFF PASS at both levels (goals and record included), every own script passed; release runs SIGNOFF PASS at both levels (runs/signoff_build.rst); the trunk widening snapped the router's one off-grid patch
     - engine +0.256, top +0.407 (sign-off)
     - 0.00
     - engine +0.058, top +0.057
     - 0
     - 0
     - engine 519,448; top 425,840
   * - power_ (core52)
     - 9ecb2a8, kept as runs/outline52.patch (not on main)
     - engine, top
     - engine core derived again for 52% at 1.5:1 (1,747.2 x 1,164.24 um): placed at 50.2% with macros, placement check passed, global route without overflow; the top to its floorplan (3,588.48 x 2,642.22 um)
     - -0.02 (flow, global route)
     - -0.03
     - 
     - 0
     - 
     - 
   * - outline52_ (dev1)
     - 6fa15a3 with the derived core and d41cf24's chain move and port leaves*
     - top
     - top from synthesis on core52b's engine views, routed; sign-off timing only: port skew 0.216 ns (core) and 0.065 ns (APB), but hold and one clock pin's slew (154 ps) failed
     - +0.501 (flow, global route); +0.363 (sign-off)
     - 
     - +0.091 (flow); +0.030 (sign-off)
     - 0
     - 0
     - 421,481 (global route)
   * - outline52_ (eco1 to eco4)
     - 8b046e8*
     - engine
     - the engine's post-route ECO on core52b's 6_final: hold margin 0.09 (eco1, +0.029 hold), SRAM clock pins at 0.15 ns of hold uncertainty (eco2 and eco4, kept), and with a diode on every input gate (eco3, left out)
     - eco4 +0.238 (sign-off)
     - 
     - eco1 +0.029, eco3 +0.046, eco4 +0.058
     - 
     - 0
     - 
   * - outline52_ (x1)
     - 709b902*
     - engine, top
     - engine through eco4 and full sign-off with --record (SIGNOFF PASS, 52.15%); top from synthesis with the branch repeaters, full sign-off: failed one capacitance (301.7 fF against 300)
     - engine +0.238, top +0.657 (sign-off)
     - 
     - engine +0.058, top +0.110
     - 0
     - 0
     - engine 520,415; top 421,227
   * - outline52_ (x2)
     - d8e505b
     - top
     - top from synthesis with the capacitance margin of 30%, full sign-off with --record: SIGNOFF PASS, 31 passed
     - +0.732 (sign-off)
     - 
     - +0.116
     - 0
     - 0
     - 422,530
   * - signoff_build_ (release build 1.3, rel14)
     - 6935d72
     - engine, top
     - make -j2 signoff from a clean checkout of the derived core with the top's rebuilt clock tree: SIGNOFF PASS at both levels (goals and record included), every own script passed; release runs SIGNOFF PASS at both levels; engine 52.15%, port skew 0.194 ns (core) and 0.050 ns (APB) (runs/outline52.rst)
     - engine +0.238, top +0.726 (sign-off)
     - 0.00
     - engine +0.058, top +0.115
     - 0
     - 0
     - engine 520,415; top 422,416
   * - engine_rc_fit_ (judge, control)
     - cde224f
     - engine
     - resizer to global route from release 1.1's global placement, with the fitted wire figures (judge) and the platform's (control)
     - +0.004 judge, -0.022 control (flow); release 1.1's global route with the fitted figures -0.560
     - 0, -0.02
     - +0.051, +0.050
     - 0
     - not run
     - 518,683, 518,686
   * - repeatability_ (builds s13a, s13b)
     - ba4d905
     - top
     - two builds of the top to GDS side by side: all ten stage databases equal by DEF; top_full of s13a SIGNOFF PASS
     - +0.684 (sign-off)
     - 
     - +0.111
     - 0
     - 0
     - 422,514
   * - eco_1_4_ (layout trials 1 to 3)
     - 66c63f5*, 8bfbdb1*
     - top ECO
     - stopped in the edit: port lookup, a sweep that removed 292 cells with the tree's dummy loads, 663 repair buffers from misplaced registers
     - 
     - 
     - 
     - 
     - 
     - 
   * - eco_1_4_ (eco_try1)
     - 8bfbdb1*
     - top ECO
     - routed, 0 router violations; sign-off failed equiv (apb_prdata[1:0]), electrical (32 pins over fanout 8), frozen, power (gate-level workload read 0x0c8ffffd)
     - slack check passed
     - 
     - 
     - 0
     - not run
     - 
   * - eco_1_4_ (eco_full 13:09, 13:30, 13:44)
     - 2cec6c5*, c35f7b4*
     - top ECO
     - routed; failed in turn port skew 0.555 ns and a shift hold miss, 750 fF wires across the engine channel and one antenna at 784, one antenna at 201.26
     - 
     - 
     - -0.092 (13:09)
     - 0
     - not run
     - 
   * - eco_1_4_ (eco_full 14:09)
     - c35f7b4
     - top ECO
     - routed, 0 router violations, antennas clean in 2 rounds; SIGNOFF FAIL: 31 checks passed (DRC, LVS, equiv, frozen, gatesim, mutants included), goals failed on hold 0.0375 against 0.05, record has no row
     - +0.6745 (sign-off)
     - 0.00
     - +0.0375 (target +0.05 missed)
     - 0
     - 0 (sign-off DRC)
     - 
   * - eco_1_4_ (eco_full 15:52, s13a)
     - 1e27bf7
     - top ECO
     - routed, 0 router violations, antennas clean in 1 round, tap buffer at the record clock gate; 31 checks and 15 of 15 goals passed, record row written; goals and record failed only on their pending rows; own scripts on the ECO'd top pass
     - +0.6801 (sign-off)
     - 0.00
     - +0.1105
     - 0
     - 0 (sign-off DRC)
     - 428,507
   * - eco_1_4_ (eco_leaf_trial, rub-B1)
     - 39c046d
     - top ECO
     - routed, leaves beside their parents' buffers or at their registers' centre; slack, clocks, electrical, frozen, routing and antenna pass
     - +0.6802 (sign-off)
     - 0.00
     - +0.1107
     - 0
     - not run
     - 
   * - signoff_build_ (release build 1.4, rel15)
     - fb36697 (ECO release run aa6f6f9)
     - engine, top, top ECO
     - clean make -j2 signoff, 224 minutes; engine and top SIGNOFF PASS, ECO every check and goal passed (verdict failed on two stale pending rows), 23 own scripts pass; release runs SIGNOFF PASS at all three (ECO: 33 passed)
     - +0.2378 / +0.6841 / +0.6802
     - 0.00
     - +0.0581 / +0.1106 / +0.1107
     - 0
     - 0 (sign-off DRC)
     - 520,415 / 422,514 / 428,485
   * - antenna_strict_ (ECO'd top of s13a and of rel15)
     - 1e27bf7, 39c046d
     - top ECO
     - stricter antenna deck on the ECO's GDS: 18 markers on 9 gates in both, none on a net that the ECO routed; row antenna_strict stays open
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci_ (four lanes)
     - c414afe
     - both
     - .ci/run in a clean clone with an empty HOME beside the release build: 24 passed, 1,084 s; at 0c96c8d, alone: 24 passed, 825 s; within the 20-minute aim
     - 
     - 
     - 
     - 
     - 
     - 
   * - eco_1_5_bench_
     - 31eee05 with the new tb.patch
     - top ECO
     - RTL bench: restart_in_restart and bist_reset_capture fail on release 1.4 without the mend and pass with it; make eco-function passes (runs 62 s), make eco-mutants passes (27 of 30, control 16 of 20)
     - 
     - 
     - 
     - 
     - 
     - 
   * - check_placed_bands_ (placement check bands)
     - rel16 (engine)
     - engine
     - placement check held to the derived core and to 52% routed (51.66 to 52.34%, placed 49.68 to 50.36% after 1.98 points of growth): 3_place.odb 50.17% and 6_eco.odb 52.15% pass; a core one site narrower and cells worth 1% of the core removed fail, which the old check passed
     - 
     - 
     - 
     - 
     - 
     - 480,212 (50.17%) placed; 520,415 (52.15%) routed
   * - eco_1_5_ (release build 1.5, rel16)
     - e5bd207 to 3ebeffb
     - engine, top, top ECO
     - engine_full SIGNOFF PASS (31) +0.2378/+0.058102 ns; top_full SIGNOFF PASS (32) +0.68414/+0.11058 ns, 158.68 mW; 16 own scripts pass; exact ECO plan 80 added, 24 changed; ECO route left 5 Metal2 violations (2 shorts with the clock trunk at the TAP, 1 spacing); the reroute round stopped on ODB-0269; ECO not signed off
     - 
     - 
     - 
     - 
     - 
     - 
   * - eco_1_5_ (ECO layout, new cells kept off the trunk, rel16)
     - e007e2e*
     - top ECO
     - first route clean at pass 5; an antenna diode placed under the spine left net50 0.18 um from it (0.42 needed) after three trunk-neighbour reroutes; layout stopped at the trunk check
     - 
     - 
     - 
     - 
     - 0
     - 
   * - eco_1_5_ (ECO layout with the trunk keep-out, rel16)
     - e007e2e
     - top ECO
     - new cells and diodes kept off the trunk's Metal1 and Metal2; first route clean at pass 5, no reroute, 5 diodes, no trunk neighbour too close; eco_full: 31 checks pass, goal eco_cells_over_synthesis missed (542 cells added, at most 534) and record moved; 10 own scripts pass
     - +0.680
     - 
     - +0.111
     - 
     - 0
     - 430,905
   * - eco_1_5_ (held run state, plan reusing base nets, rel16)
     - 9de6f56, 2a9dcac
     - top ECO
     - layout of 17:08 clean; eco_full: 443 cells added against at most 518, record moved; the TAP status bench then found short core resets that left a stale state
     - +0.680
     - 
     - +0.112
     - 
     - 0
     - 
   * - eco_1_5_ (second reset synchronizer, whole plan, rel16)
     - f8fdc2a
     - top ECO
     - layout of 18:09 clean after the first route; signoff --only frozen,goals: 451 cells added against at most 440 (synthesis 12,052), so the plan was mapped again for area; not signed off
     - +0.68 (layout log)
     - 
     - +0.11 (layout log)
     - 
     - 0
     - 
   * - eco_1_5_ (second reset synchronizer, cones mapped for area, rel16)
     - f8fdc2a, 117014f
     - top ECO
     - layout of 18:51 clean, 416 cells added; eco_full failed slew at _07133_ (2.677 ns against 2.507, rerouted 810 um instead of 352) and mutants (25 of 30, one survivor in status_waiting)
     - +0.567
     - 
     - +0.112
     - 
     - 0
     - 
   * - eco_1_5_ (release 1.5, rel16)
     - 1764419, 24d6a18
     - top ECO
     - slew buffers on two rerouted nets; eco_full --record SIGNOFF PASS (32), 418 cells added (at most 440), mutants 26 of 30 and 16 of 20; 10 own scripts pass
     - +0.616
     - 
     - +0.112
     - 
     - 0
     - 430,383
   * - eco_1_6_ (release 1.6, rel16)
     - 6cdd4a5, 6fd7286
     - top ECO
     - running held two tck edges after the run; layout of 22:36 clean, one slew buffer, 412 cells added (at most 600), 89 removed; eco_full --record SIGNOFF PASS (32), mutants 27 of 30 and 16 of 20; own scripts pass
     - +0.649
     - 
     - +0.112
     - 
     - 0
     - 430,387
   * - eco_1_6_ (release build 1.6)
     - 6fd7286
     - both levels and ECO
     - make -j2 signoff from a clean checkout, 206 minutes; SIGNOFF PASS engine (31), top (32), ECO (33, record compared); 27 verdicts pass; figures equal to rel16's
     - +0.649
     - 
     - +0.112
     - 
     - 0
     - 430,387
   * - antennas_1_7_ (engine, build s19)
     - e78ad6d
     - engine
     - make -j2 signoff, engine to GDS with 1,294 block diodes; engine_full failed the record only (excepted endpoints 8,066 against 8,054), --record SIGNOFF PASS (30), the next run SIGNOFF PASS (31); antenna check 8 markers at 200.2, none over 220; check-routed fails at 52.51%
     - +0.226
     - 
     - +0.054
     - 
     - 0
     - 527,696
   * - antennas_1_7_ (top, build s19)
     - e78ad6d
     - top
     - top to GDS with TopMetal2 pairs 5 um apart; first top_full SIGNOFF FAIL on levels alone (the engine's run then failed its record), the run after the engine's passing run SIGNOFF PASS (32, record compared); TopMetal2 check 0 markers; antenna check fails, 5 gates over 220 (worst 322.8)
     - +0.687
     - 
     - +0.109
     - 
     - 0
     - 421,920
   * - antennas_1_7_ (probe)
     - 1eab336
     - top
     - global route of build s19: a diode beside every engine input pin, input port and gate behind a port or late output, after the repairs; 760 of 1,464 pins without one within reach after two rounds, not taken
     -  
     -  
     -  
     -  
     -  
     -  
   * - antennas_1_7_ (ECO, build s19)
     - 7d1569a
     - ECO
     - ECO layout on the top of build s19 (414 added, 89 removed, 0 moved), eco_full SIGNOFF PASS (33, record compared)
     - +0.700
     - 
     - +0.108
     - 
     - 0
     - 429,840

   * - antennas_1_8_ (probe, engine)
     - 9f1e75b*
     - engine
     - scripts/diode_room.tcl on build s19's 4_cts.odb: of 1,385 gate pins 1,268 had no free site within 5 um of a diode (1,320 at 3 um, 1,245 at 8 um); decided the move of a gate with its diode. block_diodes.tcl with that move on build s19's 5_1_grt.odb: 170 added, 94 gates moved, none left to legalization
     -  
     -  
     -  
     -  
     -  
     -  
   * - antennas_1_8_ (probe, top)
     - 9f1e75b*
     - top
     - build s19's top 4_cts.odb: diodes on free sites with moves left 88 of 248 gates without a place (rows full by the engines' pins); with three sites of padding on each side of those gates in a legalization first, all 248 took a free site, none moved; decided the kept room
     -  
     -  
     -  
     -  
     -  
     -  
   * - antennas_1_8_ (engine, build s20)
     - 94e0f5a*, c173265
     - engine
     - engine to GDS on the core derived with the diodes (1,757.76 x 1,171.80 um): 1,432 block diodes within 5 um of their gates; first engine_full failed routing and DRC (one M2.b beside the clk trunk), the record and two fault cases; after the trunk-clear stage and new fault cases, --record SIGNOFF PASS (30); check-routed 51.83%, antenna check 10 markers at 200.2, none over 220
     - +0.221
     - 
     - +0.058
     - 
     - 0
     - 527,245
   * - antennas_1_8_ (top, build s20)
     - c173265, ebb452c, ce8ff99
     - top
     - top on the engine of release 1.8 (die 3,609.60 x 2,657.34 um), 240 diodes within 5 um of the gates on late-joined engine outputs; first top_full failed routing and DRC on a trunk notch at engine 2's clk pin, the second (fill as a special wire) the same; the third, with the fill as a wire patch, --record SIGNOFF PASS (31); antenna check 20 markers on 2 gates, worst 201.1, none over 220
     - +0.967
     - 
     - +0.128
     - 
     - 0
     - 424,690
   * - antennas_1_8_ (ECO, build s20)
     - ce8ff99
     - ECO
     - ECO layout on the top of build s20 (413 added, 87 removed, 0 moved), final report again with the fill; eco_full --record SIGNOFF PASS (32); antenna check as the top's
     - +0.463
     - 
     - +0.127
     - 
     - 0
     - 432,656
   * - signoff_build_ (release build 1.8, rel18)
     - bd7f35a
     - all three
     - make -j2 signoff from a clean checkout, 226 minutes, exit 0: engine SIGNOFF PASS (31), top SIGNOFF PASS (32), ECO'd top SIGNOFF PASS (33), each with its record compared; all 36 verdicts pass; release runs SIGNOFF PASS at all three; top netlist equal to build s20's
     - +0.221 (engine), +0.967 (top), +0.463 (ECO)
     - 
     - +0.058 (engine), +0.128 (top), +0.127 (ECO)
     - 
     - 0
     - 527,245; 424,693; 432,656
.. _engine_synthesis: engine_synthesis.rst
.. _engine_placement: engine_placement.rst
.. _top_placement: top_placement.rst
.. _engine_route: engine_route.rst
.. _top_route: top_route.rst
.. _top_rtl_copies: top_rtl_copies.rst
.. _engine_power: engine_power.rst
.. _views: views.rst
.. _top_rtl_review: top_rtl_review.rst
.. _bist_final: bist_final.rst
.. _signoff_build: signoff_build.rst
.. _antenna_strict: antenna_strict.rst
.. _ci: ci.rst
.. _engine_gating_review: engine_gating_review.rst
.. _engine_rc_fit: engine_rc_fit.rst
.. _power: power.rst
.. _outline52: outline52.rst
.. _repeatability: repeatability.rst
.. _eco_1_4: eco_1_4.rst
.. _eco_1_5_bench: eco_1_5_bench.rst
.. _check_placed_bands: check_placed_bands.rst
.. _eco_1_5: eco_1_5.rst
.. _eco_1_6: eco_1_6.rst
.. _antennas_1_7: antennas_1_7.rst
.. _antennas_1_8: antennas_1_8.rst
