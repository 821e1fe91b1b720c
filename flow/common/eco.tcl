source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb 6_final.sdc
set block [ord::get_db_block]

# sign-off parasitics and constraints
foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  read_spef -corner $corner $::env(ECO_PARASITICS)/$name.spef
}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# database objects in the order of their names
proc by_name {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc wire_signature {net} {
  return [wire_data [$net getWire]]
}

proc wire_data {wire} {
  if {$wire eq "NULL"} {
    return ""
  }
  set signature {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend signature [$wire getOpcode $index] [$wire getData $index]
  }
  return $signature
}

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

# The router can write a trunk segment back as a single point, which leaves the trunk open
# although it counts no violation. Each such stub is joined again to the nearest via of the
# same net on its layer, along the layer's own direction.
proc mend_trunk_stubs {net} {
  set wire [$net getWire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  set vias {}
  set points {}
  set layer ""
  set rule NULL
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
        || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_END_DECODE} {
      if {$layer ne ""} {
        lappend paths [list $layer $rule $points $from_via]
      }
      if {$opcode == $odb::dbWireDecoder_END_DECODE} break
      set layer [$decoder getLayer]
      set rule NULL
      set points {}
      set from_via 0
    } elseif {$opcode == $odb::dbWireDecoder_RULE} {
      set rule [$decoder getRule]
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lappend points [lrange [$decoder getPoint] 0 1]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      set from_via 1
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set point [lindex $points end]
      lappend vias [list [[$via getBottomLayer] getName] {*}$point]
      lappend vias [list [[$via getTopLayer] getName] {*}$point]
      lappend paths [list $layer $rule $points 1]
      set layer [$decoder getLayer]
      set points [list $point]
      set from_via 1
    }
  }

  set patches {}
  set open 0
  foreach path $paths {
    lassign $path layer rule points from_via
    if {$from_via || [llength $points] != 1} continue
    lassign [lindex $points 0] x y
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set best ""
    foreach via $vias {
      lassign $via via_layer via_x via_y
      if {$via_layer ne [$layer getName]} continue
      if {$vertical ? $via_x != $x : $via_y != $y} continue
      set distance [expr {abs($via_x - $x) + abs($via_y - $y)}]
      if {$distance == 0} continue
      # a via already reached on this layer needs nothing
      set covered 0
      foreach other $paths {
        lassign $other other_layer other_rule other_points other_via
        if {$other_layer ne $layer || [llength $other_points] < 2} continue
        lassign [lindex $other_points 0] x0 y0
        lassign [lindex $other_points end] x1 y1
        if {$via_x >= min($x0, $x1) && $via_x <= max($x0, $x1) && $via_y >= min($y0, $y1) && $via_y <= max($y0, $y1)} {
          set covered 1
        }
      }
      if {$covered} continue
      if {$best eq "" || $distance < [lindex $best 2]} {
        set best [list $via_x $via_y $distance]
      }
    }
    if {$best eq ""} {
      puts "trunk stub on [$net getName] at $x $y [$layer getName] has no via to join"
      incr open
      continue
    }

    set scratch [odb::dbNet_create [$net getBlock] "trunk_mend_[$net getName]"]
    set patch [odb::dbWire_create $scratch]
    set encoder [odb::dbWireEncoder]
    $encoder begin $patch
    if {$rule ne "NULL"} {
      $encoder newPath $layer ROUTED $rule
    } else {
      $encoder newPath $layer ROUTED
    }
    $encoder addPoint $x $y
    $encoder addPoint [lindex $best 0] [lindex $best 1]
    $encoder end
    $wire append $patch
    odb::dbNet_destroy $scratch
    puts "trunk stub on [$net getName] joined: [$layer getName] $x $y to [lrange $best 0 1]"
    lappend patches [list $x $y {*}[lrange $best 0 1]]
  }
  return [list $patches $open]
}

