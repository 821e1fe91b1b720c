set block [ord::get_db_block]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]

# spine and channels from the engines
set spine_bottom [$die yMin]
set spine_top [$die yMax]
set channel_west [$die xMin]
set channel_east [$die xMax]
set engines {}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getName] ne "stx_engine"} continue
  lappend engines $instance
  set box [$instance getBBox]
  if {[$box yMin] < $centre_y} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
  if {[$box xMin] < $centre_x} {
    set channel_west [expr {max($channel_west, [$box xMax])}]
  } else {
    set channel_east [expr {min($channel_east, [$box xMin])}]
  }
}
set engines [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $engines]
set mouth [ord::dbu_to_microns [expr {($channel_west + $channel_east) / 2}]]
set spine_middle [ord::dbu_to_microns [expr {($spine_bottom + $spine_top) / 2}]]
set strip [ord::dbu_to_microns [[$block getCoreArea] yMin]]

# database objects in the order of their names
proc by_name {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc port_xy {block name} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
}

proc loads {net} {
  return [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

# A cell takes the given loads off their net and drives them on a net named after it. The net
# gets a suffix, because a netlist cannot hold a cell and a wire of one name.
proc clock_cell {block master location name sinks} {
  set instance [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set source [[lindex $sinks 0] getNet]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  [$instance findITerm A] connect $source
  [$instance findITerm X] connect $net
  lassign $location x y
  $instance setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $instance setPlacementStatus PLACED
  return $net
}

# centre of some pins, in microns
proc pins_centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] - x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [ord::dbu_to_microns [expr {$sum_x / [llength $iterms]}]] \
    [ord::dbu_to_microns [expr {$sum_y / [llength $iterms]}]]]
}

# clock buffers over the fanout limit
# On a small gated tree the builder's first level can drive 16 buffers, twice the cells' limit of 8,
# which its cluster size does not bind. Such a buffer's loads go behind buffers of their own in
# groups of 8 by position, before the engine latency is balanced against the top's registers.
set fanout_limit 8
set split_index 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set sinks [loads $net]
  if {[llength $sinks] <= $fanout_limit} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} continue
  set keyed [lmap iterm $sinks { list [lindex [$iterm getAvgXY] 1] $iterm }]
  set sinks [lmap pair [lsort -integer -index 0 $keyed] { lindex $pair 1 }]
  for {set first 0} {$first < [llength $sinks]} {incr first $fanout_limit} {
    set group [lrange $sinks $first [expr {$first + $fanout_limit - 1}]]
    clock_cell $block sg13g2_buf_16 [pins_centre $group] clock_split_$split_index $group
    incr split_index
  }
  puts "clock net [$net getName]: [llength $sinks] loads split into groups of $fanout_limit"
}

# trunks from the clock ports
# Each port drives a buffer in the edge strip beside it, whose net runs up its channel to a buffer
# at the middle of the spine, and that buffer drives the tree that the builder made. The channels
# have no rows, so the trunk crosses them unbuffered.
foreach {port name offset} {clk clock 0 pclk apb -10 tck tck -20} {
  lassign [port_xy $block $port] x y
  set inward [expr {$y < $spine_middle ? 2 * $strip : -2 * $strip}]
  set channel [clock_cell $block sg13g2_buf_16 [list $x [expr {$y + $inward}]] ${name}_trunk_root \
    [loads [[$block findBTerm $port] getNet]]]
  clock_cell $block sg13g2_buf_16 [list [expr {$mouth + $offset}] $spine_middle] ${name}_trunk_spine \
    [loads $channel]
}

# tree roots left at the ports
# The tree builder built each tree from its clock port and put its first delay buffer beside the
# port. Behind the spine buffer that cell was reached down the channel and back, 1.3 mm each way:
# delaybuf_17_clk_core at the south edge, on the double-width spine net whose 1.3 mm of Metal2
# broke the antenna ratio at its input (362 against 200), and delaybuf_0_clk_apb at the north
# edge, whose 1.2 mm of Metal2 made the APB port registers' branch 0.39 ns late at sign-off's fast
# corner (build r12, runs/top_route.rst). A load of a spine buffer more than 500 um from it is
# moved beside it, where the builder had it beside the port. So is every buffer of the one-load
# chain behind such a load: the builder's delay chain on the core clock's register tree kept
# delaybuf_22 and delaybuf_23 at the south edge, so that branch ran 1.3 mm down the channel and back
# while the gated branches started in the spine, and the free registers arrived 0.38 ns after the
# mean (2.951 ns against 2.573 ns at sign-off's slow corner, build core52b). The late launch cost
# the worst setup path (u_collect.current[1] to a gated record_data register, +0.150 ns) and the
# port registers, all on that branch, their skew.
proc chain_next {instance} {
  set output [$instance findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} { return "" }
  set next [loads [$output getNet]]
  if {[llength $next] != 1} { return "" }
  set cell [[lindex $next 0] getInst]
  if {![string match sg13g2_buf_* [[$cell getMaster] getName]]} { return "" }
  return $cell
}

