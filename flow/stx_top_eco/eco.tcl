source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START).odb $::env(ECO_START).sdc
set block [ord::get_db_block]
set db [ord::get_db]

# sign-off parasitics and constraints
foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  read_spef -corner $corner $::env(ECO_PARASITICS)/$name.spef
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
puts "start:"
report_worst_slack -max
report_worst_slack -min

proc by_name {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list PIN [$bterm getName]]
  }
  return [lsort $pins]
}

proc loads {net} {
  return [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc buffer_cell {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc register_cell {inst} {
  return [regexp {^sg13g2_s?dfrb} [[$inst getMaster] getName]]
}

# a net and every net that buffers repeat from it
proc repeated_nets {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [loads [lindex $nets $index]] {
      set inst [$iterm getInst]
      if {![buffer_cell $inst]} continue
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL" && $output ni $nets} { lappend nets $output }
    }
  }
  return $nets
}

# distance from a point to the nearest pin of a net
proc net_distance {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] - pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$best eq "" || $distance < $best} { set best $distance }
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
    if {$best eq "" || $distance < $best} { set best $distance }
  }
  return $best
}

proc net_xy {net} {
  set iterm [driver $net]
  if {$iterm ne ""} {
    lassign [$iterm getAvgXY] - x y
    return [list $x $y]
  }
  set bterm [lindex [$net getBTerms] 0]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# state at the start
set placements {}
foreach inst [$block getInsts] {
  dict set placements [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set nets_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [net_signature $net]
}
set clock_nets [lmap net [$block getNets] { expr {[$net getSigType] eq "CLOCK" ? $net : [continue]} }]

remove_fillers
global_route -start_incremental

# plan
set stream [open $::env(ECO_PLAN)]
set plan [split [string trim [read $stream]] "\n"]
close $stream
set new_cells {}
set cell_kind {}
set cell_pins {}
set rewires {}
set outputs {}
foreach line $plan {
  set fields [split $line "\t"]
  switch -- [lindex $fields 0] {
    cell {
      lassign $fields - name master kind
      lappend new_cells $name
      dict set cell_kind $name [list $master $kind]
    }
    pin {
      lassign $fields - name pin direction key
      dict lappend cell_pins $name [list $pin $direction $key]
    }
    rewire {
      lassign $fields - name pin key
      lappend rewires [list $name $pin $key]
    }
    output {
      lassign $fields - port key
      lappend outputs [list $port $key]
    }
    default {
      error "eco plan: unknown line '$line'"
    }
  }
}

# registers take the scan flop that the flow gave their kind
proc scan_master {master} {
  set scan [[ord::get_db] findMaster [string map {sg13g2_dfrbp sg13g2_sdfrbp} $master]]
  if {$scan eq "NULL"} { error "no scan flop for $master" }
  return $scan
}

set created {}
foreach name $new_cells {
  lassign [dict get $cell_kind $name] master kind
  if {$kind eq "register"} {
    set inst_name [db_name $name]
    set cell [scan_master $master]
  } else {
    set inst_name eco_[db_name $name]
    set cell [$db findMaster $master]
  }
  if {[$block findInst $inst_name] ne "NULL"} { error "instance $inst_name exists already" }
  set inst [odb::dbInst_create $block $cell $inst_name]
  dict set created $name $inst
}

# boundary sources in the database
proc source_net {key} {
  set block [ord::get_db_block]
  lassign [split $key :] kind what
  switch -- $kind {
    cell {
      set slash [string last / $what]
      set inst [$block findInst [db_name [string range $what 0 [expr {$slash - 1}]]]]
      if {$inst eq "NULL"} { error "eco plan: no instance for $key" }
      set iterm [$inst findITerm [string range $what [expr {$slash + 1}] end]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block eco_[string map {/ _} [db_name $what]]]
        $iterm connect $net
      }
      return $net
    }
    net {
      set net [$block findNet $what]
      if {$net eq "NULL"} { error "eco: no net $what" }
      return $net
    }
    port {
      set bterm [$block findBTerm $what]
      if {$bterm eq "NULL"} { error "eco plan: no port for $key" }
      return [$bterm getNet]
    }
  }
  error "eco plan: $key is no source"
}

set new_nets {}
proc new_net {key} {
  global new_nets block
  if {![dict exists $new_nets $key]} {
    dict set new_nets $key [odb::dbNet_create $block eco_net_[lindex [split $key :] 1]]
  }
  return [dict get $new_nets $key]
}

# first places: each new cell between the start cells that it connects, by relaxation
set anchors {}
set sink_points {}
foreach name $new_cells {
  set points {}
  foreach entry [dict get $cell_pins $name] {
    lassign $entry pin direction key
    if {[string match cell:* $key] || [string match port:* $key]} {
      if {[string match port:* $key] || [string match *GCLK $key]} continue
      set repeats [repeated_nets [source_net $key]]
      if {[tcl::mathop::+ {*}[lmap net $repeats { llength [loads $net] }]] > 32} continue
      lappend points [net_xy [source_net $key]]
    }
  }
  dict set anchors $name $points
}
foreach entry $rewires {
  lassign $entry name pin key
  set inst [$block findInst [db_name $name]]
  lassign [$inst getLocation] x y
  if {[string match new:* $key]} { dict lappend sink_points $key [list $x $y] }
}
foreach entry $outputs {
  lassign $entry port key
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  dict lappend sink_points $key [list [$box xCenter] [$box yCenter]]
}
set driven_by {}
set users {}
foreach name $new_cells {
  foreach entry [dict get $cell_pins $name] {
    lassign $entry pin direction key
    if {![string match new:* $key]} continue
    if {$direction eq "output"} { dict set driven_by $key $name } else { dict lappend users $key $name }
  }
}
# A new register of a bus whose other bits exist goes between the two bits nearest in index, so
# that it shares their wiring, and holds that place while the logic relaxes round it.
set bus_bits {}
foreach inst [$block getInsts] {
  set plain [string map {\\[ [ \\] ]} [$inst getName]]
  if {![dict exists $placements [$inst getName]]} continue
  if {[regexp {^(.*)\[([0-9]+)\]\$_} $plain -> bus index] && [register_cell $inst]} {
    dict lappend bus_bits $bus [list $index $inst]
  }
}
set pinned {}
foreach name $new_cells {
  if {[lindex [dict get $cell_kind $name] 1] ne "register"} continue
  if {![regexp {^(.*)\[([0-9]+)\]\$_} $name -> bus index] || ![dict exists $bus_bits $bus]} continue
  set nearest [lrange [lsort -integer -index 0 [lmap bit [dict get $bus_bits $bus] {
    list [expr {abs([lindex $bit 0] - $index)}] [lindex $bit 1] }]] 0 1]
  set xs [lmap bit $nearest { lindex [[lindex $bit 1] getLocation] 0 }]
  set ys [lmap bit $nearest { lindex [[lindex $bit 1] getLocation] 1 }]
  dict set pinned $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  puts "register $name placed by [lmap bit $nearest { [lindex $bit 1] getName }]"
}

set all_points {}
dict for {name points} $anchors { lappend all_points {*}$points }
dict for {name point} $pinned { lappend all_points $point }
set centre_x [expr {[tcl::mathop::+ {*}[lmap point $all_points { lindex $point 0 }]] / [llength $all_points]}]
set centre_y [expr {[tcl::mathop::+ {*}[lmap point $all_points { lindex $point 1 }]] / [llength $all_points]}]
set place {}
foreach name $new_cells { dict set place $name [list $centre_x $centre_y] }
set place [dict merge $place $pinned]
for {set round 0} {$round < 50} {incr round} {
  set next {}
  foreach name $new_cells {
    if {[dict exists $pinned $name]} {
      dict set next $name [dict get $pinned $name]
      continue
    }
    set points [dict get $anchors $name]
    foreach entry [dict get $cell_pins $name] {
      lassign $entry pin direction key
      if {![string match new:* $key]} continue
      if {$direction eq "output"} {
        if {[dict exists $sink_points $key]} { lappend points {*}[dict get $sink_points $key] }
        if {[dict exists $users $key]} {
          foreach other [dict get $users $key] { lappend points [dict get $place $other] }
        }
      } elseif {[dict exists $driven_by $key]} {
        lappend points [dict get $place [dict get $driven_by $key]]
      }
    }
    if {![llength $points]} { set points [list [dict get $place $name]] }
    dict set next $name [list [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points]))}] \
      [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points]))}]]
  }
  set place $next
}
foreach name $new_cells {
  set inst [dict get $created $name]
  $inst setLocation {*}[dict get $place $name]
  $inst setPlacementStatus PLACED
}

