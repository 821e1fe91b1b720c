# nets too close to the clk trunk after the post-route ECO
# The ECO's own reroute of a net that the trunk check finds too close keeps it only at the layer's
# minimum spacing from the trunk's wire, in the session that routed the design. In a session of its
# own each such net is routed again under a rule with the double spacing (flow/stx_top/trunk_clear.tcl,
# as the top's final report does). A net whose own pin lies that close to the trunk can't be routed
# apart: the cell of that pin moves to the nearest free sites at least TRUNK_MOVE_CLEARANCE um (2 by
# default) from the close point, its nets are routed again, and the check runs once more. The
# database of the ECO is written again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_OUTPUT).odb 6_final.sdc
source [file join $::env(PROJECT_ROOT) flow stx_top trunk_clear.tcl]
source [file join $::env(PROJECT_ROOT) flow common block_diodes.tcl]

# close points of the trunk check on the database as it stands: {net x y} in database units
proc trunk_close_points {block database} {
  set script [file join $::env(PROJECT_ROOT) scripts check_trunk.tcl]
  write_db $database
  catch {exec env TRUNK_ODB=$database openroad -no_splash -no_init -threads 2 -exit $script} output
  if {[regexp {TRUNK PASS} $output]} { return {} }
  if {![regexp {TRUNK FAIL} $output]} { error "trunk check gave no verdict:\n$output" }
  set dbu [$block getDbUnitsPerMicron]
  set points {}
  foreach {- name x y} [regexp -all -inline -line {close \S+ on \S+: [0-9.]+ um to net (\S+), needs [0-9.]+ um, at \(([0-9.]+), ([0-9.]+)\)} $output] {
    lappend points [list $name [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  }
  return $points
}

proc box_gap {box x y} {
  return [expr {max([$box xMin] - $x, 0, $x - [$box xMax]) + max([$box yMin] - $y, 0, $y - [$box yMax])}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round([expr {[info exists ::env(TRUNK_MOVE_CLEARANCE)] ? $::env(TRUNK_MOVE_CLEARANCE) : 2.0}] * $dbu)}]
set points [trunk_close_points $block $::env(RESULTS_DIR)/trunk_widened.odb]
if {[llength $points]} {
  remove_fillers
  block_diodes::map_sites $block
  set moved {}
  foreach point $points {
    lassign $point name x y
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "trunk check names net $name, which the database lacks" }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED" || $inst in $moved} continue
      set box [$inst getBBox]
      if {[box_gap $box $x $y] > $clearance} continue
      # the nearest free span of the cell's width whose centre lies the clearance and half the
      # cell's width away from the close point, on the cell's side of it
      set width [$box getDX]
      set side [expr {([$box xMin] + [$box xMax]) / 2 >= $x ? 1 : -1}]
      set want_x [expr {$x + $side * ($clearance + $width)}]
      set spot ""
      for {set reach [expr {5 * $dbu}]} {$reach <= 40 * $dbu && $spot eq ""} {incr reach [expr {5 * $dbu}]} {
        set spot [block_diodes::free_site $want_x [expr {([$box yMin] + [$box yMax]) / 2}] $reach $width]
        if {$spot ne ""} {
          lassign $spot left bottom orient
          if {abs($left + $width / 2 - $x) < $clearance + $width / 2 && abs($bottom - $y) < $clearance} {
            set spot ""
          }
        }
      }
      if {$spot eq ""} { error "no free sites for [$inst getName] away from the trunk" }
      lassign $spot left bottom orient
      foreach other [$inst getITerms] {
        set other_net [$other getNet]
        if {$other_net eq "NULL" || [$other_net isSpecial] || [$other_net getSigType] in {POWER GROUND}} continue
        if {[$other_net getWire] ne "NULL"} { odb::dbWire_destroy [$other_net getWire] }
      }
      $inst setOrient $orient
      $inst setLocation $left $bottom
      lappend moved $inst
      puts [format "trunk neighbours: %s of %s moved to (%.2f, %.2f) um, %.2f um from the trunk's close point" \
        [$inst getName] $name [ord::dbu_to_microns $left] [ord::dbu_to_microns $bottom] \
        [ord::dbu_to_microns [box_gap [$inst getBBox] $x $y]]]
    }
  }
  if {![llength $moved]} { error "the trunk check fails on nets whose cells lie farther than the clearance" }
  check_placement
  global_route -start_incremental
  global_route -end_incremental
  detailed_route {*}$trunk_route_args
  trunk_widen $block
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  set points [trunk_close_points $block $::env(RESULTS_DIR)/trunk_widened.odb]
  puts "trunk neighbours after the moves: [llength $points] close points"
}

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
write_def $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).def
write_verilog $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).v
