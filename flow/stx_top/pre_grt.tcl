# room for antenna diodes
# The repairs after the first global route keep three free sites on each side of every gate on an
# engine output whose driver joins late, as the tree's step left them, so that the diodes placed
# after the repairs (post_grt.tcl) stand beside their gates.
source $::env(TOP_FLOW)/late_outputs.tcl
keep_diode_room 3

# routing room in the edge strips
# With the top's own wire capacitance (setRC.tcl) the repairs before routing add buffers along the
# north strip, and the first global route then left one overflow on Metal3 where that strip meets
# the centre channel, next to an engine's unobstructed 3.15 um edge band. Global routing gets
# Metal3 at 0.15 and Metal5 at 0.10, against the floorplan's 0.3 and 0.15 that placement reads;
# Metal3 was 32% used and Metal5 17%.
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal5 0.10

# incremental routes
# After the repairs and the antenna diodes, the incremental routes stopped with GRT-0232 or had not
# ended after 15 minutes, where the full route before them ended with no overflow, so they report
# their congestion and go on. Detailed routing judges what is left.
if {[info commands flow_global_route] eq ""} {
  rename global_route flow_global_route
  proc global_route {args} {
    if {"-end_incremental" in $args} {
      lappend args -allow_congestion
    }
    flow_global_route {*}$args
  }
  # The repair after global routing left no violation on its estimate, and the detailed route then
  # showed 63, so it works to a ratio margin.
  rename repair_antennas flow_repair_antennas
  proc repair_antennas {args} {
    flow_repair_antennas {*}$args -ratio_margin 30 -allow_congestion
  }
}