# clock pins on the nearest leaf of their clock, other sources on their nearest repeat
proc nearest_net {nets x y} {
  set best ""
  foreach net $nets {
    lassign [net_xy $net] net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
  }
  return [lindex $best 1]
}

proc clock_leaves {net} {
  set leaves {}
  foreach candidate [repeated_nets $net] {
    set sinks 0
    set buffers 0
    foreach iterm [loads $candidate] {
      if {[buffer_cell [$iterm getInst]]} { incr buffers } elseif {[[$iterm getMTerm] getName] eq "CLK"} { incr sinks }
    }
    if {$sinks > 0 && $buffers == 0} { lappend leaves $candidate }
  }
  return $leaves
}

# A data source reaches a new load through its nearest repeat that has room under the fanout
# limit of 8, within 200 um. Past that, or with no room, the load gets a buffer of its own beside
# it, which is attached in the same way, so no start net goes over the limit.
set fanout_limit 8
set fanout_buffers {}
set fanout_index 0
proc attach {key iterm x y} {
  global block db fanout_limit fanout_buffers fanout_index new_cells created
  set reach [ord::microns_to_dbu 200]
  set best ""
  set candidates [repeated_nets [source_net $key]]
  if {[dict exists $fanout_buffers $key]} { lappend candidates {*}[dict get $fanout_buffers $key] }
  # A port's own net keeps its port buffer as its only load where the port has one.
  if {[llength $candidates] > 1} {
    set candidates [lmap net $candidates { expr {[llength [$net getBTerms]] ? [continue] : $net} }]
  }
  foreach net $candidates {
    if {[llength [loads $net]] >= $fanout_limit} continue
    set distance [net_distance $net $x $y]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
  }
  if {$best ne "" && [lindex $best 0] <= $reach} {
    $iterm connect [lindex $best 1]
    return
  }

  # Otherwise the load gets a buffer beside it, fed from the signal's nearest repeat. The channels
  # between the engines have no rows, so a far repeat with room would cost a wire that no buffer
  # can split.
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] eco_fanout_$fanout_index]
  set net [odb::dbNet_create $block eco_fanout_net_$fanout_index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm X] connect $net
  lappend new_cells eco_fanout_$fanout_index
  dict set created eco_fanout_$fanout_index $buffer
  dict lappend fanout_buffers $key $net
  incr fanout_index
  $iterm connect $net
  set full ""
  foreach candidate $candidates {
    if {$candidate eq $net} continue
    set distance [net_distance $candidate $x $y]
    if {$full eq "" || $distance < [lindex $full 0]} { set full [list $distance $candidate] }
  }
  set full [lindex $full 1]
  if {[llength [loads $full]] < $fanout_limit} {
    [$buffer findITerm A] connect $full
    return
  }

  # A full repeat hands its two loads nearest to the new one to the buffer.
  set keyed [lmap load [loads $full] {
    lassign [$load getAvgXY] - load_x load_y
    list [expr {abs($load_x - $x) + abs($load_y - $y)}] $load
  }]
  foreach pair [lrange [lsort -integer -index 0 $keyed] 0 1] {
    set load [lindex $pair 1]
    $load disconnect
    $load connect $net
    puts "load [[$load getInst] getName]/[[$load getMTerm] getName] moved behind [$buffer getName]"
  }
  [$buffer findITerm A] connect $full
}