# clock sinks restored
# Resizing a clock sink would move its pin off the routed clock wire, so any that changed get their
# own masters back.
proc restore_clock_sinks {clock_nets placements} {
  set restored {}
  foreach net $clock_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $placements [$inst getName]]} continue
      set master [lindex [dict get $placements [$inst getName]] 0]
      if {[[$inst getMaster] getName] ne $master} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        lappend restored $inst
      }
    }
  }
  # by name: the handles carry memory addresses, so their order changes from run to run
  return [lsort -unique -command by_name $restored]
}

# clock nets kept out of the repair
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  lappend clock_nets $net
  set_dont_touch [get_nets [$net getName]]
}
set clock_wires [lmap net $clock_nets { wire_signature $net }]

# state before the repair
set placements {}
foreach inst [$block getInsts] {
  dict set placements [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set nets_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [net_signature $net]
}

remove_fillers
global_route -start_incremental

# slew and capacitance
# The repaired nets are timed without wire parasitics (EST-0027), which left the first round
# 0.22 ns and 0.016 ns of slew short at sign-off, so the margins cover that.
# The nets that the repair makes have no wire parasitics either, so it sized a buffer for a fanout
# split as sg13g2_buf_1, which met 153 fF once routed and cost 0.78 ns: setup -0.663 ns at
# sign-off against +0.263 in the ECO's own timing (build rc1). Its buffers start at buf_4. The
# delay cells are buffers to the repair too, and with buf_1 and buf_2 barred it split fanouts with
# sg13g2_dlygate4sd3_1 (-1.66 ns, rc1's 6_final through the ECO again), so they wait for the hold
# repair.
set weak_buffers [get_lib_cells {*/sg13g2_buf_1 */sg13g2_buf_2 */sg13g2_dlygate*}]
set_dont_use $weak_buffers
repair_design -slew_margin 25 -cap_margin 15 -verbose
unset_dont_use $weak_buffers

# A register that the repair had sized up for its load is a clock sink, so it gets its master back
# and a buffer beside it takes the load.
set drive_index 0
foreach inst [restore_clock_sinks $clock_nets $placements] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    lassign [$iterm getAvgXY] - x y
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_drive_$drive_index -net_name eco_drive_net_$drive_index
    puts "register [$inst getName] restored, its net [$net getName] buffered"
    incr drive_index
  }
}

# sram inputs near their limit
# An SRAM input that repair_design leaves just under its 0.595 ns limit can end over it once its
# net is routed again, so drivers of macro inputs above 85% of the limit get the next drive strength.
set macro_slew_limit 0.5952
set macro_drivers {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew < 0.85 * $macro_slew_limit} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"] {
      lappend macro_drivers [list [get_full_name [get_cells -of_objects $driver]] [get_full_name $pin] $slew]
    }
  }
}
set upsized 0
foreach entry [lsort -unique -index 0 $macro_drivers] {
  lassign $entry name pin slew
  set driver [$block findInst $name]
  set master [[$driver getMaster] getName]
  if {![regexp {^(.*_)([0-9]+)$} $master -> stem strength]} continue
  set stronger ""
  foreach candidate {2 4 8 16} {
    if {$candidate <= $strength} continue
    set stronger [[ord::get_db] findMaster $stem$candidate]
    if {$stronger ne "NULL"} break
  }
  if {$stronger eq "" || $stronger eq "NULL"} {
    puts "no stronger cell for $name ($master) at $pin"
    continue
  }
  $driver swapMaster $stronger
  puts [format "macro input %s at %.3f ns: %s from %s to %s" $pin $slew $name $master [$stronger getName]]
  incr upsized
}
puts "macro input drivers upsized: $upsized"

# sram outputs near their limit
# repair_design leaves nets driven by a macro as they are, and an SRAM output whose registers were
# placed 280 um away read 76 fF at sign-off against its 64 fF limit. An SRAM output over 85% of
# that at the slow corner gets a buffer beside its pin.
set macro_cap_limit 0.064e-12
set macro_buffers 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    set sta_net [get_nets [$net getName]]
    set cap [$sta_net capacitance [sta::find_scene slow] max]
    if {$cap < 0.85 * $macro_cap_limit} continue
    lassign [$iterm getAvgXY] - x y
    insert_buffer -buffer_cell sg13g2_buf_2 -net $sta_net \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_macro_out_$macro_buffers -net_name eco_macro_out_net_$macro_buffers
    puts [format "macro output %s/%s at %.1f fF buffered" [$inst getName] [[$iterm getMTerm] getName] [expr {$cap * 1e15}]]
    incr macro_buffers
  }
}
puts "macro outputs buffered: $macro_buffers"

