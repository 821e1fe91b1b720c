# Antenna diodes at the inputs of hardened blocks
#
# The kit's antenna rule sums a gate's metal layer by layer, and a driver or diode protects the
# gate only from the layer whose metal joins it. The flow's antenna check and repair count a net's
# driver at every layer, and they see neither an SRAM's own metal nor the top's metal on the
# engine's inputs. An SRAM's own wire takes up to 41% of the limit (ANTENNAMAXAREACAR 82.4 against
# 200 in its LEF), and the gates behind the engine's inputs collect the top's wires. So a diode
# (sg13g2_antennanp) goes beside
#   - every input of an SRAM,
#   - every input port of the block, and
#   - every gate that an input port drives,
# by rule, since a new route moves the faults to other nets. A net with a non-default rule (the
# clock trunk) is left to the flow's own repair and listed.
#
# place_block_diodes PREFIX ?LEGALIZE? adds the diodes that are missing, as PREFIX<n>, placed in the
# nearest row, legalizes them by LEGALIZE and returns their number. An existing sg13g2_antennanp
# on the same net within the reach of a pin counts as its diode, so a second call adds only what
# later repairs made. The caller connects the supplies and routes the changed nets.

namespace eval block_diodes {
  variable master_name sg13g2_antennanp
  # reach of a diode, in um: from a gate's input pin to the diode's centre, and centre to centre for
  # a port or an SRAM pin (plus the keep-out for an SRAM pin, whose nearest row lies beyond it).
  # A gate's diode stands within a few um, so that the router joins it on the gate's own low metal:
  # a diode that served a port and a gate behind it from 11 to 15 um away was joined only through
  # Metal4, while the top's Metal3 reached the gate through the port first (release 1.7).
  # BLOCK_DIODE_GATE_REACH, _PORT_REACH, _MACRO_REACH and BLOCK_DIODE_KEEPOUT (else MACRO_KEEPOUT)
  # set them otherwise.
  # Each diode takes the free site nearest its pin within reach (map_sites, free_site). Where a
  # gate has none, the gate moves, with its diode beside it, to the nearest free span that holds
  # both within BLOCK_DIODE_MOVE_REACH; a gate on a clock net (a register) moves only with
  # BLOCK_DIODE_MOVE_CLOCKED = 1, since a routed clock net must not change. What finds no place is
  # put in the nearest row and left to legalization. BLOCK_DIODE_SITES = 0 leaves every diode to
  # legalization, BLOCK_DIODE_BLOCK_INPUTS = 0 and BLOCK_DIODE_PORT_INPUTS = 0 leave out the macros'
  # inputs and the ports, and BLOCK_DIODE_ALLOW_MISSING = 1 lists the pins left without a diode
  # instead of stopping.
  variable gate_reach 5.0
  variable port_reach 35.0
  variable macro_reach 50.0
  variable move_reach 40.0
}

# rows as {x_min x_max y orient site_width}, in database units
proc block_diodes::rows {block} {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box xMax] [$box yMin] [$row getOrient] [[$row getSite] getWidth]]
  }
  return $rows
}