# A new register's clock goes onto the nearest leaf of its own clock or clock gate that has room
# under the fanout limit within 300 um. The gated clocks' leaves hold seven sinks each, so where
# they are full the register gets a new leaf buffer on the gate's own output net; no buffer of the
# tree is changed.
set eco_leaves {}
set leaf_index 0
proc clock_leaf {key x y {siblings {}}} {
  global block db fanout_limit eco_leaves leaf_index new_cells created
  set reach [ord::microns_to_dbu 300]
  set best ""

  # A bit of a bus takes a leaf of its other bits, so that it shares their latency, or a new leaf
  # beside theirs on the same branch.
  if {[llength $siblings]} {
    if {[dict exists $eco_leaves $key]} { lappend siblings {*}[dict get $eco_leaves $key] }
    foreach net $siblings {
      if {[llength [loads $net]] >= $fanout_limit} continue
      lassign [net_xy $net] net_x net_y
      set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
    }
    if {$best ne ""} { return [lindex $best 1] }
    set nearest [[driver [nearest_net $siblings $x $y]] getInst]
    set parent [expr {[buffer_cell $nearest] ? [[$nearest findITerm A] getNet] : ""}]
    if {$parent ne "" && [llength [loads $parent]] < $fanout_limit} {
      lassign [$nearest getLocation] nearest_x nearest_y
      return [new_leaf $key $parent $nearest_x $nearest_y [$nearest getMaster]]
    }
  }
  set candidates [clock_leaves [source_net $key]]
  if {[dict exists $eco_leaves $key]} { lappend candidates {*}[dict get $eco_leaves $key] }
  foreach net $candidates {
    if {[llength [loads $net]] >= $fanout_limit} continue
    lassign [net_xy $net] net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 0])} { set best [list $distance $net] }
  }
  if {$best ne ""} { return [lindex $best 1] }
  set root [source_net $key]
  set root_driver [driver $root]
  if {$root_driver ne "" && ![buffer_cell [$root_driver getInst]]} {
    set root [clock_tap $key $root [$root_driver getInst]]
  }
  if {[llength [loads $root]] >= $fanout_limit} { error "no clock leaf with room for $key, and its root net is full" }
  return [new_leaf $key $root $x $y [$db findMaster sg13g2_buf_8]]
}

