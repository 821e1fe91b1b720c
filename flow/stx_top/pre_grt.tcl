source $::env(TOP_FLOW)/antennas.tcl

# routing room in the edge strips
# With the top's own wire capacitance (setRC.tcl) the repairs before routing add buffers along the
# north strip, and the first global route then left one overflow on Metal3 where that strip meets
# the centre channel, next to an engine's unobstructed 3.15 um edge band. Global routing gets
# Metal3 at 0.15 and Metal5 at 0.10, against the floorplan's 0.3 and 0.15 that placement reads;
# Metal3 was 32% used and Metal5 17%.
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal5 0.10
