# trunk wires at full width
# The detailed router draws a net with a non-default rule at the layer's own width within three
# pitches of every instance pin that it reaches (its tapering near pins), so the trunk nets left
# the router with 0.2 um Metal2 wires at the trunk buffers and at the engines' clk pins. Here
# every wire and patch of a trunk net above Metal1 is redrawn at the rule's width along the same
# centre line, and the trunk nets are fixed. Metal1 stays as drawn: it lies inside the cells'
# pins, between the cells' other shapes.
#
# This runs after the router's last pass (detailed routing and its antenna repair), because the
# router keeps its own copy of the routing between passes and writes all of it back at the end of
# each pass, which would undo the widening. Other nets stay as drawn unless the trunk check finds
# them too close (below); make trunk-check-top measures the final database and sign-off's DRC
# checks the layout. The post-route ECO sources this script again after its own route. That
# rerouting of neighbours has only been seen to work in a session that has not routed the design
# before; in the session of a route, the router may write the trunk back tapered.
#
# Every patch of a trunk net is also snapped outward to the manufacturing grid. The router itself
# drew one off-grid Metal2 patch on clock_trunk_spine_net in build rel12 (y offsets -123 and 277
# on the 5 nm grid), which sign-off's routing and DRC checks failed.
#
# Standalone, it reads TRUNK_WIDEN_IN and writes TRUNK_WIDEN_OUT.

set ::trunk_script_dir [file dirname [file normalize [info script]]]
source [file join $::trunk_script_dir trunk_nets.tcl]

foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  set ::trunk_opcode([set odb::dbWireDecoder_$name]) $name
}

# One wire's operations as a list, each {opcode arguments... old_id}, with the point ids that
# junctions refer to.
proc trunk_wire_ops {wire} {
  global trunk_opcode
  set ops {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set opcode $trunk_opcode([$decoder next])
    switch -- $opcode {
      PATH {
        lappend ops [list PATH [$decoder getLayer] [$decoder getWireType]]
      }
      JUNCTION - SHORT - VWIRE {
        lappend ops [list $opcode [$decoder getLayer] [$decoder getWireType] [$decoder getJunctionValue]]
      }
      RULE {
        lappend ops [list RULE [$decoder getRule]]
      }
      POINT {
        lappend ops [list POINT [$decoder getPoint] [$decoder getJunctionId]]
      }
      POINT_EXT {
        lappend ops [list POINT_EXT [$decoder getPoint_ext] [$decoder getJunctionId]]
      }
      VIA {
        lappend ops [list VIA [$decoder getVia] [$decoder getJunctionId]]
      }
      TECH_VIA {
        lappend ops [list TECH_VIA [$decoder getTechVia] [$decoder getJunctionId]]
      }
      RECT {
        # getRect has no Tcl binding: the four offsets follow the opcode in the wire's data
        set index [$decoder getJunctionId]
        lappend ops [list RECT [lmap offset {0 1 2 3} { $wire getData [expr {$index + $offset}] }]]
      }
      ITERM {
        lappend ops [list ITERM [$decoder getITerm]]
      }
      BTERM {
        lappend ops [list BTERM [$decoder getBTerm]]
      }
      END_DECODE {
        break
      }
    }
  }
  return $ops
}

# Splits the operations into paths: each {head rule body}, head being the PATH, JUNCTION, SHORT
# or VWIRE operation and rule the layer rule that follows it or NULL.
proc trunk_wire_paths {ops} {
  set paths {}
  set head {}
  foreach op $ops {
    switch -- [lindex $op 0] {
      PATH - JUNCTION - SHORT - VWIRE {
        if {[llength $head]} { lappend paths [list $head $rule $body] }
        set head $op
        set rule NULL
        set body {}
      }
      RULE {
        set rule [lindex $op 1]
      }
      default {
        if {![llength $head]} { error "wire operation [lindex $op 0] before any path" }
        lappend body $op
      }
    }
  }
  if {[llength $head]} { lappend paths [list $head $rule $body] }
  return $paths
}