# A clock gate (sg13g2_slgcp_1) drives its own tree's first buffer through a short wire. New
# leaves hung straight on its output, each beside its registers, added their pins and long wires
# to that load: in the first ECO the gate of u_collect.record_clk went from one load to three
# (71.5 fF), its delay at the fast corner to 0.193 ns, and every register of its tree was clocked
# later, which cut a shift path's hold slack to 0.0375 ns (eco_full of build s13a). New leaves on
# a gate's output therefore share one tap buffer placed at the gate, which adds one small input
# pin to the gate's load and carries the long wires itself.
set eco_taps {}
set tap_index 0
proc clock_tap {key root gate} {
  global block db fanout_limit eco_taps tap_index new_cells created
  if {[dict exists $eco_taps $key]} {
    set net [dict get $eco_taps $key]
    if {[llength [loads $net]] < $fanout_limit} { return $net }
  }
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] eco_tap_$tap_index]
  set net [odb::dbNet_create $block eco_tap_net_$tap_index]
  $net setSigType CLOCK
  lassign [$gate getLocation] gate_x gate_y
  $buffer setLocation $gate_x $gate_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $root
  [$buffer findITerm X] connect $net
  lappend new_cells eco_tap_$tap_index
  dict set created eco_tap_$tap_index $buffer
  dict set eco_taps $key $net
  incr tap_index
  puts "new clock tap eco_tap_[expr {$tap_index - 1}] at [$gate getName] on [$root getName]"
  return $net
}

