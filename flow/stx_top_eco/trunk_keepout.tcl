# keep-out under the clock trunk
# The trunk's Metal1 and Metal2 wires are fixed at the trunk rule's width (0.4 um on Metal2), so a
# pin under one of them has no access from Metal2, and a pin beside one is reached only closer to
# it than the rule's spacing. In release 1.5's first ECO layout the legalizer put eco__14268_ and
# eco__14258_ under the spine's Metal2 at x 1635, and the router kept a Metal2 short between the
# spine and each of their nets from its 15th pass on; in the next, the antenna repair put a diode
# under the spine at x 1974, and its net's Via1 landed 0.18 um from the spine, where the trunk
# check needs 0.42 um, after three reroutes. Cells that the ECO places are therefore legalized
# with placement blockages over these wires, widened by one Metal2 pitch each side, and each
# legalization removes its blockages again. Start cells under the trunk stay where they are.
source $::env(TOP_FLOW)/trunk_nets.tcl

proc wire_rects {wire layers} {
  set rects {}
  set itr [odb::dbWirePathItr]
  $itr begin $wire
  set path [odb::dbWirePath]
  while {[$itr getNextPath $path]} {
    set shape [odb::dbWirePathShape]
    while {[$itr getNextShape $shape]} {
      set item [$shape cget -shape]
      if {[$item isVia] || [[$item getTechLayer] getName] ni $layers} continue
      lappend rects [list [$item xMin] [$item yMin] [$item xMax] [$item yMax]]
    }
  }
  return $rects
}

# the keep-out rectangles, in database units
proc trunk_keepout {block} {
  set margin [expr {round(0.48 * [$block getDbUnitsPerMicron])}]
  set rects {}
  foreach net [trunk_nets $block] {
    if {[$net getWire] eq "NULL"} { error "trunk net [$net getName] has no routed wire" }
    foreach rect [wire_rects [$net getWire] {Metal1 Metal2}] {
      lassign $rect x1 y1 x2 y2
      lappend rects [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
        [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
    }
  }
  if {![llength $rects]} { error "the clock trunk has no Metal1 or Metal2 wire" }
  puts "trunk keep-out: [llength $rects] rectangles"
  return $rects
}

# the names of the instances that overlap the keep-out
proc keepout_overlaps {insts rects} {
  set found {}
  foreach inst $insts {
    set box [$inst getBBox]
    foreach rect $rects {
      lassign $rect x1 y1 x2 y2
      if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
        lappend found [$inst getName]
        break
      }
    }
  }
  return $found
}

# detailed placement with the keep-out as placement blockages, which go again before the caller's
# check_placement (it counts start cells under a blockage as out of their rows)
proc keepout_detailed_placement {block rects} {
  set blockages [lmap rect $rects { odb::dbBlockage_create $block {*}$rect }]
  detailed_placement
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
}
