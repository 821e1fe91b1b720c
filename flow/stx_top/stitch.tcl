set block [ord::get_db_block]

# clock of every scan flop
# The clock pin is followed back through clock gates, buffers and inverters to its port, and a flop
# behind an odd number of inverters shifts on the falling edge.
proc clock_source {iterm} {
  set inverted 0
  while 1 {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inverted]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq "NULL"} { error "clock pin on [$net getName] has no source" }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
      set iterm [$driver findITerm A]
    } elseif {[string match sg13g2_buf_* $master]} {
      set iterm [$driver findITerm A]
    } elseif {[string match sg13g2_slgcp_* $master]} {
      set iterm [$driver findITerm CLK]
    } else {
      error "clock of [$driver getName] ($master) is not traced"
    }
  }
}

set flops {}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] findMTerm SCD] eq "NULL"} continue
  lassign [clock_source [$instance findITerm CLK]] port inverted
  dict lappend flops [expr {$inverted ? "$port falling" : $port}] $instance
}
dict for {domain members} $flops {
  puts "scan flops on $domain: [llength $members]"
}

proc location {instance} {
  lassign [$instance getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc port_location {block name} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
}

# Each chain is ordered by nearest neighbour from its scan input.
proc nearest_order {instances start} {
  lassign $start x y
  set order {}
  while {[llength $instances]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach instance $instances {
      lassign [location $instance] u v
      set distance [expr {abs($u - $x) + abs($v - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set instance [lindex $instances $best]
    lappend order $instance
    set instances [lreplace $instances $best $best]
    lassign [location $instance] x y
  }
  return $order
}

# Flops behind one clock gate stay together, nearest first, and the chain moves on to the nearest
# flop of another gate only when the gate's flops are used up. A shift path between two gates'
# branches carries their skew, which the scan data paths cannot afford at hold.
proc gated_order {instances start} {
  set order {}
  set point $start
  while {[llength $instances]} {
    lassign $point x y
    set first [lindex $instances 0]
    set best_distance Inf
    foreach instance $instances {
      lassign [location $instance] u v
      set distance [expr {abs($u - $x) + abs($v - $y)}]
      if {$distance < $best_distance} {
        set first $instance
        set best_distance $distance
      }
    }
    set clock [[$first findITerm CLK] getNet]
    set group [lmap instance $instances {
      expr {[[$instance findITerm CLK] getNet] eq $clock ? $instance : [continue]}
    }]
    set instances [lmap instance $instances {
      expr {[[$instance findITerm CLK] getNet] eq $clock ? [continue] : $instance}
    }]
    set group [nearest_order $group $point]
    lappend order {*}$group
    set point [location [lindex $group end]]
  }
  return $order
}

proc sort_by {instances axis} {
  set keyed [lmap instance $instances { list [lindex [location $instance] $axis] $instance }]
  return [lmap pair [lsort -real -index 0 $keyed] { lindex $pair 1 }]
}

proc first_stage {instance} {
  return [string match {*_sync.stage1*} [$instance getName]]
}

proc scan_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# A port or pin that the RTL tied off is released, and a tie cell left driving nothing goes.
proc release {terminal} {
  set net [$terminal getNet]
  if {$net eq "NULL"} return
  $terminal disconnect
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} return
  foreach iterm [$net getITerms] {
    set tie [$iterm getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
  }
  odb::dbNet_destroy $net
}

# Each flop takes the chain from the one before it and the enable from scan_en, and the last one
# drives the chain's end.
proc stitch {block chain instances end {start NULL}} {
  set enable [[$block findBTerm scan_en] getNet]
  set previous $start
  if {$previous eq "NULL"} {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  }
  set index 0
  foreach instance $instances {
    [$instance findITerm SCE] connect $enable
    [$instance findITerm SCD] connect $previous
    set previous [scan_net $block [$instance findITerm Q] "scan_chain${chain}_$index"]
    incr index
  }
  release $end
  $end connect $previous
}

# engine chain lengths
set lengths {}
set chain_file [open $::env(ENGINE_ABSTRACT)/stx_engine.chains]
foreach line [split [read $chain_file] "\n"] {
  if {[regexp {^(\d+) (\d+)$} $line -> chain length]} { dict set lengths $chain $length }
}
close $chain_file
set engine_chains [dict size $lengths]

# engines by quadrant
set die [$block getDieArea]
set centre_x [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set centre_y [ord::dbu_to_microns [expr {([$die yMin] + [$die yMax]) / 2}]]
set engines [lsort -dictionary [lmap instance [$block getInsts] {
  expr {[[$instance getMaster] getName] eq "stx_engine" ? [$instance getName] : [continue]}
}]]

# top segments of the core chains
# Chain 4e+j runs from scan_in straight into chain j of engine e, as the RTL ties the engine's
# scan_in, and out of that engine through its top segment to scan_out. A synchronizer's first stage
# goes to the front of a segment, so no chain ends on one. Segments are sized so that every chain
# has the same length counting its engine chain.
set core [dict get $flops clk]
set total [llength $core]
dict for {chain length} $lengths {
  incr total [expr {[llength $engines] * $length}]
}
set chains [expr {[llength $engines] * $engine_chains}]
set target [expr {double($total) / $chains}]
set sizes {}
set assigned 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set size [expr {max(0, round(($chain + 1) * $target - $assigned - [dict get $lengths [expr {$chain % $engine_chains}]]))}]
  if {$chain == $chains - 1} { set size [expr {[llength $core] - [tcl::mathop::+ 0 {*}$sizes]}] }
  lappend sizes $size
  set assigned [expr {$assigned + $size + [dict get $lengths [expr {$chain % $engine_chains}]]}]
}

# Top flops go to the engines on their own side of the die, west or east, then south or north, and
# each engine's share is cut in slabs along x, one a chain.
proc engine_side {block name axis centre} {
  set box [[$block findInst $name] getBBox]
  set middle [expr {$axis == 0 ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
  return [expr {[ord::dbu_to_microns $middle] > $centre}]
}

proc share {sizes engine_index engine_chains} {
  return [tcl::mathop::+ 0 {*}[lrange $sizes [expr {$engine_index * $engine_chains}] \
    [expr {($engine_index + 1) * $engine_chains - 1}]]]
}

set remaining [sort_by $core 0]
set halves {}
foreach east {0 1} {
  set members [lmap engine $engines {
    expr {[engine_side $block $engine 0 $centre_x] == $east ? $engine : [continue]}
  }]
  set count [tcl::mathop::+ 0 {*}[lmap engine $members {
    share $sizes [lsearch $engines $engine] $engine_chains
  }]]
  dict set halves $east [lrange $remaining 0 [expr {$count - 1}]]
  set remaining [lrange $remaining $count end]
}

dict for {east half} $halves {
  set half [sort_by $half 1]
  foreach north {0 1} {
    foreach engine $engines {
      if {[engine_side $block $engine 0 $centre_x] != $east ||
          [engine_side $block $engine 1 $centre_y] != $north} continue
      set engine_index [lsearch $engines $engine]
      set count [share $sizes $engine_index $engine_chains]
      set quadrant [sort_by [lrange $half 0 [expr {$count - 1}]] 0]
      set half [lrange $half $count end]
      for {set j 0} {$j < $engine_chains} {incr j} {
        set chain [expr {$engine_index * $engine_chains + $j}]
        set size [lindex $sizes $chain]
        set engine_instance [$block findInst $engine]
        set engine_out [$engine_instance findITerm "scan_out\[$j\]"]
        lassign [$engine_out getAvgXY] - out_x out_y
        set segment [gated_order [lrange $quadrant 0 [expr {$size - 1}]] \
          [list [ord::dbu_to_microns $out_x] [ord::dbu_to_microns $out_y]]]
        set segment [concat [lmap instance $segment { expr {[first_stage $instance] ? $instance : [continue]} }] \
          [lmap instance $segment { expr {[first_stage $instance] ? [continue] : $instance} }]]
        set quadrant [lrange $quadrant $size end]
        set engine_in [$engine_instance findITerm "scan_in\[$j\]"]
        release $engine_in
        $engine_in connect [[$block findBTerm "scan_in\[$chain\]"] getNet]
        stitch $block $chain $segment [$block findBTerm "scan_out\[$chain\]"] \
          [scan_net $block $engine_out "scan_engine_out$chain"]
        puts [format "scan chain %2d: %s chain %d of %d flops, then %4d top flops, %d in all" $chain \
          $engine $j [dict get $lengths $j] $size [expr {$size + [dict get $lengths $j]}]]
      }
    }
  }
}

# apb and tck chains
# Falling-edge flops end the tck chain, and a synchronizer's first stage never ends a chain.
foreach {chain domains} {16 pclk 17 {tck {tck falling}}} {
  set members {}
  foreach domain $domains {
    set group [nearest_order [dict get $flops $domain] [port_location $block "scan_in\[$chain\]"]]
    set first [lmap instance $group { expr {[first_stage $instance] ? $instance : [continue]} }]
    set rest [lmap instance $group { expr {[first_stage $instance] ? [continue] : $instance} }]
    lappend members {*}$first {*}$rest
  }
  stitch $block $chain $members [$block findBTerm "scan_out\[$chain\]"]
  puts [format "scan chain %2d: %4d flops on %s, last %s" $chain [llength $members] $domains \
    [[lindex $members end] getName]]
}

# buffers at the scan ports
# The flow buffers ports before global placement, while the scan ports are still unread or tied
# off, and skips scan_mode, which the functional constraints hold by case analysis. Each scan port
# and scan_mode gets a buffer here, at the port, between it and the logic.
proc port_buffer {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set tag [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] ${tag}_port_buffer]
  set inner [odb::dbNet_create $block ${tag}_port_net]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  }
  lassign [port_location $block $name] x y
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
}

set buffered 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match {scan_in\[*} $name] || [string match {scan_out\[*} $name] || $name eq "scan_mode"} {
    port_buffer $block $name
    incr buffered
  }
}
puts "scan port buffers: $buffered"