proc new_leaf {key root x y master} {
  global block eco_leaves leaf_index new_cells created
  set buffer [odb::dbInst_create $block $master eco_leaf_$leaf_index]
  set net [odb::dbNet_create $block eco_leaf_net_$leaf_index]
  $net setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $root
  [$buffer findITerm X] connect $net
  lappend new_cells eco_leaf_$leaf_index
  dict set created eco_leaf_$leaf_index $buffer
  dict lappend eco_leaves $key $net
  incr leaf_index
  puts "new clock leaf eco_leaf_[expr {$leaf_index - 1}] on [$root getName]"
  return $net
}

set tie_index 0
foreach name $new_cells {
  set inst [dict get $created $name]
  lassign [$inst getLocation] x y
  foreach entry [dict get $cell_pins $name] {
    lassign $entry pin direction key
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "no pin $pin on $name" }
    if {[string match new:* $key]} {
      $iterm connect [new_net $key]
    } elseif {[string match const:* $key]} {
      set value [lindex [split $key :] 1]
      set tie [odb::dbInst_create $block [$db findMaster [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]] eco_tie_$tie_index]
      set net [odb::dbNet_create $block eco_tie_net_$tie_index]
      [$tie findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
      $iterm connect $net
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      lappend new_cells eco_tie_$tie_index
      dict set created eco_tie_$tie_index $tie
      incr tie_index
    } elseif {$pin eq "CLK"} {
      set siblings {}
      if {[regexp {^(.*)\[([0-9]+)\]\$_} $name -> bus] && [dict exists $bus_bits $bus]} {
        foreach bit [dict get $bus_bits $bus] {
          set leaf [[[lindex $bit 1] findITerm CLK] getNet]
          if {$leaf ni $siblings} { lappend siblings $leaf }
        }
      }
      $iterm connect [clock_leaf $key $x $y $siblings]
      puts "clock of $name on leaf [[$iterm getNet] getName]"
    } else {
      attach $key $iterm $x $y
    }
  }
}

# A new leaf beside its bits' leaf keeps the stub on their shared parent net short. A leaf behind
# a tap starts at its first register, and moves to the centre of all of its registers once they
# are known.
foreach key [dict keys $eco_leaves] {
  foreach net [dict get $eco_leaves $key] {
    set buffer [[driver $net] getInst]
    if {![string match eco_tap_net_* [[[$buffer findITerm A] getNet] getName]]} continue
    set sum_x 0
    set sum_y 0
    set sinks [loads $net]
    foreach load $sinks {
      lassign [[$load getInst] getLocation] load_x load_y
      incr sum_x $load_x
      incr sum_y $load_y
    }
    $buffer setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
    puts "clock leaf [$buffer getName] at the centre of its [llength $sinks] registers"
  }
}

# changed registers and outputs
# The nets that lose a load are the only places where a cell can fall dead.
set orphans {}
set removed {}
foreach entry $rewires {
  lassign $entry name pin key
  set iterm [[$block findInst [db_name $name]] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} { lappend orphans [$iterm getNet] }
  $iterm disconnect
  $iterm connect [expr {[string match new:* $key] ? [new_net $key] : [source_net $key]}]
  puts "register $name: $pin rewired"
}

