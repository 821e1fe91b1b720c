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
  # reach of a diode, in um (centre to centre, plus the keep-out for an SRAM pin, whose nearest row
  # lies beyond it): legalization moves a diode away where cells crowd round the ports and along
  # the SRAMs' pin edges, up to 33 um from a gate or port and 85 um from an SRAM pin on the
  # engine's global route of release 1.7
  variable gate_reach 35.0
  variable port_reach 35.0
  variable macro_reach 50.0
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

proc block_diodes::centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# pins that need a diode: {net x y reach what}, coordinates in database units
proc block_diodes::targets {block} {
  variable master_name
  variable gate_reach
  variable port_reach
  variable macro_reach
  set dbu [$block getDbUnitsPerMicron]
  set targets {}
  set skipped {}

  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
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
      lappend targets [list $net $x $y [expr {round(($::env(MACRO_KEEPOUT) + $macro_reach) * $dbu)}] $what]
    }
  }

  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    if {[$net getNonDefaultRule] ne "NULL"} {
      lappend skipped [$bterm getName]
      continue
    }
    set box [$bterm getBBox]
    lappend targets [list $net {*}[centre $box] [expr {round($port_reach * $dbu)}] "port [$bterm getName]"]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal] || [$master isBlock] || [$master getName] eq $master_name} continue
      lappend targets [list $net {*}[centre [$inst getBBox]] [expr {round($gate_reach * $dbu)}] \
        "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return [list $targets $skipped]
}

# the diode beside a target, or "" where there is none
proc block_diodes::beside {target} {
  variable master_name
  lassign $target net x y reach what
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
proc block_diodes::missing {} {
  set block [ord::get_db_block]
  lassign [targets $block] targets skipped
  set missing {}
  foreach target $targets {
    if {[beside $target] ne ""} continue
    lappend missing [lindex $target 4]
  }
  return [list [llength $targets] $missing $skipped]
}

proc block_diodes::add {prefix} {
  variable master_name
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster $master_name]
  if {$diode eq "NULL"} { error "no master $master_name" }
  set width [$diode getWidth]
  set rows [rows $block]

  lassign [targets $block] targets skipped
  set count 0
  set index 0
  set present 0
  foreach target $targets {
    lassign $target net x y reach what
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
    lassign [row_point $rows $x $y $width] left bottom orient
    if {$left eq ""} { error "no row for the diode of $what" }
    $instance setOrient $orient
    $instance setLocation $left $bottom
    $instance setPlacementStatus PLACED
    incr count
  }
  puts "block diodes: [llength $targets] pins, $present with a diode beside them, $count added as $prefix*"
  if {[llength $skipped]} {
    puts "block diodes: [llength $skipped] pins on nets with a non-default rule left to the flow: $skipped"
  }
  return $count
}

# Legalization can move a diode out of its pin's reach where cells crowd, so the pins left without
# one get another, up to three rounds; a pin still without one stops the flow.
proc block_diodes::place {prefix legalize} {
  set total 0
  for {set round 1} {$round <= 3} {incr round} {
    set added [add $prefix]
    if {$added == 0} break
    incr total $added
    uplevel #0 $legalize
  }
  lassign [missing] count missing skipped
  if {[llength $missing]} {
    error "[llength $missing] pins without a diode beside them after legalization: [lrange $missing 0 9]"
  }
  puts "block diodes: $total added in $round rounds, each of $count pins with a diode beside it"
  return $total
}

# LEGALIZE: the command that legalizes the new diodes (detailed_placement by default)
proc place_block_diodes {prefix {legalize detailed_placement}} {
  return [block_diodes::place $prefix $legalize]
}
