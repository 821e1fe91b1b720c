# Finish of the post-route ECO: the router's leftovers, antennas, the trunk at full width, fill.
# It runs in a session of its own on 6_eco_route.odb, which eco.tcl writes after its first
# detailed route. The trunk widening has only been seen to work in a session that has not routed
# the design before (flow/stx_top/trunk_widen.tcl), and release 1.5's first layout stopped with
# ODB-0269 when a second global route of the rerouting ran in the session of the first detailed
# route, so both are done here from the saved database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_route.odb $::env(ECO_START).sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

source [file join $::env(TOP_FLOW) .. stx_top_eco trunk_keepout.tcl]
set trunk_names [lmap net [trunk_nets $block] { $net getName }]
set trunk_keepout [trunk_keepout $block]

# violations and the nets they name in a report of the router
proc report_violations {report} {
  if {![file exists $report]} { error "router report $report is missing" }
  set count 0
  set names {}
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^violation type:} $line]} {
      incr count
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.+)$} $source -> name]} { lappend names $name }
      }
    } elseif {[regexp {^\s*bbox = } $line]} {
    } elseif {[string trim $line] ne ""} {
      error "router report $report: unparsed line: $line"
    }
  }
  close $stream
  return [list $count [lsort -unique $names]]
}

set route_args [list -or_seed 1 -droute_end_iter 64 -verbose 1]
foreach stale [glob -nocomplain $::env(REPORTS_DIR)/eco_drc_*.rpt] {
  file delete $stale
}
set report $::env(REPORTS_DIR)/eco_drc.rpt
lassign [report_violations $report] violations names
puts "router violations after the first route: $violations"

# router violations
# Each round destroys the wires of the signal nets that the last report names, the trunk
# excepted, routes them again from new global routes round the trunk as drawn, and stops once the
# router is clean, at most three rounds.
source $::env(FASTROUTE_TCL)
set reroute_rounds 0
while {$violations > 0} {
  incr reroute_rounds
  if {$reroute_rounds > 3} { error "$violations router violations after three rounds of rerouting" }
  global_route -start_incremental
  set ripped {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "router report names net $name, which the block lacks" }
    if {[$net isSpecial] || $name in $trunk_names} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend ripped $name
  }
  puts "reroute round $reroute_rounds: $violations violations, nets rerouted: $ripped"
  if {![llength $ripped]} { error "$violations router violations name no signal net outside the trunk" }
  global_route -end_incremental -allow_congestion
  set report $::env(REPORTS_DIR)/eco_drc_reroute_$reroute_rounds.rpt
  detailed_route -output_drc $report {*}$route_args
  set violations [drt::detailed_route_num_drvs]
  lassign [report_violations $report] counted names
  if {$counted != $violations} { error "router counts $violations violations, its report $counted" }
}

# antennas
# A round of diodes and rerouting can leave a new violation on a net that the router moved, so the
# repair runs until it finds nothing, at most three rounds.
set antenna_rounds 0
while {[set antenna_nets [check_antennas]] > 0} {
  incr antenna_rounds
  if {$antenna_rounds > 3} { error "$antenna_nets nets break antenna rules after three rounds of repair" }
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
  }
  repair_antennas -ratio_margin 30 -allow_congestion
  # the new diodes legalized outside the trunk's keep-out, every other cell locked
  set diodes {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      if {[lindex [dict get $before [$inst getName]] 1] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    } else {
      lappend diodes $inst
    }
  }
  keepout_detailed_placement $block $trunk_keepout
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      $inst setPlacementStatus [lindex [dict get $before [$inst getName]] 1]
    }
  }
  check_placement
  set moved 0
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] &&
        [$inst getLocation] ne [lindex [dict get $before [$inst getName]] 0]} { incr moved }
  }
  set inside [keepout_overlaps $diodes $trunk_keepout]
  puts "antenna round $antenna_rounds: [llength $diodes] diodes, under the trunk's keep-out: [llength $inside] $inside, other cells moved: $moved"
  if {[llength $inside]} { error "diodes under the clock trunk" }
  if {$moved} { error "the legalizer moved cells other than the new diodes" }
  set report $::env(REPORTS_DIR)/eco_drc_antenna_$antenna_rounds.rpt
  detailed_route -output_drc $report {*}$route_args
  set violations [drt::detailed_route_num_drvs]
}
if {![string is integer -strict $antenna_nets]} { error "check_antennas gave no count: $antenna_nets" }
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
puts "router violations: $violations, reroute rounds: $reroute_rounds, antenna rounds: $antenna_rounds"

# trunk at full width again
set ::trunk_route_args [concat [list -output_drc $::env(REPORTS_DIR)/eco_drc_trunk.rpt] $route_args]
source $::env(TOP_FLOW)/trunk_widen.tcl
# the neighbours' reroutes, if any, are the last route
if {[file exists $::env(REPORTS_DIR)/eco_drc_trunk.rpt]} {
  set violations [lindex [report_violations $::env(REPORTS_DIR)/eco_drc_trunk.rpt] 0]
  puts "router violations after the trunk's neighbours were rerouted: $violations"
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
if {$violations > 0} {
  error "eco routing is not clean"
}