foreach name {clock apb tck} {
  set spine_cell [$block findInst ${name}_trunk_spine]
  lassign [$spine_cell getLocation] spine_x spine_y
  foreach iterm [loads [[$spine_cell findITerm X] getNet]] {
    for {set instance [$iterm getInst]} {$instance ne ""} {set instance [chain_next $instance]} {
      lassign [$instance getLocation] x y
      if {abs($x - $spine_x) + abs($y - $spine_y) <= [ord::microns_to_dbu 500]} continue
      $instance setLocation $spine_x $spine_y
      $instance setPlacementStatus PLACED
      puts [format "%s: moved from %.2f %.2f beside %s" [$instance getName] [ord::dbu_to_microns $x] \
        [ord::dbu_to_microns $y] [$spine_cell getName]]
    }
  }
}

# port register leaves
# The builder clusters sinks by rows, so the leaves at the west edge took link registers beside
# the pins together with scoring registers up to 380 um inside, and the latest link register sat
# 271 um from its leaf buffer (port skew 0.553 ns against 0.5 at sign-off, build core52b). The port
# registers of each edge interface and the other sinks of the leaves that drive them are therefore
# grouped again: the port registers in eights along the edge, the rest in eights by position, and
# each group gets one of those leaf buffers, moved to the group's centre. A leaf keeps its parent,
# so the depth of the tree and the fanout of every branch stay as the builder made them.
proc port_registers {block patterns} {
  set found {}
  set front {}
  foreach bterm [$block getBTerms] {
    set matched 0
    foreach pattern $patterns { if {[string match $pattern [$bterm getName]]} { set matched 1 } }
    if {!$matched || [$bterm getNet] eq "NULL"} continue
    lappend front [list [$bterm getNet] [$bterm getIoType] 0]
  }
  set seen {}
  while {[llength $front]} {
    set front [lassign $front entry]
    lassign $entry net direction depth
    if {[dict exists $seen $direction,[$net getName]] || $depth > 12} continue
    dict set seen $direction,[$net getName] 1
    foreach iterm [$net getITerms] {
      set instance [$iterm getInst]
      set master [$instance getMaster]
      if {[$master isBlock]} continue
      set forward [expr {$direction eq "INPUT" && [$iterm isInputSignal]}]
      set backward [expr {$direction eq "OUTPUT" && [$iterm isOutputSignal]}]
      if {!$forward && !$backward} continue
      if {[$master isSequential]} {
        set pin [[$iterm getMTerm] getName]
        if {($forward && $pin eq "D") || ($backward && $pin eq "Q")} { dict set found [$instance getName] $instance }
        continue
      }
      foreach other [$instance getITerms] {
        if {[$other getNet] eq "NULL" || [[$other getNet] getSigType] ne "SIGNAL"} continue
        if {($forward && [$other isOutputSignal]) || ($backward && [$other isInputSignal])} {
          lappend front [list [$other getNet] $direction [expr {$depth + 1}]]
        }
      }
    }
  }
  return [dict values $found]
}

# the clock source of a leaf: the first cell up the tree that is not a buffer
proc clock_source {instance} {
  while {[string match sg13g2_buf_* [[$instance getMaster] getName]]} {
    set net [[$instance findITerm A] getNet]
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || [string match *_trunk_spine [$instance getName]]} { return [$instance getName] }
    set instance $driver
  }
  return [$instance getName]
}

