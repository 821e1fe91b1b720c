# nets too close to the trunk, in a session of their own
# trunk_widen.tcl routes again every signal net that the trunk check finds too close to the widened
# trunk. In the session of the flow's own detailed route that does not converge: each new route
# wrote the whole trunk back tapered (38 paths), and the same neighbour came back in all three
# rounds (build rc1's top). In a session that starts from the routed database the router keeps the
# widened trunk (0 paths to widen again), but it spaces another net only to the layer's minimum
# from a wire of a non-default rule, so net661 came back at less than the rule's double spacing.
# Here each neighbour is routed again under a rule of its own with the double spacing and the
# layer's width. The top's final report sources this before it writes 6_final.

# procedures of trunk_widen.tcl, without its entry section
set trunk_source [file join [file dirname [file normalize [info script]]] trunk_widen.tcl]
set stream [open $trunk_source]
set trunk_text [read $stream]
close $stream
set trunk_entry [string first "\nif \{\[info exists ::env(TRUNK_WIDEN_IN)\]\} \{" $trunk_text]
if {$trunk_entry < 0} { error "no entry section in $trunk_source" }
eval [string range $trunk_text 0 $trunk_entry]

proc trunk_neighbour_rule {block} {
  if {[$block findNonDefaultRule trunk_neighbour] ne "NULL"} return
  set tech [[$block getDb] getTech]
  set spacing {}
  set width {}
  foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] < 2 || [$layer getName] in {TopMetal1 TopMetal2}} continue
    lappend spacing [$layer getName] [ord::dbu_to_microns [expr {2 * [$layer getSpacing]}]]
    lappend width [$layer getName] [ord::dbu_to_microns [$layer getWidth]]
  }
  create_ndr -name trunk_neighbour -spacing $spacing -width $width
}

proc trunk_clear_apart {block route_args database} {
  for {set round 1} {$round <= 3} {incr round} {
    set names [trunk_neighbours $block $database]
    if {![llength $names]} {
      puts "trunk neighbours: none too close after [expr {$round - 1}] reroutes in this session"
      return
    }
    trunk_neighbour_rule $block
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "trunk check names net $name, which the database lacks" }
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      assign_ndr -ndr trunk_neighbour -net $name
    }
    puts "trunk neighbours, round $round in this session: [join $names {, }] routed again at double spacing"
    detailed_route {*}$route_args
    trunk_widen $block
  }
  set names [trunk_neighbours $block $database]
  puts "trunk neighbours: [llength $names] nets still too close after three reroutes: [join $names {, }]"
}

set trunk_route_args [list -output_drc $::env(REPORTS_DIR)/trunk_clear_drc.rpt -verbose 1]
foreach {name flag} {OR_SEED -or_seed DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { lappend trunk_route_args $flag $::env($name) }
}
set trunk_block [ord::get_db_block]
trunk_widen $trunk_block
trunk_clear_apart $trunk_block $trunk_route_args $::env(RESULTS_DIR)/trunk_widened.odb