# lower left corner of a diode in the row nearest to (x, y), on the row's site grid
proc block_diodes::row_point {rows x y width} {
  set best ""
  foreach row $rows {
    lassign $row x_min x_max row_y orient site
    if {$x_max - $x_min < $width} continue
    set left [expr {min(max($x - $width / 2, $x_min), $x_max - $width)}]
    set left [expr {$x_min + (($left - $x_min) / $site) * $site}]
    set distance [expr {abs($left + $width / 2 - $x) + abs($row_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $left $row_y $orient]
    }
  }
  return [lrange $best 1 end]
}

# Free sites by row, for BLOCK_DIODE_SITES = 1: each row's occupied spans, from every placed
# instance, in ::block_diodes::taken(row index), and the rows' geometry in ::block_diodes::row_of.
proc block_diodes::map_sites {block} {
  variable taken
  variable row_of
  array unset taken
  array unset row_of
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_of([$box yMin],[$box xMin]) [list [$box xMin] [$box xMax] [$box yMin] [$row getOrient] \
      [[$row getSite] getWidth] [$box dy]]
  }
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    lappend spans [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
  }
  foreach key [array names row_of] {
    lassign $row_of($key) x_min x_max y
    set taken($key) {}
  }
  # rows by bottom edge
  set by_y {}
  foreach key [array names row_of] {
    dict lappend by_y [lindex $row_of($key) 2] $key
  }
  set ys [lsort -integer [dict keys $by_y]]
  foreach span $spans {
    lassign $span y0 y1 x0 x1
    set first [lsearch -sorted -integer -bisect $ys [expr {$y0}]]
    if {$first < 0} { set first 0 }
    for {set i $first} {$i < [llength $ys]} {incr i} {
      set y [lindex $ys $i]
      if {$y >= $y1} break
      foreach key [dict get $by_y $y] {
        lassign $row_of($key) rx0 rx1 ry o w h
        if {$ry + $h <= $y0 || $x1 <= $rx0 || $x0 >= $rx1} continue
        lappend taken($key) [list $x0 $x1]
      }
    }
  }
  foreach key [array names taken] {
    set taken($key) [lsort -integer -index 0 $taken($key)]
  }
}

# the free site nearest to (x, y) within REACH of the diode's centre, as {left bottom orient}, or
# "" where there is none; the site is taken
proc block_diodes::free_site {x y reach width} {
  variable taken
  variable row_of
  set best ""
  foreach key [array names row_of] {
    lassign $row_of($key) rx0 rx1 ry orient site h
    set dy [expr {abs($ry + $h / 2 - $y)}]
    set room [expr {$reach - $dy}]
    if {$room < 0} continue
    set lo [expr {max($rx0, $x - $room - $width / 2)}]
    set hi [expr {min($rx1, $x + $room + $width / 2)}]
    if {$hi - $lo < $width} continue
    # free gaps in [lo, hi]
    set gaps {}
    set start $lo
    foreach span $taken($key) {
      lassign $span s0 s1
      if {$s1 <= $lo} continue
      if {$s0 >= $hi} break
      if {$s0 > $start} { lappend gaps [list $start $s0] }
      set start [expr {max($start, $s1)}]
    }
    if {$start < $hi} { lappend gaps [list $start $hi] }
    foreach gap $gaps {
      lassign $gap g0 g1
      # leftmost and rightmost site-aligned lefts in the gap
      set first [expr {$rx0 + (($g0 - $rx0 + $site - 1) / $site) * $site}]
      set last [expr {$rx0 + (($g1 - $width - $rx0) / $site) * $site}]
      if {$last < $first} continue
      set want [expr {$x - $width / 2}]
      set left [expr {$rx0 + round(double($want - $rx0) / $site) * $site}]
      set left [expr {min(max($left, $first), $last)}]
      set distance [expr {abs($left + $width / 2 - $x) + $dy}]
      if {$distance > $reach} continue
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $left $ry $orient $key]
      }
    }
  }
  if {$best eq ""} { return "" }
  lassign $best distance left bottom orient key
  set taken($key) [lsort -integer -index 0 [concat $taken($key) [list [list $left [expr {$left + $width}]]]]]
  return [list $left $bottom $orient]
}

