# Wire parasitics that the top's flow estimates with, in place of the platform's setRC.tcl.
# Generated figures: `make rc-fit LEVEL=stx_top` (scripts/rc_fit.py, scripts/rc_layers.tcl).
# Capacitance: fitted on the routed top built with the platform's figures (runs/top_route.rst),
# against sign-off's slow-corner extraction, over 6,021 nets of 50 um or more (median error of the
# fit 11%): Metal2 0.192, Metal3 0.193, Metal4 0.235 and Metal5 0.226 fF/um, where the platform
# gives 0.169, 0.183, 0.166 and 0.086. The estimate before routing takes 0.209 fF/um, the fit
# weighted by each layer's routed length at the top.
# Resistance: fitted on the full build's routed top (commit 20be578) against sign-off's slow-corner
# extraction of it (run top_full), with a fixed resistance for each pin: over 6,639 signal nets of
# 50 um or more (median error 14%) Metal2 0.550, Metal3 0.580, Metal4 0.539 and Metal5 0.683
# ohm/um, 0.593 weighted by routed length, where the platform gives 2.535, 1.543, 0.631 and 0.684,
# and 2.073 for the estimate before routing. The platform's figures made the flow see the top's
# long clock nets 2 to 4 times slower than sign-off (clock_trunk_spine 0.28 against 0.13 ns,
# delaybuf_23_clk_core 0.38 against 0.10 ns at the fast corner), so that its hold repair put three
# delay cells on each link input, which then missed setup (runs/top_route.rst).
# Clock wires: over the 925 routed clock nets of 50 um or more, 0.576 ohm/um (median error 8%)
# and 0.205 fF/um (9%), where the platform gives 2.486 ohm/um and 0.145 fF/um.
# A build with the clock capacitance fit alone (0.205 fF/um, the platform's resistance) and a hold
# margin of 0.1 ns took 862 hold buffers after the tree and came out worse (runs/top_route.rst).
# The figures are the slow corner's (extraction's maximum, 1.12 times nominal), so that slew,
# capacitance and setup at that corner are repaired against them. The fast corner takes the same
# resistance and 0.88 / 1.12 of the capacitance, as sign-off's extraction does (its minimum, 0.88
# times nominal): with the slow corner's capacitance there, the flow saw the top's long clock wires
# late at the fast corner and left 22 hold misses of up to 0.032 ns at the engines' cfg inputs,
# which its repair took as met (build r10, run r10_timing).
set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
set_layer_rc -layer Metal2 -resistance 5.500E-04 -capacitance 1.918E-04
set_layer_rc -layer Metal3 -resistance 5.797E-04 -capacitance 1.933E-04
set_layer_rc -layer Metal4 -resistance 5.388E-04 -capacitance 2.348E-04
set_layer_rc -layer Metal5 -resistance 6.826E-04 -capacitance 2.259E-04
set_wire_rc -signal -resistance 5.933E-04 -capacitance 2.09E-04
set_wire_rc -clock -resistance 5.759E-04 -capacitance 2.051E-04

set_layer_rc -via Via1 -resistance 2.0E-3
set_layer_rc -via Via2 -resistance 2.0E-3
set_layer_rc -via Via3 -resistance 2.0E-3
set_layer_rc -via Via4 -resistance 2.0E-3
set_layer_rc -via TopVia1 -resistance 0.4E-3
set_layer_rc -via TopVia2 -resistance 0.22E-3

# fast corner: sign-off's minimum capacitance
if {[info exists ::env(CORNERS)] && "fast" in $::env(CORNERS)} {
  set fast_capacitance [expr {0.88 / 1.12}]
  foreach {layer resistance capacitance} {
    Metal2 5.500E-04 1.918E-04
    Metal3 5.797E-04 1.933E-04
    Metal4 5.388E-04 2.348E-04
    Metal5 6.826E-04 2.259E-04
  } {
    set_layer_rc -corner fast -layer $layer -resistance $resistance \
      -capacitance [expr {$capacitance * $fast_capacitance}]
  }
  set_wire_rc -corner fast -signal -resistance 5.933E-04 -capacitance [expr {2.09E-04 * $fast_capacitance}]
  set_wire_rc -corner fast -clock -resistance 5.759E-04 -capacitance [expr {2.051E-04 * $fast_capacitance}]
}
