# notches between a trunk's wire and the engine clk pin that it reaches
# The router joins each engine's trunk to the engine's clk pin with a jog on the pin's layer. Where
# the trunk's wire runs beside the pin closer than the layer's spacing, the two shapes of the one
# net leave a notch that the kit's M2.b forbids (0.18 um wide beside engine 2's pin, build s20).
# Each such gap, where a shape of the trunk and a shape of the pin face each other across less
# than the spacing, is filled with a rectangle of the net on that layer, a patch of the net's own
# wire (a special wire of a signal net is left out of the DEF, and so of the GDS). The wire's own
# patches are not read back here, so a run on a database that already has the patch (the ECO's
# final report, on a top that had it) adds the same rectangle again, which changes no shape.
# Needs trunk_nets (trunk_nets.tcl).

proc trunk_fill_orient {orient x y} {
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

# the net's routed and special shapes above Metal1, as {layer xlo ylo xhi yhi}
proc trunk_fill_net_shapes {net} {
  set shapes {}
  if {[$net getWire] ne "NULL"} {
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set box [$shape getBox]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          set outline [$via getBBox]
          set dx [expr {[$box xMin] - [$outline xMin]}]
          set dy [expr {[$box yMin] - [$outline yMin]}]
          foreach via_box [$via getBoxes] {
            set layer [$via_box getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
            lappend shapes [list [$layer getName] [expr {[$via_box xMin] + $dx}] [expr {[$via_box yMin] + $dy}] \
              [expr {[$via_box xMax] + $dx}] [expr {[$via_box yMax] + $dy}]]
          }
        } else {
          lappend shapes [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

# the pin's shapes in the block's frame, as {layer xlo ylo xhi yhi}
proc trunk_fill_pin_shapes {iterm} {
  set inst [$iterm getInst]
  set orient [$inst getOrient]
  lassign [$inst getOrigin] origin_x origin_y
  set shapes {}
  foreach pin [[$iterm getMTerm] getMPins] {
    foreach shape [$pin getGeometry] {
      if {[$shape isVia]} continue
      lassign [trunk_fill_orient $orient [$shape xMin] [$shape yMin]] x0 y0
      lassign [trunk_fill_orient $orient [$shape xMax] [$shape yMax]] x1 y1
      lappend shapes [list [[$shape getTechLayer] getName] [expr {$origin_x + min($x0, $x1)}] \
        [expr {$origin_y + min($y0, $y1)}] [expr {$origin_x + max($x0, $x1)}] [expr {$origin_y + max($y0, $y1)}]]
    }
  }
  return $shapes
}

# the rectangle that closes a gap under SPACING between boxes A and B facing each other, or "": it
# spans both boxes across the gap and their common extent along it, so that the two and the gap
# become one solid shape
proc trunk_fill_gap {a b spacing} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
  set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
  set overlap_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set overlap_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$gap_x > 0 && $gap_x < $spacing && $overlap_y > 0} {
    return [list [expr {min($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {max($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
  }
  if {$gap_y > 0 && $gap_y < $spacing && $overlap_x > 0} {
    return [list [expr {max($ax0, $bx0)}] [expr {min($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {max($ay1, $by1)}]]
  }
  return ""
}

proc trunk_pin_fill {block} {
  set tech [[$block getDb] getTech]
  set filled 0
  foreach net [trunk_nets $block] {
    set pins {}
    foreach iterm [$net getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock]} continue
      lappend pins {*}[trunk_fill_pin_shapes $iterm]
    }
    if {![llength $pins]} continue
    set fills {}
    foreach wire_shape [trunk_fill_net_shapes $net] {
      lassign $wire_shape layer
      set spacing [[$tech findLayer $layer] getSpacing]
      foreach pin_shape $pins {
        if {[lindex $pin_shape 0] ne $layer} continue
        set fill [trunk_fill_gap [lrange $wire_shape 1 end] [lrange $pin_shape 1 end] $spacing]
        if {$fill ne ""} { lappend fills [list $layer {*}$fill] }
      }
    }
    # a gap that another path shape of the net already closes is left out
    set shapes [trunk_fill_net_shapes $net]
    foreach fill [lsort -unique $fills] {
      lassign $fill layer x0 y0 x1 y1
      set covered 0
      foreach shape $shapes {
        lassign $shape shape_layer sx0 sy0 sx1 sy1
        if {$shape_layer eq $layer && $sx0 <= $x0 && $sy0 <= $y0 && $sx1 >= $x1 && $sy1 >= $y1} { set covered 1 }
      }
      if {$covered} continue
      # a patch of the net's own wire, a path of one point and a rectangle round it
      set centre_x [expr {($x0 + $x1) / 2}]
      set centre_y [expr {($y0 + $y1) / 2}]
      set encoder [odb::dbWireEncoder]
      $encoder append [$net getWire]
      $encoder newPath [$tech findLayer $layer] FIXED
      $encoder addPoint $centre_x $centre_y
      $encoder addRect [expr {$x0 - $centre_x}] [expr {$y0 - $centre_y}] [expr {$x1 - $centre_x}] [expr {$y1 - $centre_y}]
      $encoder end
      puts [format "trunk pin fill: %s %s (%.3f, %.3f) to (%.3f, %.3f) um" [$net getName] $layer \
        [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
      incr filled
    }
  }
  puts "trunk pin fill: $filled gaps filled"
  return $filled
}