# Where no free site lies within a gate's reach, the gate moves to the nearest free span that holds
# it and a diode, within BLOCK_DIODE_MOVE_REACH of where it stood, and the diode goes on the side of
# the gate's pin (PIN_X, database units). Returns the diode's spot as free_site does, or "" where
# the gate may not move or no span is free. The gate's own sites count as free.
proc block_diodes::move_gate {gate pin_x width} {
  variable taken
  variable row_of
  if {[$gate getPlacementStatus] ne "PLACED" || [[$gate getMaster] getType] ne "CORE"} { return "" }
  if {![setting BLOCK_DIODE_MOVE_CLOCKED 0]} {
    foreach iterm [$gate getITerms] {
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || ($net ne "NULL" && [$net getSigType] eq "CLOCK")} {
        return ""
      }
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [expr {round([setting BLOCK_DIODE_MOVE_REACH $block_diodes::move_reach] * $dbu)}]
  set box [$gate getBBox]
  set gate_width [$box getDX]
  set own ""
  foreach key [array names row_of] {
    lassign $row_of($key) rx0 rx1 ry
    if {$ry != [$box yMin] || [$box xMin] < $rx0 || [$box xMax] > $rx1} continue
    set span [list [$box xMin] [$box xMax]]
    set at [lsearch -exact $taken($key) $span]
    if {$at >= 0} {
      set taken($key) [lreplace $taken($key) $at $at]
      set own $key
    }
  }
  if {$own eq ""} { return "" }
  lassign [centre $box] x y
  set spot [free_site $x $y $reach [expr {$gate_width + $width}]]
  if {$spot eq ""} {
    set taken($own) [lsort -integer -index 0 [concat $taken($own) [list [list [$box xMin] [$box xMax]]]]]
    return ""
  }
  lassign $spot left bottom orient
  if {$pin_x - [$box xMin] < $gate_width / 2} {
    set diode_left $left
    set gate_left [expr {$left + $width}]
  } else {
    set gate_left $left
    set diode_left [expr {$left + $gate_width}]
  }
  $gate setOrient $orient
  $gate setLocation $gate_left $bottom
  return [list $diode_left $bottom $orient]
}

proc block_diodes::centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a setting from the environment, or its default
proc block_diodes::setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} { error "$name is not set" }
  return $default
}

# pins that need a diode: {net x y reach what}, coordinates in database units
# LOADED_NETS: further nets whose gates each need a diode beside them
proc block_diodes::targets {block {loaded_nets {}}} {
  variable master_name
  set gate_reach [setting BLOCK_DIODE_GATE_REACH $block_diodes::gate_reach]
  set port_reach [setting BLOCK_DIODE_PORT_REACH $block_diodes::port_reach]
  set macro_reach [setting BLOCK_DIODE_MACRO_REACH $block_diodes::macro_reach]
  if {[info exists ::env(BLOCK_DIODE_KEEPOUT)]} {
    set keepout [setting BLOCK_DIODE_KEEPOUT ""]
  } else {
    set keepout [setting MACRO_KEEPOUT ""]
  }
  set dbu [$block getDbUnitsPerMicron]
  set targets {}
  set skipped {}

  set block_inputs [setting BLOCK_DIODE_BLOCK_INPUTS 1]
  foreach inst [$block getInsts] {
    if {!$block_inputs || ![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} continue
      set what "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$net getNonDefaultRule] ne "NULL"} {
        lappend skipped $what
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} { error "no shape for $what" }
      lappend targets [list $net $x $y [expr {round(($keepout + $macro_reach) * $dbu)}] $what ""]
    }
  }

  set port_inputs [setting BLOCK_DIODE_PORT_INPUTS 1]
  foreach bterm [$block getBTerms] {
    if {!$port_inputs} break
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    if {[$net getNonDefaultRule] ne "NULL"} {
      lappend skipped [$bterm getName]
      continue
    }
    set box [$bterm getBBox]
    lappend targets [list $net {*}[centre $box] [expr {round($port_reach * $dbu)}] "port [$bterm getName]" ""]
    lappend loaded_nets $net
  }

  # gates, at their input pin
  foreach net $loaded_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal] || [$master isBlock] || [$master getName] eq $master_name} continue
      set what "[$inst getName]/[[$iterm getMTerm] getName]"
      lassign [$iterm getAvgXY] found x y
      if {!$found} { error "no shape for $what" }
      lappend targets [list $net $x $y [expr {round($gate_reach * $dbu)}] $what $inst]
    }
  }
  return [list $targets $skipped]
}

