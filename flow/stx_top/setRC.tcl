# Wire parasitics that the top's flow estimates with, in place of the platform's setRC.tcl.
# Generated figures: `make rc-fit LEVEL=stx_top` (scripts/rc_fit.py) on the routed top built with
# the platform's figures (runs/top_route.rst), against sign-off's slow-corner extraction, over 6,021
# nets of 50 um or more (median error of the fit 11%): Metal2 0.192, Metal3 0.193, Metal4 0.235
# and Metal5 0.226 fF/um, where the platform gives 0.169, 0.183, 0.166 and 0.086. Resistance is
# the platform's. The estimate before routing takes 0.209 fF/um, the fit weighted by each layer's
# routed length at the top. The figures are the slow corner's (extraction's maximum, 1.12 times
# nominal), so that slew, capacitance and setup at that corner are repaired against them. Clock
# wires keep the platform's 0.145 fF/um: a build with the fit over the routed top's 943 clock nets
# (0.205) and a hold margin of 0.1 ns took 862 hold buffers after the tree and came out worse in
# setup, slew, capacitance and antennas (runs/top_route.rst).
set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.918E-04
set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.933E-04
set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 2.348E-04
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 2.259E-04
set_wire_rc -signal -resistance 2.07259E-03 -capacitance 2.09E-04
set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04

set_layer_rc -via Via1 -resistance 2.0E-3
set_layer_rc -via Via2 -resistance 2.0E-3
set_layer_rc -via Via3 -resistance 2.0E-3
set_layer_rc -via Via4 -resistance 2.0E-3
set_layer_rc -via TopVia1 -resistance 0.4E-3
set_layer_rc -via TopVia2 -resistance 0.22E-3