# setup, then hold
set_dont_use $weak_buffers
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -verbose
unset_dont_use $weak_buffers

# sram hold with room
# An SRAM's hold time grows with its input's slew, and the nets that this repair changes are timed
# here without their wires. Where the slew repair had rebuilt an SRAM data input's net, this
# session read 0.133 ns of hold and sign-off's extraction of the result 0.029 ns (write_data[67] to
# u_prefix_c A_DIN[3], hold time 0.278 against 0.293 ns, core52b's engine through this ECO with a
# hold margin of 0.09), so the SRAMs' clock pins get 0.1 ns more hold uncertainty for this repair.
set sram_clock_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical *u_macro] -filter "name =~ *_CLK"]
if {[llength $sram_clock_pins]} {
  set_clock_uncertainty -hold 0.15 $sram_clock_pins
}
repair_timing -hold -hold_margin 0.06 -verbose

set restored [llength [restore_clock_sinks $clock_nets $placements]]
puts "clock cells restored: $restored"
report_worst_slack -max
report_worst_slack -min

# legalize new and resized cells only
set ::eco_placements $placements
proc legalize_changed {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::eco_placements $name]} continue
    lassign [dict get $::eco_placements $name] master location status
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} continue
    if {$status eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
legalize_changed

# antenna diodes beside the pins that this repair made (flow/common/block_diodes.tcl)
source [file join [file dirname [file normalize [info script]]] block_diodes.tcl]
place_block_diodes eco_block_diode_ legalize_changed
check_placement

# wires of changed nets
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_signature $net]} continue
  if {[$net getSigType] eq "CLOCK"} {
    error "clock net $name changed in the repair"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "nets with destroyed wires: $destroyed"

source $::env(FASTROUTE_TCL)
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_congestion.rpt

# detailed route
set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_drc.rpt -or_seed 1 -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
set violations [drt::detailed_route_num_drvs]

# antennas
if {[repair_antennas]} {
  detailed_route {*}$route_args
  set violations [drt::detailed_route_num_drvs]
}
check_antennas -report_file $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_antennas.log

# trunk stubs
set open_stubs 0
foreach net $clock_nets {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  lassign [mend_trunk_stubs $net] patches open
  incr open_stubs $open
  foreach patch $patches {
    lassign $patch x0 y0 x1 y1
    set margin [expr {2 * [$block getDbUnitsPerMicron]}]
    set report $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_mend_drc_[$net getName]_${x0}_${y0}.rpt
    drt::check_drc -box [list [expr {min($x0, $x1) - $margin}] [expr {min($y0, $y1) - $margin}] \
      [expr {max($x0, $x1) + $margin}] [expr {max($y0, $y1) + $margin}]] -output_file $report
    set stream [open $report]
    set markers [llength [regexp -all -inline {violation type} [read $stream]]]
    close $stream
    puts "markers around the joined stub: $markers"
    incr violations $markers
  }
}

# clock nets the router rewrote
set rewritten {}
foreach net $clock_nets signature $clock_wires {
  if {[wire_signature $net] ne $signature} {
    lappend rewritten [$net getName]
  }
}
puts "router violations: $violations, open trunk stubs: $open_stubs, clock nets rewritten by the router: [llength $rewritten]"

# trunk at full width again
# The ECO's router tapers any trunk wire that it rewrites, as the flow's router does.
set ::trunk_route_args $route_args
source [file join [file dirname [file normalize [info script]]] .. stx_top trunk_widen.tcl]

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
write_def $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).def
write_verilog $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).v

# A single point that no via of its net lines up with can also be a legal pin access, so it is
# reported here and left to sign-off's trace of opens.
if {$open_stubs > 0} {
  puts "warning: $open_stubs trunk points have no via to join"
}
if {$violations > 0} {
  error "eco routing is not clean"
}