# the diode beside a target, or "" where there is none
proc block_diodes::beside {target} {
  variable master_name
  lassign $target net x y reach what gate
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $master_name} continue
    lassign [centre [$inst getBBox]] diode_x diode_y
    if {abs($diode_x - $x) + abs($diode_y - $y) <= $reach} {
      return $inst
    }
  }
  return ""
}

# targets without a diode beside them, as {what distance-to-the-nearest-diode-or-none}
proc block_diodes::missing {{loaded_nets {}}} {
  set block [ord::get_db_block]
  lassign [targets $block $loaded_nets] targets skipped
  set missing {}
  foreach target $targets {
    if {[beside $target] ne ""} continue
    lappend missing [lindex $target 4]
  }
  return [list [llength $targets] $missing $skipped]
}

proc block_diodes::add {prefix {loaded_nets {}}} {
  variable master_name
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster $master_name]
  if {$diode eq "NULL"} { error "no master $master_name" }
  set width [$diode getWidth]
  set rows [rows $block]

  lassign [targets $block $loaded_nets] targets skipped
  set sites [setting BLOCK_DIODE_SITES 1]
  if {$sites} { map_sites $block }
  set unsited 0
  set count 0
  set index 0
  set present 0
  set moved 0
  foreach target $targets {
    lassign $target net x y reach what gate
    if {[beside $target] ne ""} {
      incr present
      continue
    }
    while {[$block findInst $prefix$index] ne "NULL"} { incr index }
    set instance [odb::dbInst_create $block $diode $prefix$index]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$instance findITerm A] connect $net
    $net setDoNotTouch $held
    set spot ""
    if {$sites} {
      set spot [free_site $x $y $reach $width]
      if {$spot eq "" && $gate ne ""} {
        set spot [move_gate $gate $x $width]
        if {$spot ne ""} { incr moved }
      }
      if {$spot eq ""} { incr unsited }
    }
    if {$spot eq ""} { set spot [row_point $rows $x $y $width] }
    lassign $spot left bottom orient
    if {$left eq ""} { error "no row for the diode of $what" }
    $instance setOrient $orient
    $instance setLocation $left $bottom
    $instance setPlacementStatus PLACED
    incr count
  }
  puts "block diodes: [llength $targets] pins, $present with a diode beside them, $count added as $prefix*"
  if {$sites} {
    puts "block diodes: $moved gates moved with their diode beside them to a free span"
    puts "block diodes: $unsited found no place within reach and are left to legalization"
  }
  if {[llength $skipped]} {
    puts "block diodes: [llength $skipped] pins on nets with a non-default rule left to the flow: $skipped"
  }
  return $count
}

# Legalization can move a diode out of its pin's reach where cells crowd, so the pins left without
# one get another, up to three rounds (BLOCK_DIODE_ROUNDS); a pin still without one stops the flow,
# or with BLOCK_DIODE_ALLOW_MISSING = 1 is listed in the log.
proc block_diodes::place {prefix legalize {loaded_nets {}}} {
  set rounds [setting BLOCK_DIODE_ROUNDS 3]
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set added [add $prefix $loaded_nets]
    if {$added == 0} break
    incr total $added
    uplevel #0 $legalize
  }
  lassign [missing $loaded_nets] count missing skipped
  if {[llength $missing]} {
    set message "[llength $missing] of $count pins without a diode beside them after legalization"
    if {![setting BLOCK_DIODE_ALLOW_MISSING 0]} {
      error "$message: [lrange $missing 0 9]"
    }
    puts "block diodes: warning: $message, listed in the log"
    foreach what $missing { puts "block diodes: no diode beside $what" }
    return $total
  }
  puts "block diodes: $total added in $round rounds, each of $count pins with a diode beside it"
  return $total
}

# LEGALIZE: the command that legalizes the new diodes (detailed_placement by default)
# LOADED_NETS: further nets whose gates each need a diode beside them
proc place_block_diodes {prefix {legalize detailed_placement} {loaded_nets {}}} {
  return [block_diodes::place $prefix $legalize $loaded_nets]
}