# Rewrites one trunk net: every path that starts above Metal1 without a rule gets the trunk rule
# of its layer, patches above Metal1 are widened to the rule's width across their narrow side, and
# every path is fixed. Every patch is snapped outward to the grid g. Returns
# {paths_widened patches_widened patches_snapped}.
proc trunk_widen_net {net ndr bottom_level g} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { error "trunk net [$net getName] has no routed wire" }
  set paths [trunk_wire_paths [trunk_wire_ops $wire]]
  set widened 0
  set patches 0
  set snapped 0
  set px 0
  set py 0
  set point_of [dict create]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set new_id [dict create]
  foreach path $paths {
    lassign $path head rule body
    lassign $head kind layer -
    if {$rule eq "NULL" && [$layer getRoutingLevel] > $bottom_level} {
      set rule [$ndr getLayerRule $layer]
      if {$rule eq "NULL"} { error "rule [$ndr getName] has no width on [$layer getName]" }
      incr widened
    }
    switch -- $kind {
      PATH {
        if {$rule eq "NULL"} { $encoder newPath $layer FIXED } else { $encoder newPath $layer FIXED $rule }
      }
      JUNCTION {
        set junction [dict get $new_id [lindex $head 3]]
        if {$rule eq "NULL"} { $encoder newPath $junction FIXED } else { $encoder newPath $junction FIXED $rule }
      }
      SHORT {
        set junction [dict get $new_id [lindex $head 3]]
        if {$rule eq "NULL"} { $encoder newPathShort $junction $layer FIXED } else { $encoder newPathShort $junction $layer FIXED $rule }
      }
      VWIRE {
        set junction [dict get $new_id [lindex $head 3]]
        if {$rule eq "NULL"} { $encoder newPathVirtualWire $junction $layer FIXED } else { $encoder newPathVirtualWire $junction $layer FIXED $rule }
      }
    }
    set current $layer
    if {$kind ne "PATH" && [dict exists $point_of [lindex $head 3]]} {
      lassign [dict get $point_of [lindex $head 3]] px py
    }
    foreach op $body {
      switch -- [lindex $op 0] {
        POINT {
          lassign [lindex $op 1] x y
          set px $x
          set py $y
          dict set point_of [lindex $op 2] [list $x $y]
          dict set new_id [lindex $op 2] [$encoder addPoint $x $y]
        }
        POINT_EXT {
          lassign [lindex $op 1] x y ext
          set px $x
          set py $y
          dict set point_of [lindex $op 2] [list $x $y]
          dict set new_id [lindex $op 2] [$encoder addPoint $x $y $ext]
        }
        VIA {
          dict set point_of [lindex $op 2] [list $px $py]
          dict set new_id [lindex $op 2] [$encoder addVia [lindex $op 1]]
          set via [lindex $op 1]
          set current [expr {[[$via getBottomLayer] getName] eq [$current getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
        }
        TECH_VIA {
          dict set point_of [lindex $op 2] [list $px $py]
          dict set new_id [lindex $op 2] [$encoder addTechVia [lindex $op 1]]
          set via [lindex $op 1]
          set current [expr {[[$via getBottomLayer] getName] eq [$current getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
        }
        RECT {
          lassign [lindex $op 1] x0 y0 x1 y1
          if {[$current getRoutingLevel] > $bottom_level} {
            set need [[$ndr getLayerRule $current] getWidth]
            if {abs($x1 - $x0) < $need && abs($x1 - $x0) <= abs($y1 - $y0)} {
              set centre [expr {($x0 + $x1) / 2}]
              set x0 [expr {$centre - $need / 2}]
              set x1 [expr {$x0 + $need}]
              incr patches
            } elseif {abs($y1 - $y0) < $need && abs($y1 - $y0) < abs($x1 - $x0)} {
              set centre [expr {($y0 + $y1) / 2}]
              set y0 [expr {$centre - $need / 2}]
              set y1 [expr {$y0 + $need}]
              incr patches
            }
          }
          # the offsets are relative to the last point: snap the absolute edges outward
          set grid_edges [trunk_snap_span $px $x0 $x1 $g]
          lappend grid_edges {*}[trunk_snap_span $py $y0 $y1 $g]
          if {$grid_edges ne [list [expr {min($x0, $x1)}] [expr {max($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]} {
            incr snapped
          }
          lassign $grid_edges x0 x1 y0 y1
          $encoder addRect $x0 $y0 $x1 $y1
        }
        ITERM {
          $encoder addITerm [lindex $op 1]
        }
        BTERM {
          $encoder addBTerm [lindex $op 1]
        }
      }
    }
  }
  $encoder end
  return [list $widened $patches $snapped]
}

# The offsets {lo hi} of a patch edge pair from point p, with p + lo rounded down and p + hi
# rounded up to the grid g (Tcl's integer division rounds towards minus infinity).
proc trunk_snap_span {p a b g} {
  set lo [expr {$p + min($a, $b)}]
  set hi [expr {$p + max($a, $b)}]
  set lo [expr {($lo / $g) * $g}]
  set hi [expr {-((-$hi) / $g) * $g}]
  return [list [expr {$lo - $p}] [expr {$hi - $p}]]
}

proc trunk_widen {block} {
  set tech [[$block getDb] getTech]
  set ndr [$tech findNonDefaultRule clock_trunk]
  if {$ndr eq "NULL"} {
    set ndr [$block findNonDefaultRule clock_trunk]
  }
  if {$ndr eq "NULL"} { error "no non-default rule clock_trunk" }
  set bottom_level [[$tech findRoutingLayer 1] getRoutingLevel]
  set g [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  if {$g < 1} { error "manufacturing grid $g" }
  set total_paths 0
  set total_patches 0
  set total_snapped 0
  set nets [trunk_nets $block]
  foreach net $nets {
    if {[$net getNonDefaultRule] eq "NULL"} { error "trunk net [$net getName] carries no rule" }
    lassign [trunk_widen_net $net $ndr $bottom_level $g] paths patches snapped
    puts [format "trunk widen: %-32s %3d paths and %2d patches redrawn at the rule's width, %2d patches snapped to the grid, wires fixed" \
      [$net getName] $paths $patches $snapped]
    incr total_paths $paths
    incr total_patches $patches
    incr total_snapped $snapped
  }
  puts "trunk widen: [llength $nets] nets, $total_paths paths and $total_patches patches widened, $total_snapped patches snapped to the $g dbu grid"
}

# nets too close to the widened trunk
# The router keeps other nets at the layer's own spacing from a tapered wire, so a neighbour that
# passes within three pitches of a trunk pin can end closer than the rule allows once the wire is
# widened (build dev12's top: net63 at 0.19 um from the spine net at an engine's delay gate). The
# project's trunk check is run on the widened database; every signal net that it finds too close
# loses its wire and is routed again around the widened trunk, and the trunk is widened again,
# since the router writes back every net it has read. Up to three rounds; whatever is left is
# reported and judged by the trunk check and sign-off.
proc trunk_neighbours {block database} {
  set script [file join $::trunk_script_dir .. .. scripts check_trunk.tcl]
  write_db $database
  catch {exec env TRUNK_ODB=$database openroad -no_splash -no_init -threads 2 -exit $script} output
  if {[regexp {TRUNK PASS} $output]} { return {} }
  if {![regexp {TRUNK FAIL} $output]} { error "trunk check gave no verdict:\n$output" }
  set trunk [lmap net [trunk_nets $block] { $net getName }]
  set found {}
  foreach {- name} [regexp -all -inline -line {close \S+ on \S+: [0-9.]+ um to net (\S+), needs} $output] {
    if {$name ni $trunk && $name ni $found} { lappend found $name }
  }
  if {![llength $found]} {
    puts "trunk neighbours: the check fails on shapes that rerouting cannot move"
    puts [join [lsearch -all -inline -regexp [split $output \n] {close|narrow|FAIL}] \n]
  }
  return $found
}

proc trunk_clear {block route_args database} {
  for {set round 1} {$round <= 3} {incr round} {
    set names [trunk_neighbours $block $database]
    if {![llength $names]} {
      puts "trunk neighbours: none too close after [expr {$round - 1}] reroutes"
      return
    }
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "trunk check names net $name, which the database lacks" }
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "trunk neighbours, round $round: [join $names {, }] routed again"
    detailed_route {*}$route_args
    trunk_widen $block
  }
  set names [trunk_neighbours $block $database]
  puts "trunk neighbours: [llength $names] nets still too close after three reroutes: [join $names {, }]"
}

if {[info exists ::env(TRUNK_WIDEN_IN)]} {
  read_db $::env(TRUNK_WIDEN_IN)
  trunk_widen [ord::get_db_block]
  write_db $::env(TRUNK_WIDEN_OUT)
} else {
  # The flow's detailed route leaves its arguments in all_args; the ECO sets trunk_route_args.
  set block [ord::get_db_block]
  trunk_widen $block
  set route_args [expr {[info exists ::trunk_route_args] ? $::trunk_route_args : $::all_args}]
  trunk_clear $block $route_args $::env(RESULTS_DIR)/trunk_widened.odb
}