# Every output port has a buffer at its pin. The constant bits had only a tie cell there, so they
# get a buffer of the kind that drives their neighbours.
set port_buffer_master ""
foreach bterm [$block getBTerms] {
  if {![string match stx_data* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  set iterm [driver [$bterm getNet]]
  if {$iterm ne "" && [buffer_cell [$iterm getInst]]} {
    set port_buffer_master [[$iterm getInst] getMaster]
    break
  }
}
foreach entry $outputs {
  lassign $entry port key
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set iterm [driver $net]
  if {$iterm ne "" && [buffer_cell [$iterm getInst]]} {
    set iterm [[$iterm getInst] findITerm A]
    lappend orphans [$iterm getNet]
    $iterm disconnect
    $iterm connect [new_net $key]
  } else {
    if {$iterm ne ""} {
      set tie [$iterm getInst]
      $iterm disconnect
      if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
        lappend removed [$tie getName]
        odb::dbInst_destroy $tie
      }
    }
    if {$port_buffer_master eq ""} { error "no output buffer to copy for $port" }
    set buffer [odb::dbInst_create $block $port_buffer_master eco_output_[string map {[ _ ] {}} $port]]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$box xCenter] [$box yCenter]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [new_net $key]
    [$buffer findITerm X] connect $net
  }
  puts "output $port: driven by the ECO"
}

# dead cells swept, from the nets that lost a load back through their drivers
while {[llength $orphans]} {
  set net [lindex $orphans 0]
  set orphans [lrange $orphans 1 end]
  if {[llength [loads $net]] || [llength [$net getBTerms]]} continue
  set source [driver $net]
  if {$source eq ""} continue
  set inst [$source getInst]
  if {[[$inst getMaster] isBlock] || [register_cell $inst]} continue
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
  foreach input $inputs {
    if {[$input getSigType] eq "CLOCK"} continue
    lappend orphans $input
  }
}
puts "cells removed: [llength $removed]"
foreach name [lsort $removed] { puts "  removed $name" }

# scan: each new register goes into the chain of its nearest start register, in front of it
# the clock gate or port behind a clock pin, through the tree's buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {1} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set source [driver $net]
    if {$source eq ""} { return "" }
    set inst [$source getInst]
    if {![buffer_cell $inst]} { return [$inst getName] }
    set net [[$inst findITerm A] getNet]
  }
}

set chain_registers {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrb* [[$inst getMaster] getName]]} continue
  if {![dict exists $placements [$inst getName]]} continue
  lappend chain_registers $inst
}
set new_registers [lmap name $new_cells { expr {[dict exists $cell_kind $name] && [lindex [dict get $cell_kind $name] 1] eq "register" ? [dict get $created $name] : [continue]} }]
set inserted {}
foreach inst $new_registers {
  set root [clock_root [$inst findITerm CLK]]
  set leaf [[$inst findITerm CLK] getNet]
  lassign [$inst getLocation] x y
  set best ""
  foreach same_leaf {1 0} {
    foreach other $chain_registers {
      if {[dict exists $inserted [$other getName]]} continue
      if {$same_leaf && [[$other findITerm CLK] getNet] ne $leaf} continue
      lassign [$other getLocation] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$best ne "" && $distance >= [lindex $best 0]} continue
      if {[clock_root [$other findITerm CLK]] ne $root} continue
      set best [list $distance $other]
    }
    if {$best ne ""} break
  }
  if {$best eq ""} { error "no scan chain of $root near [$inst getName]" }
  set next [lindex $best 1]
  set scan_in [$next findITerm SCD]
  set before [$scan_in getNet]
  $scan_in disconnect
  [$inst findITerm SCD] connect $before
  set q_net [[$inst findITerm Q] getNet]
  if {$q_net eq "NULL"} {
    set q_net [odb::dbNet_create $block eco_scan_[llength [dict keys $inserted]]]
    [$inst findITerm Q] connect $q_net
  }
  $scan_in connect $q_net
  lassign [$inst getLocation] x y
  attach net:[[[$next findITerm SCE] getNet] getName] [$inst findITerm SCE] $x $y
  dict set inserted [$next getName] [$inst getName]
  puts "scan: [$inst getName] in front of [$next getName]"
}

# keep-out under the clock trunk
source [file join $::env(TOP_FLOW) .. stx_top_eco trunk_keepout.tcl]
set trunk_keepout [trunk_keepout $block]

