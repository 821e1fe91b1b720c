# nets too close to the trunk, in a session of their own
# trunk_widen.tcl routes again every signal net that the trunk check finds too close to the widened
# trunk. In the session of the flow's own detailed route that does not converge: each new route
# wrote the whole trunk back tapered (38 paths), and the same neighbour came back in all three
# rounds (build rc1's top). In a session that starts from the routed database the router keeps the
# widened trunk (dev12's 5_2_route, 0 paths to widen again), so the top's final report sources
# this before it writes 6_final.
set ::trunk_route_args [list -output_drc $::env(REPORTS_DIR)/trunk_clear_drc.rpt -verbose 1]
foreach {name flag} {OR_SEED -or_seed DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { lappend ::trunk_route_args $flag $::env($name) }
}
source [file join [file dirname [file normalize [info script]]] trunk_widen.tcl]
