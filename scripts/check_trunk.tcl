proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc orient_point {orient x y} {
  switch $orient {
    R0 { return [list $x $y] }
    R90 { return [list [expr {-$y}] $x] }
    R180 { return [list [expr {-$x}] [expr {-$y}]] }
    R270 { return [list $y [expr {-$x}]] }
    MY { return [list [expr {-$x}] $y] }
    MYR90 { return [list [expr {-$y}] [expr {-$x}]] }
    MX { return [list $x [expr {-$y}]] }
    MXR90 { return [list $y $x] }
  }
  error "unknown orientation $orient"
}

# Boxes of a via on its routing layers, relative to its origin, cached by via.
proc via_boxes {via} {
  global via_cache
  if {![info exists via_cache($via)]} {
    set boxes {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
      lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set via_cache($via) $boxes
  }
  return $via_cache($via)
}

# Drawn shapes of a routed wire as {kind layer xlo ylo xhi yhi width}: wire segments at the
# width of their rule or layer, patches, and the via boxes on routing layers.
proc wire_shapes {wire} {
  global opcode_name
  set shapes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set rule NULL
  set drawn 1
  set previous {}
  while {1} {
    set opcode $opcode_name([$decoder next])
    switch -- $opcode {
      PATH - JUNCTION - SHORT - VWIRE {
        set layer [$decoder getLayer]
        set rule NULL
        set drawn [expr {$opcode ne "VWIRE"}]
        set previous {}
        if {$opcode eq "JUNCTION"} {
          set previous [concat [lrange [$decoder getPoint] 0 1] {{}}]
        }
      }
      RULE {
        set rule [$decoder getRule]
      }
      POINT - POINT_EXT {
        if {$opcode eq "POINT_EXT"} {
          set point [$decoder getPoint_ext]
        } else {
          set point [concat [$decoder getPoint] {{}}]
        }
        if {[llength $previous] && $drawn} {
          lassign $previous x0 y0 ext0
          lassign $point x1 y1 ext1
          set width [expr {$rule eq "NULL" ? [$layer getWidth] : [$rule getWidth]}]
          set half [expr {$width / 2}]
          if {$ext0 eq ""} { set ext0 $half }
          if {$ext1 eq ""} { set ext1 $half }
          if {$x0 == $x1 && $y0 != $y1} {
            set ylo [expr {$y0 < $y1 ? $y0 - $ext0 : $y1 - $ext1}]
            set yhi [expr {$y0 < $y1 ? $y1 + $ext1 : $y0 + $ext0}]
            lappend shapes [list wire [$layer getName] [expr {$x0 - $half}] $ylo [expr {$x0 + $width - $half}] $yhi $width]
          } elseif {$y0 == $y1 && $x0 != $x1} {
            set xlo [expr {$x0 < $x1 ? $x0 - $ext0 : $x1 - $ext1}]
            set xhi [expr {$x0 < $x1 ? $x1 + $ext1 : $x0 + $ext0}]
            lappend shapes [list wire [$layer getName] $xlo [expr {$y0 - $half}] $xhi [expr {$y0 + $width - $half}] $width]
          } elseif {$x0 != $x1} {
            error "diagonal segment from $x0 $y0 to $x1 $y1 on [$layer getName]"
          }
        }
        set previous $point
      }
      VIA - TECH_VIA {
        set via [expr {$opcode eq "VIA" ? [$decoder getVia] : [$decoder getTechVia]}]
        if {![llength $previous]} {
          error "via [$via getName] without a point"
        }
        lassign $previous x y
        foreach box [via_boxes $via] {
          lassign $box name xlo ylo xhi yhi
          lappend shapes [list via $name [expr {$x + $xlo}] [expr {$y + $ylo}] [expr {$x + $xhi}] [expr {$y + $yhi}] \
            [expr {min($xhi - $xlo, $yhi - $ylo)}]]
        }
        # the path goes on in the via's other layer with the same rule
        set layer [$decoder getLayer]
        if {$layer eq "NULL"} {
          error "via [$via getName] at $x $y leaves no layer"
        }
        if {$rule ne "NULL"} {
          set rule [[$rule getNonDefaultRule] getLayerRule $layer]
        }
        set previous [list $x $y {}]
      }
      RECT {
        # The decoder's getRect has no Tcl binding, so the four offsets are read from the wire's
        # data at the opcode's index.
        lassign $previous x y
        set index [$decoder getJunctionId]
        lassign [lmap offset {0 1 2 3} { $wire getData [expr {$index + $offset}] }] xlo ylo xhi yhi
        lappend shapes [list patch [$layer getName] [expr {$x + min($xlo, $xhi)}] [expr {$y + min($ylo, $yhi)}] \
          [expr {$x + max($xlo, $xhi)}] [expr {$y + max($ylo, $yhi)}] [expr {min(abs($xhi - $xlo), abs($yhi - $ylo))}]]
      }
      ITERM - BTERM {}
      END_DECODE {
        break
      }
    }
  }
  return $shapes
}

proc bucket_range {low high} {
  global bucket
  return [list [expr {$low / $bucket}] [expr {$high / $bucket}]]
}

# true when a box comes within reach of any trunk shape on any layer
proc near {xlo ylo xhi yhi} {
  global occupied
  lassign [bucket_range $xlo $xhi] column_low column_high
  lassign [bucket_range $ylo $yhi] row_low row_high
  for {set column $column_low} {$column <= $column_high} {incr column} {
    for {set row $row_low} {$row <= $row_high} {incr row} {
      if {[info exists occupied($column,$row)]} {
        return 1
      }
    }
  }
  return 0
}

# Records the distance from another net's shape to every trunk shape within reach on its layer.
proc compare {net label layer xlo ylo xhi yhi} {
  global trunk_shape trunk_bucket closest
  lassign [bucket_range $xlo $xhi] column_low column_high
  lassign [bucket_range $ylo $yhi] row_low row_high
  set seen {}
  for {set column $column_low} {$column <= $column_high} {incr column} {
    for {set row $row_low} {$row <= $row_high} {incr row} {
      if {![info exists trunk_bucket($layer,$column,$row)]} continue
      foreach id $trunk_bucket($layer,$column,$row) {
        if {[dict exists $seen $id]} continue
        dict set seen $id 1
        lassign $trunk_shape($id) trunk_net kind - txlo tylo txhi tyhi
        if {$trunk_net eq $net} continue
        set dx [expr {max(0, $xlo - $txhi, $txlo - $xhi)}]
        set dy [expr {max(0, $ylo - $tyhi, $tylo - $yhi)}]
        set distance [expr {hypot($dx, $dy)}]
        if {![info exists closest($id)] || $distance < [lindex $closest($id) 0]} {
          set x [expr {(max($xlo, $txlo) + min($xhi, $txhi)) / 2}]
          set y [expr {(max($ylo, $tylo) + min($yhi, $tyhi)) / 2}]
          set closest($id) [list $distance $label $x $y]
        }
      }
    }
  }
}

# Pin and obstruction boxes of a master as {layer xlo ylo xhi yhi terminal}, cached by master.
proc master_boxes {master} {
  global master_cache
  if {[info exists master_cache($master)]} {
    return $master_cache($master)
  }
  set boxes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        foreach record [box_records $box] {
          lappend boxes [concat $record [list [$mterm getName]]]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    foreach record [box_records $box] {
      lappend boxes [concat $record {{}}]
    }
  }
  set master_cache($master) $boxes
  return $boxes
}

proc box_records {box} {
  if {[$box isVia]} {
    lassign [$box getViaXY] x y
    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
    return [lmap record [via_boxes $via] {
      lassign $record layer xlo ylo xhi yhi
      list $layer [expr {$x + $xlo}] [expr {$y + $ylo}] [expr {$x + $xhi}] [expr {$y + $yhi}]
    }]
  }
  set layer [$box getTechLayer]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    return {}
  }
  return [list [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}

# Instance boxes placed in the block as {layer xlo ylo xhi yhi terminal}.
proc instance_boxes {inst} {
  lassign [$inst getOrigin] origin_x origin_y
  set orient [$inst getOrient]
  set boxes {}
  foreach record [master_boxes [$inst getMaster]] {
    lassign $record layer xlo ylo xhi yhi terminal
    lassign [orient_point $orient $xlo $ylo] x0 y0
    lassign [orient_point $orient $xhi $yhi] x1 y1
    lappend boxes [list $layer [expr {min($x0, $x1) + $origin_x}] [expr {min($y0, $y1) + $origin_y}] \
      [expr {max($x0, $x1) + $origin_x}] [expr {max($y0, $y1) + $origin_y}] $terminal]
  }
  return $boxes
}

proc net_name {net} {
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  set opcode_name([set odb::dbWireDecoder_$name]) $name
}

set started [clock seconds]
if {[catch {

  # inputs
  if {![info exists ::env(TRUNK_ODB)]} {
    error "TRUNK_ODB must name a routed database"
  }
  if {![file exists $::env(TRUNK_ODB)]} {
    error "no database at $::env(TRUNK_ODB)"
  }
  read_db $::env(TRUNK_ODB)
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set level [$block getName]
  if {[info exists ::env(TRUNK_LEVEL)] && $::env(TRUNK_LEVEL) ne $level} {
    error "database holds $level, not $::env(TRUNK_LEVEL)"
  }
  puts "trunk check of $level in $::env(TRUNK_ODB)"

  # double width and spacing from the technology
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set name [$layer getName]
    set width [$layer getMinWidth]
    if {$width == 0} {
      set width [$layer getWidth]
    }
    set spacing [$layer getSpacing]
    if {$width <= 0 || $spacing <= 0} {
      error "no minimum width or spacing for $name in the technology"
    }
    dict set minimum $name [list $width $spacing]
    dict set pitch $name [$layer getPitch]
    set level_layer([$layer getRoutingLevel]) $name
  }
  set upper {}
  dict for {name -} $minimum {
    set above [expr {[[$tech findLayer $name] getRoutingLevel] + 1}]
    if {[info exists level_layer($above)]} {
      dict set upper $name $level_layer($above)
    }
  }

  # trunk nets
  # Nets are found from the clock ports through the cells that the trunk scripts name, never from
  # the rule that they carry.
  set trunk_nets {}
  set problems {}
  if {$level eq "stx_engine"} {
    set port [$block findBTerm clk]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      lappend problems "port clk has no net"
    } else {
      dict set trunk_nets [[$port getNet] getName] [$port getNet]
    }
  } elseif {$level eq "stx_top"} {
    # The rule is asked of the core clock's trunk, which reaches the engines. The pclk and tck
    # trunks feed only the top's own registers and carry no rule.
    foreach {port_name cell_prefix} {clk clock} {
      set port [$block findBTerm $port_name]
      if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend problems "port $port_name has no net"
        continue
      }
      foreach cell [list ${cell_prefix}_trunk_root ${cell_prefix}_trunk_spine] {
        if {[$block findInst $cell] eq "NULL"} {
          lappend problems "trunk cell $cell is missing"
        }
      }
      set pending [list [$port getNet]]
      while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $trunk_nets [$net getName]]} continue
        dict set trunk_nets [$net getName] $net
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {![$iterm isInputSignal] || ![string match ${cell_prefix}_trunk_* [$inst getName]]} continue
          set output [$inst findITerm X]
          if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            lappend problems "trunk cell [$inst getName] drives no net"
            continue
          }
          lappend pending [$output getNet]
        }
      }
    }

    # every engine clk pin at the end of a trunk net
    set engines 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "stx_engine"} continue
      incr engines
      set net [[$inst findITerm clk] getNet]
      if {$net eq "NULL" || ![dict exists $trunk_nets [$net getName]]} {
        lappend problems "engine [$inst getName] clk pin is not on a trunk net"
      }
    }
    if {$engines != 4} {
      lappend problems "$engines engines instead of 4"
    }
  } else {
    error "no trunk is defined for block $level"
  }
  if {[dict size $trunk_nets] == 0} {
    error "no trunk nets found"
  }

  # trunk shapes
  set bucket [expr {10 * $dbu}]
  set reach_floor [expr {2 * $dbu}]
  set shape_count 0
  foreach {name net} $trunk_nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend problems "net $name has no routed wire"
      continue
    }
    set shapes [wire_shapes $wire]
    if {![llength [lsearch -all -index 0 $shapes wire]]} {
      lappend problems "net $name has no wire segment"
    }
    foreach shape $shapes {
      lassign $shape kind layer xlo ylo xhi yhi width
      set id [incr shape_count]
      set trunk_shape($id) [list $name $kind $layer $xlo $ylo $xhi $yhi $width]
      lassign [dict get $minimum $layer] - spacing
      set reach [expr {max($reach_floor, 4 * $spacing)}]
      lassign [bucket_range [expr {$xlo - $reach}] [expr {$xhi + $reach}]] column_low column_high
      lassign [bucket_range [expr {$ylo - $reach}] [expr {$yhi + $reach}]] row_low row_high
      for {set column $column_low} {$column <= $column_high} {incr column} {
        for {set row $row_low} {$row <= $row_high} {incr row} {
          lappend trunk_bucket($layer,$column,$row) $id
          set occupied($column,$row) 1
        }
      }
    }
  }

  # own pins
  # Shapes that lie within one routing pitch of a pin of their own net are its access. On the
  # pin's layer they are judged at the layer minimum, because the cell's other pins sit closer than
  # twice the spacing. On the layer above, where the pin's via lands with its minimum-area patch,
  # only the width is judged at the minimum.
  set own_pins {}
  foreach {name net} $trunk_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set terminal [[$iterm getMTerm] getName]
      foreach record [instance_boxes $inst] {
        if {[lindex $record 5] eq $terminal} {
          dict lappend own_pins $name [lrange $record 0 4]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          foreach record [box_records $box] {
            dict lappend own_pins $name $record
          }
        }
      }
    }
  }
  set judged {}
  for {set id 1} {$id <= $shape_count} {incr id} {
    lassign $trunk_shape($id) name kind layer xlo ylo xhi yhi
    set class [expr {$kind eq "via" ? "via" : "double"}]
    if {[dict exists $own_pins $name]} {
      set margin [dict get $pitch $layer]
      foreach pin [dict get $own_pins $name] {
        lassign $pin pin_layer pxlo pylo pxhi pyhi
        if {$xlo < $pxlo - $margin || $ylo < $pylo - $margin || $xhi > $pxhi + $margin || $yhi > $pyhi + $margin} {
          continue
        }
        if {$pin_layer eq $layer} {
          set class pin
          break
        }
        if {$kind ne "via" && [dict exists $upper $pin_layer] && [dict get $upper $pin_layer] eq $layer} {
          set class landing
        }
      }
    }
    set shape_class($id) $class
    dict incr judged $class,$kind
  }

  # other nets' wires and vias
  # Trunk nets are compared too, so that two trunks routed side by side are measured against each
  # other, and a shape is never measured against its own net.
  set compared 0
  foreach net [$block getNets] {
    set name [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach shape [wire_shapes $wire] {
        lassign $shape kind layer xlo ylo xhi yhi
        compare $name "net $name" $layer $xlo $ylo $xhi $yhi
        incr compared
      }
    }

    # special wires
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![near [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
        foreach record [box_records $box] {
          lassign $record layer xlo ylo xhi yhi
          compare $name "supply $name" $layer $xlo $ylo $xhi $yhi
          incr compared
        }
      }
    }
  }

  # instance pins and obstructions
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![near [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
    set inst_name [$inst getName]
    foreach record [instance_boxes $inst] {
      lassign $record layer xlo ylo xhi yhi terminal
      if {$terminal eq ""} {
        compare "" "obstruction of $inst_name" $layer $xlo $ylo $xhi $yhi
      } else {
        set net [net_name [[$inst findITerm $terminal] getNet]]
        compare $net "pin $inst_name/$terminal" $layer $xlo $ylo $xhi $yhi
      }
      incr compared
    }
  }

  # ports and blockages
  foreach bterm [$block getBTerms] {
    set net [net_name [$bterm getNet]]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        foreach record [box_records $box] {
          lassign $record layer xlo ylo xhi yhi
          compare $net "port [$bterm getName]" $layer $xlo $ylo $xhi $yhi
          incr compared
        }
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    foreach record [box_records [$obstruction getBBox]] {
      lassign $record layer xlo ylo xhi yhi
      compare "" "routing blockage" $layer $xlo $ylo $xhi $yhi
      incr compared
    }
  }
  if {[llength [$block getFills]]} {
    error "the database holds metal fill, which this check does not read"
  }

  # judgement per net
  # Wire segments and patches need twice the layer minimum in width and spacing. Via boxes keep
  # the width of their via definition but need the double spacing.
  set failed_nets {}
  set shown_limit 10
  foreach {name net} $trunk_nets {
    set ids [lmap id [lsort -integer [array names trunk_shape]] {
      expr {[lindex $trunk_shape($id) 0] eq $name ? $id : [continue]}
    }]
    if {![llength $ids]} continue
    set segments 0
    set vias 0
    set layers {}
    set worst_width {}
    set worst_spacing {}
    set faults {}
    foreach id $ids {
      lassign $trunk_shape($id) - kind layer xlo ylo xhi yhi width
      if {$kind eq "wire"} { incr segments }
      if {$kind eq "via"} { incr vias }
      if {$kind ne "via" && [lsearch $layers $layer] < 0} { lappend layers $layer }
      lassign [dict get $minimum $layer] minimum_width minimum_spacing
      set class $shape_class($id)
      set x [expr {($xlo + $xhi) / 2}]
      set y [expr {($ylo + $yhi) / 2}]

      if {$class ne "via"} {
        set need [expr {($class eq "double" ? 2 : 1) * $minimum_width}]
        set ratio [expr {double($width) / $need}]
        if {$worst_width eq "" || $ratio < [lindex $worst_width 0]} {
          set worst_width [list $ratio $width $need $layer $x $y]
        }
        if {$width < $need} {
          lappend faults "narrow $kind on $layer: [um $width] um, needs [um $need] um, at ([um $x], [um $y])"
        }
      }

      set need [expr {($class eq "pin" ? 1 : 2) * $minimum_spacing}]
      if {[info exists closest($id)]} {
        lassign $closest($id) distance label gap_x gap_y
        set ratio [expr {$distance / $need}]
        if {$worst_spacing eq "" || $ratio < [lindex $worst_spacing 0]} {
          set worst_spacing [list $ratio $distance $need $layer $gap_x $gap_y $label]
        }
        if {$distance < $need} {
          lappend faults [format "close %s on %s: %.3f um to %s, needs %s um, at (%s, %s)" $kind $layer \
            [expr {$distance / $dbu}] $label [um $need] [um $gap_x] [um $gap_y]]
        }
      }
    }

    set rule [$net getNonDefaultRule]
    set line [format "%-28s %3d segments %3d via boxes  %-26s rule %-12s" $name $segments $vias [join $layers ,] \
      [expr {$rule eq "NULL" ? "none" : [$rule getName]}]]
    if {$worst_width ne ""} {
      lassign $worst_width - width need layer x y
      append line "  width [um $width] um on $layer (needs [um $need]) at ([um $x], [um $y])"
    }
    if {$worst_spacing ne ""} {
      lassign $worst_spacing - distance need layer x y label
      append line [format "  spacing %.3f um on %s (needs %s) at (%s, %s) to %s" [expr {$distance / $dbu}] \
        $layer [um $need] [um $x] [um $y] $label]
    } else {
      append line "  spacing clear within the search reach"
    }
    puts $line
    foreach fault [lrange $faults 0 [expr {$shown_limit - 1}]] {
      puts "  $fault"
    }
    if {[llength $faults] > $shown_limit} {
      puts "  ... [expr {[llength $faults] - $shown_limit}] more"
    }
    if {[llength $faults]} {
      lappend failed_nets "$name ([llength $faults] shapes)"
    }
  }

  # exemptions and totals
  foreach {class text} {
    via "from the double width, as their via definition sets it"
    landing "on the layer above their own net's pin, within one pitch of it, width judged at the layer minimum"
    pin "on the layer of their own net's pin, within one pitch of it, width and spacing judged at the layer minimum"
  } {
    set kinds {}
    set total 0
    foreach kind {wire patch via} {
      if {[dict exists $judged $class,$kind]} {
        set count [dict get $judged $class,$kind]
        lappend kinds "$count $kind"
        incr total $count
      }
    }
    puts "exempt $text: $total shapes[expr {$total ? " ([join $kinds {, }])" : ""}]"
  }
  puts "compared against $compared shapes of other nets, supplies, pins, obstructions and ports in\
    [expr {[clock seconds] - $started}] s"

  foreach problem $problems {
    puts "  $problem"
  }
  if {[llength $problems] || [llength $failed_nets]} {
    puts "TRUNK FAIL [join [concat $problems $failed_nets] {, }]"
    exit 1
  }
  puts "TRUNK PASS [dict size $trunk_nets] nets, $shape_count shapes"

} message]} {
  puts "TRUNK FAIL could not complete the check: $message"
  exit 1
}