# legalize the new cells only
proc legalize_new {} {
  global block placements
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $placements [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  global trunk_keepout
  keepout_detailed_placement $block $trunk_keepout
  set inside [keepout_overlaps [lmap inst [$block getInsts] {
    expr {[dict exists $placements [$inst getName]] ? [continue] : $inst}
  }] $trunk_keepout]
  puts "new cells under the trunk's keep-out: [llength $inside] $inside"
  if {[llength $inside]} { error "new cells under the clock trunk" }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement
  set moved 0
  foreach inst $held {
    lassign [dict get $placements [$inst getName]] master location
    if {[$inst getLocation] ne $location || [[$inst getMaster] getName] ne $master} { incr moved }
  }
  puts "start cells moved: $moved"
  if {$moved} { error "the legalizer moved start cells" }
}
legalize_new

# long new nets buffered, with every start net held
# Start cells are not held, because a buffer can't go in front of a held load pin (ODB-1211); the
# legalization after it stops if a start cell changed.
set held_objects {}
foreach net [$block getNets] {
  if {[dict exists $nets_before [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_objects $net
  }
}
repair_design -max_wire_length 400 -slew_margin 20 -cap_margin 30 -verbose
legalize_new
foreach object $held_objects {
  $object setDoNotTouch 0
}

# timing before routing, new nets without wires
puts "after the edit:"
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -through [get_pins -of_objects [get_cells eco_*]] -format full_clock_expanded -digits 3

# a trial of the edit alone
if {[info exists ::env(ECO_EDIT_ONLY)]} {
  orfs_write_db $::env(RESULTS_DIR)/6_eco_edit.odb
  exit
}

# wires of changed nets
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_signature $net]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  puts "net $name rerouted"
}
puts "nets with destroyed wires: $destroyed"

source $::env(FASTROUTE_TCL)
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# slew of the routed nets on their global routes
# An incremental route can take a changed start net a long way round the new cells (_07133_, the
# APB read decode behind a nor2_1, went from 352 to 810 um and 2.67 ns against the 2.51 ns limit).
# A net whose driver's slew comes within repair_design's 20% margin of the limit gets a buffer
# beside its driver that takes every load, and is routed again.
proc slow_nets {} {
  global block nets_before
  estimate_parasitics -global_routing
  set limit [expr {0.8 * [sta::max_slew_check_limit]}]
  set slow {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_signature $net]} continue
    set source [driver $net]
    if {$source eq ""} continue
    set slew [get_property [sta::find_pin [$source getName]] slew_max]
    if {$slew > $limit} {
      puts [format "slew on the global route: %s %.3f ns (at most %.3f)" $name $slew $limit]
      lappend slow $net
    }
  }
  return $slow
}
set slow [slow_nets]
if {[llength $slow]} {
  global_route -start_incremental
  set slew_index 0
  foreach net $slow {
    set source [driver $net]
    lassign [[$source getInst] getLocation] x y
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] eco_slew_$slew_index]
    set output [odb::dbNet_create $block eco_slew_net_$slew_index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach load [loads $net] {
      $load disconnect
      $load connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    lappend new_cells eco_slew_$slew_index
    dict set created eco_slew_$slew_index $buffer
    puts "slew buffer eco_slew_$slew_index behind [[$source getInst] getName] on [$net getName]"
    incr slew_index
  }
  legalize_new
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
  set still [slow_nets]
  if {[llength $still]} { error "slew over the margin after buffering: [lmap net $still { $net getName }]" }
}

# detailed route, saved for the next step, which runs in a session of its own
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -or_seed 1 -droute_end_iter 24 -verbose 1]
detailed_route {*}$route_args
puts "router violations after the first route: [drt::detailed_route_num_drvs]"
orfs_write_db $::env(RESULTS_DIR)/6_eco_route.odb
