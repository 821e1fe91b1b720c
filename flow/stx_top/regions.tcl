set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [ord::microns_to_dbu 5]

# spine and engine pin fields
set engines [lmap instance [$block getInsts] {
  expr {[[$instance getMaster] getName] eq "stx_engine" ? $instance : [continue]}
}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set spine_bottom [$core yMin]
set spine_top [$core yMax]
set west_edge [$core xMax]
set east_edge [$core xMin]
foreach engine $engines {
  set box [$engine getBBox]
  if {[$box yMin] < $centre_y} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax] + $halo)}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin] - $halo)}]
  }
  set west_edge [expr {min($west_edge, [$box xMax])}]
  set east_edge [expr {max($east_edge, [$box xMin])}]
}
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set centre_x [expr {($west_edge + $east_edge) / 2}]

proc pin_span {engines pattern side centre_x} {
  set low Inf
  set high -Inf
  foreach engine $engines {
    foreach iterm [$engine getITerms] {
      if {![string match $pattern [[$iterm getMTerm] getName]]} continue
      lassign [$iterm getAvgXY] - x
      if {($x < $centre_x) != ($side eq "west")} continue
      set low [expr {min($low, $x)}]
      set high [expr {max($high, $x)}]
    }
  }
  return [list $low $high]
}

# unit of every cell
# Registers and clock gates carry their unit in their names. A gate goes to the unit whose registers
# its output cone reaches, and one that feeds more than one unit stays free.
proc unit_of {name} {
  if {[regexp {^u_load\.engine_load\\?\[([0-9])} $name -> engine]} { return u_load_engine$engine }
  if {[regexp {^(u_[a-z0-9_]+)\.} $name -> unit]} { return $unit }
  return ""
}

proc sequential {master} {
  return [expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL"}]
}

set owners {}
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {![sequential $master] || [$master isBlock]} continue
  set unit [unit_of [$instance getName]]
  if {$unit eq ""} continue
  dict set owners [$instance getName] $unit
  set frontier [list $instance]
  while {[llength $frontier]} {
    set next {}
    foreach sink $frontier {
      foreach iterm [$sink getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} continue
          set cell [$driver getInst]
          if {[sequential [$cell getMaster]]} continue
          set name [$cell getName]
          if {![dict exists $owners $name]} {
            dict set owners $name $unit
            lappend next $cell
          } elseif {[dict get $owners $name] ne $unit && [dict get $owners $name] ne "shared"} {
            dict set owners $name shared
            lappend next $cell
          }
        }
      }
    }
    set frontier $next
  }
}

# area of each unit
set unit_area {}
dict for {name unit} $owners {
  if {$unit eq "shared"} continue
  set master [[$block findInst $name] getMaster]
  dict incr unit_area $unit [expr {[$master getWidth] * [$master getHeight]}]
}
set spine_height [expr {$spine_top - $spine_bottom}]
set density $::env(STX_REGION_DENSITY)
proc length {units half} {
  upvar unit_area unit_area spine_height spine_height density density
  set area 0
  foreach unit $units {
    if {[dict exists $unit_area $unit]} { incr area [dict get $unit_area $unit] }
  }
  set height [expr {$half ? $spine_height / 2 : $spine_height}]
  return [expr {round($area / ($height * $density))}]
}

# places along the spine
# The data flow runs west to east: the link and reduction at the west edge by the disparity ports,
# scoring and prefix sums east of them, the loader at the engines' load pins, the APB registers
# (north half) and the TAP and BIST sequencer (south half) between the two load pin fields, and the
# collector east of them up to the stream output at the east edge. Cells that feed more than one
# unit, the loader's own control and the settings registers are left to the placer.
set places {}
set x [expr {[$core xMin] + $halo}]
foreach unit {u_link_rx u_reduce u_score u_prefix} {
  set next [expr {$x + [length $unit 0]}]
  dict set places $unit [list [list $x $spine_bottom $next $spine_top]]
  set x $next
}
set front_end $x

# Each engine's bank of load registers stands beside the engine's load pins, in the half of the
# spine that faces it, and reaches away from the centre.
lassign [pin_span $engines ld_* west $centre_x] - load_west_high
lassign [pin_span $engines ld_* east $centre_x] load_east_low -
set load_west $load_west_high
set load_east $load_east_low
foreach engine $engines {
  set box [$engine getBBox]
  set unit u_load_engine[string index [$engine getName] end]
  set length [length $unit 1]
  set half [expr {[$box yMin] < $centre_y ? [list $spine_bottom $spine_middle] : [list $spine_middle $spine_top]}]
  if {[$box xMin] < $centre_x} {
    set west [expr {$load_west_high - $length}]
    dict set places $unit [list [list $west [lindex $half 0] $load_west_high [lindex $half 1]]]
    set load_west [expr {min($load_west, $west)}]
  } else {
    set east [expr {$load_east_low + $length}]
    dict set places $unit [list [list $load_east_low [lindex $half 0] $east [lindex $half 1]]]
    set load_east [expr {max($load_east, $east)}]
  }
}
if {$load_west < $front_end} { error "load registers overlap the front end" }
dict set places u_apb_regs [list [list $load_west_high $spine_middle $load_east_low $spine_top]]
dict set places u_tap [list [list $load_west_high $spine_bottom $load_east_low $spine_middle]]
dict set places u_mbist_seq [dict get $places u_tap]

set stream_west [expr {[$core xMax] - $halo - [length u_stream_tx 0]}]
dict set places u_stream_tx [list [list $stream_west $spine_bottom [expr {[$core xMax] - $halo}] $spine_top]]
dict set places u_collect [list [list $load_east $spine_bottom $stream_west $spine_top]]

# fences
# The placer counts every placement blockage against each region's room (GPL-0301), so the
# blockages beside the engines go. Their rows are gone already, which keeps cells out as well.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
set regions {}
dict for {unit boxes} $places {
  set key [join [lindex $boxes 0]]
  if {![dict exists $regions $key]} {
    set region [odb::dbRegion_create $block "region_$unit"]
    $region setRegionType INCLUSIVE
    foreach box $boxes { odb::dbBox_create $region {*}$box }
    dict set regions $key [odb::dbGroup_create $region "group_$unit"]
  }
  dict set groups $unit [dict get $regions $key]
}
set members {}
dict for {name unit} $owners {
  if {![dict exists $groups $unit]} continue
  [dict get $groups $unit] addInst [$block findInst $name]
  dict incr members $unit
}
dict for {unit boxes} $places {
  set count [expr {[dict exists $members $unit] ? [dict get $members $unit] : 0}]
  set area [expr {[dict exists $unit_area $unit] ? [dict get $unit_area $unit] : 0}]
  set room [tcl::mathop::+ 0 {*}[lmap box $boxes { expr {([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])} }]]
  puts [format "region %-12s %5d cells %8.0f um2 density %.2f %s" $unit $count [expr {$area / 1e6}] \
    [expr {double($area) / $room}] [lmap box $boxes { lmap value $box { ord::dbu_to_microns $value } }]]
}