# pins split into count groups of at most eight, halved along the wider side
proc pin_groups {pins count} {
  if {$count <= 1} { return [list $pins] }
  set xs [lmap iterm $pins { lindex [$iterm getAvgXY] 1 }]
  set ys [lmap iterm $pins { lindex [$iterm getAvgXY] 2 }]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set keyed [lmap iterm $pins { list [lindex [$iterm getAvgXY] $index] $iterm }]
  set sorted [lmap pair [lsort -integer -index 0 $keyed] { lindex $pair 1 }]
  set left_count [expr {$count / 2}]
  set split [expr {round(double([llength $pins]) * $left_count / $count)}]
  return [concat [pin_groups [lrange $sorted 0 [expr {$split - 1}]] $left_count] \
    [pin_groups [lrange $sorted $split end] [expr {$count - $left_count}]]]
}

proc distance {iterm x y} {
  lassign [$iterm getAvgXY] - pin_x pin_y
  return [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
}

set leaf_index 0
set port_list [open $::env(REPORTS_DIR)/port_registers.tsv w]
foreach {edge patterns} {west {disp_*} east {stx_*} north {apb_*}} {
  set leaves {}
  set port_pins {}
  foreach register [port_registers $block $patterns] {
    puts $port_list "$edge\t[$register getName]"
    set clock_pin [$register findITerm CLK]
    set driver ""
    foreach iterm [[$clock_pin getNet] getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
    set leaf 1
    foreach iterm [loads [$clock_pin getNet]] {
      if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} { set leaf 0 }
    }
    if {!$leaf} continue
    dict lappend leaves [clock_source $driver] $driver
    lappend port_pins $clock_pin
  }
  dict for {source drivers} $leaves {
    # by name: the handles carry memory addresses, so their order changes from run to run
    set drivers [lsort -unique -command by_name $drivers]
    set ports [lmap iterm $port_pins {
      set driver ""
      foreach pin [[$iterm getNet] getITerms] { if {[$pin isOutputSignal]} { set driver [$pin getInst] } }
      expr {$driver in $drivers ? $iterm : [continue]}
    }]
    set others {}
    set before 0
    foreach driver $drivers {
      lassign [[$driver findITerm X] getAvgXY] - x y
      foreach iterm [loads [[$driver findITerm X] getNet]] {
        if {$iterm in $ports} {
          set before [expr {max($before, [distance $iterm $x $y])}]
        } else {
          lappend others $iterm
        }
      }
    }
    set groups [concat [pin_groups $ports [expr {([llength $ports] + 7) / 8}]] \
      [pin_groups $others [expr {([llength $others] + 7) / 8}]]]

    # each group takes the nearest free leaf, or a new leaf beside the nearest one
    set free $drivers
    set after 0
    foreach group $groups {
      if {![llength $group]} continue
      lassign [pins_centre $group] centre_x centre_y
      set cx [ord::microns_to_dbu $centre_x]
      set cy [ord::microns_to_dbu $centre_y]
      set pool [expr {[llength $free] ? $free : $drivers}]
      set keyed [lmap driver $pool { list [distance [$driver findITerm X] $cx $cy] $driver }]
      set nearest [lindex [lsort -integer -index 0 $keyed] 0 1]
      if {[llength $free]} {
        set free [lsearch -all -inline -not -exact $free $nearest]
        set net [[$nearest findITerm X] getNet]
        foreach iterm $group {
          $iterm disconnect
          $iterm connect $net
        }
        $nearest setLocation $cx $cy
        $nearest setPlacementStatus PLACED
      } else {
        set parent [[$nearest findITerm A] getNet]
        if {[llength [loads $parent]] >= 8} { error "no leaf left for a group of [llength $group] sinks at $centre_x $centre_y" }
        set net [clock_cell $block [[$nearest getMaster] getName] [list $centre_x $centre_y] \
          port_leaf_$leaf_index $group]
        set leaf [$block findInst port_leaf_$leaf_index]
        [$leaf findITerm A] disconnect
        [$leaf findITerm A] connect $parent
        incr leaf_index
      }
      foreach iterm $group {
        if {$iterm in $ports} { set after [expr {max($after, [distance $iterm $cx $cy])}] }
      }
    }
    foreach driver $free {
      set net [[$driver findITerm X] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
    puts [format "%s port registers on %s: %d on %d leaves, %d other sinks, %d groups, farthest from its leaf %.1f um, was %.1f um" \
      $edge $source [llength $ports] [llength $drivers] [llength $others] [llength $groups] \
      [ord::dbu_to_microns $after] [ord::dbu_to_microns $before]]
  }
}
close $port_list

# engines on the core trunk
# Each engine's clk pin gets a buffer of its own beside it in the spine.
set spine_net [[[$block findInst clock_trunk_spine] findITerm X] getNet]
foreach engine $engines {
  set pin [$engine findITerm clk]
  $pin connect $spine_net
  lassign [$pin getAvgXY] - x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  set inward [expr {$y < $spine_middle ? 8 : -8}]
  clock_cell $block sg13g2_buf_16 [list $x [expr {$y + $inward}]] \
    [string map {u_engine clock_trunk_engine} [$engine getName]] [list $pin]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# engine latency
# The engines' port registers sit behind the latency that the abstract measured in each view, so
# an engine's clk pin must lead the mean arrival at the top's registers by that much. Whichever
# branch is early, top or engine, gets delay stages until the slow corner is within 0.1 ns. A stage
# is a gate cell driving an sg13g2_buf_16 that drives the branch's loads, so that the stage's delay
# does not hang on the branch's wire; of the gate cells, the one that leaves the smallest
# difference is kept, and a stage that would leave a larger difference than none is taken out.
# With a single cell per stage, tried from the longest delay down to sg13g2_buf_2, the weak cell
# drove the top branch's 210 fF: the top was 0.23 ns early, its stage delayed it by 1.35 ns, and
# each engine then took three delay cells (build r10, runs/top_route.rst).
set latency_file [open $::env(ENGINE_ABSTRACT)/stx_engine_slow.latency]
set engine_latency [expr {[string trim [read $latency_file]] * 1e-9}]
close $latency_file
set engine_names [lmap engine $engines { $engine getName }]

proc arrival {pin} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  return [dict get [::clock_arrival::at_vertex $vertex rise] clk_core slow]
}

proc top_arrival {} {
  return [expr {[mean_clock_arrival clk_core slow] * 1e-9}]
}

proc engine_early {engine latency} {
  return [expr {[top_arrival] - $latency - [arrival $engine/clk]}]
}

# The mean arrival updates timing, so it is taken before any single pin's arrival.
proc top_early {engines latency} {
  set target [expr {[top_arrival] - $latency}]
  set earliest [tcl::mathfunc::min {*}[lmap engine $engines { arrival $engine/clk }]]
  return [expr {$earliest - $target}]
}

# A cell of a stage is taken out again and its loads put back on the net that fed it.
proc remove_cell {instance} {
  set source [[$instance findITerm A] getNet]
  set net [[$instance findITerm X] getNet]
  foreach iterm [loads $net] {
    $iterm disconnect
    $iterm connect $source
  }
  odb::dbInst_destroy $instance
  odb::dbNet_destroy $net
}

proc delay_branch {block branch sinks early} {
  set gates {sg13g2_buf_16 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  set tolerance 0.1e-9
  set index 0
  while {[set before [{*}$early]] > $tolerance} {
    if {$index == 20} { error "$branch still early after 20 delay stages" }
    lassign [[[lindex $sinks 0] getInst] getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    clock_cell $block sg13g2_buf_16 $location ${branch}_delay$index $sinks
    set buffer [$block findInst ${branch}_delay$index]
    estimate_parasitics -placement
    set best [list none [{*}$early]]
    clock_cell $block [lindex $gates 0] $location ${branch}_delay${index}_gate [list [$buffer findITerm A]]
    set gate [$block findInst ${branch}_delay${index}_gate]
    foreach master $gates {
      $gate swapMaster [[ord::get_db] findMaster $master]
      estimate_parasitics -placement
      set left [{*}$early]
      if {abs($left) < abs([lindex $best 1])} { set best [list $master $left] }
    }
    lassign $best master left
    if {$master eq "none"} {
      remove_cell $gate
      set first $buffer
    } else {
      $gate swapMaster [[ord::get_db] findMaster $master]
      set first $gate
    }
    if {abs($left) >= abs($before)} {
      if {$master ne "none"} { remove_cell $gate }
      remove_cell $buffer
      estimate_parasitics -placement
      puts [format "%s: %.3f ns early, no stage helps" $branch [expr {$before * 1e9}]]
      break
    }
    estimate_parasitics -placement
    puts [format "%s: %.3f ns early, stage %d (gate %s) leaves %.3f ns" $branch [expr {$before * 1e9}] \
      $index $master [expr {[{*}$early] * 1e9}]]
    set sinks [list [$first findITerm A]]
    incr index
  }
}

set top_sinks [lmap iterm [loads $spine_net] {
  expr {[string match clock_trunk_engine* [[$iterm getInst] getName]] ? [continue] : $iterm}
}]
delay_branch $block clock_trunk_top $top_sinks [list top_early $engine_names $engine_latency]
foreach engine $engine_names {
  set name [string map {u_engine clock_trunk_engine} $engine]
  delay_branch $block $name [list [[$block findInst $name] findITerm A]] \
    [list engine_early $engine $engine_latency]
  puts [format "%s: clk pin %.3f ns, view latency %.3f ns, top registers %.3f ns (slow)" $engine \
    [expr {[arrival $engine/clk] * 1e9}] [expr {$engine_latency * 1e9}] [expr {[top_arrival] * 1e9}]]
}

# trunk cells clear of the grid's via stacks
# The router narrows a trunk net to the layer's own width within three pitches of each pin that it
# reaches, and the flow widens those wires after routing along the same centre lines
# (trunk_widen.tcl). Beside a supply via stack the router keeps only the minimum spacing to the
# narrow wire, so where the spine buffers sat on the channel's VDD strap, among its via stacks at
# every rail, a widened Metal2 wire came 0.415 um from a stack's Metal2 pad against the rule's
# 0.42 um (build r15, runs/top_route.rst). Each cell of the core clock's trunk is moved sideways by
# the smallest step that leaves its outline, grown by a margin on every side, clear of the Metal2
# of every supply via stack. The margin covers the router's reach of three pitches, the rule's
# width and spacing, and the legaliser's step.
set stack_margin [ord::microns_to_dbu 4]
set stack_layer [[ord::get_db_tech] findLayer Metal2]
set stack_boxes {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      lassign [$box getViaXY] via_x via_y
      foreach via_box [$via getBoxes] {
        if {[$via_box getTechLayer] ne $stack_layer} continue
        lappend stack_boxes [list [expr {$via_x + [$via_box xMin]}] [expr {$via_y + [$via_box yMin]}] \
          [expr {$via_x + [$via_box xMax]}] [expr {$via_y + [$via_box yMax]}]]
      }
    }
  }
}
if {![llength $stack_boxes]} { error "no Metal2 of a supply via stack found" }
set core [$block getCoreArea]
foreach instance [$block getInsts] {
  if {![string match clock_trunk_* [$instance getName]]} continue
  lassign [$instance getLocation] x y
  set width [[$instance getMaster] getWidth]
  set height [[$instance getMaster] getHeight]
  # cell positions x that a stack forbids, as intervals
  set blocked {}
  foreach box $stack_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$by1 < $y - $stack_margin || $by0 > $y + $height + $stack_margin} continue
    lappend blocked [list [expr {$bx0 - $stack_margin - $width}] [expr {$bx1 + $stack_margin}]]
  }
  # the nearest free position: the cell's own, or an end of a blocked interval
  set best {}
  foreach candidate [concat [list $x] [join $blocked]] {
    if {$candidate < [$core xMin] || $candidate + $width > [$core xMax]} continue
    set free 1
    foreach span $blocked {
      lassign $span low high
      if {$candidate > $low && $candidate < $high} { set free 0; break }
    }
    if {$free && ($best eq "" || abs($candidate - $x) < abs($best - $x))} { set best $candidate }
  }
  if {$best eq ""} { error "no place clear of the via stacks for [$instance getName]" }
  if {$best != $x} {
    $instance setLocation $best $y
    puts [format "%s: moved %.2f um sideways, clear of the supply via stacks" [$instance getName] \
      [ord::dbu_to_microns [expr {$best - $x}]]]
  }
}

# trunk rule
# Every net from the clk port to the engines' clk pins and to the first buffers of the top's tree is
# routed at twice the width and twice the spacing, and repair leaves the trunks alone.
create_ndr -name clock_trunk -width {*2} -spacing {*2}
global_connect
set trunk_cells [lmap instance [$block getInsts] {
  expr {[string match *_trunk_* [$instance getName]] ? $instance : [continue]}
}]
foreach instance $trunk_cells {
  set output [[$instance findITerm X] getNet]
  set input [[$instance findITerm A] getNet]
  if {[string match clock_trunk_* [$instance getName]]} {
    foreach net [list $input $output] {
      assign_ndr -ndr clock_trunk -net [$net getName]
    }
  }
  set_dont_touch [get_cells [$instance getName]]
  set_dont_touch [get_nets [list [$input getName] [$output getName]]]
}
