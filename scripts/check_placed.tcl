set root [file dirname [file dirname [file normalize [info script]]]]
set database $root/build/stx_engine/results/ihp-sg13g2/stx_engine/base/3_place.odb
set stage placed
if {[info exists ::env(PLACED_ODB)]} {
  set database $::env(PLACED_ODB)
}
if {[info exists ::env(ROUTED_ODB)]} {
  set database $::env(ROUTED_ODB)
  set stage routed
}
set config_file $root/flow/stx_engine/config.mk
set failures 0

# scan exemptions
# Flops listed here (instance name and reason) may stay without a scan input. There are none.
set unscanned {}

proc result {name passed detail} {
  global failures
  puts [format "%-4s %-12s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

# flow settings
set config {}
set stream [open $config_file]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^export\s+(\w+)\s*[:?]?=\s*(.*)$} $line -> name value]} {
    dict set config $name [string trim $value]
  }
}
close $stream

# placed design
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set keepout [expr {round([dict get $config MACRO_KEEPOUT] * $dbu)}]
set instances [$block getInsts]
set macros [lmap inst $instances { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]

# core outline
# Every legal core is a whole number of sites and rows, so half a site and half a row admit only
# the derived 1757.76 x 1171.8 um.
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set width [expr {[$core dx] / double($dbu)}]
set height [expr {[$core dy] / double($dbu)}]
result core [expr {abs($width - 1757.76) < $site_width / 2 && abs($height - 1171.8) < $row_height / 2}] \
  [format "%.2f x %.2f um, %.3f:1 (1757.76 x 1171.80 um to half a site and half a row)" $width $height \
    [expr {$width / $height}]]

# utilization
# Routed, cells and macros must fill 52% of the core to within the 0.34 points that one row of core
# height at 1.5:1 makes (0.65% of the area), so 51.66 to 52.34%. From 3_place.odb to 6_eco.odb the
# cells grow by 47,484 um2, antenna diodes included (480,212 to 527,696 um2 in build s19), 2.31
# points of this core, so a placed engine must read 49.35 to 50.03%.
set low 51.66
set high 52.34
if {$stage eq "placed"} {
  set growth 2.31
  set low [expr {$low - $growth}]
  set high [expr {$high - $growth}]
}
set area 0
foreach inst $instances {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
result utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.2f%% of the core with macros, %s (band %.2f to %.2f%%)" $utilization $stage $low $high]

# macro rows
# The far row sits on the south edge with its pins turned north (MX), the near row on the
# north edge with its pins facing south (R0).
set expected {prefix_a {MX south} prefix_c {MX south} backptr {MX south} prefix_b {R0 north} path_cost {R0 north}}
set problems {}
dict for {role plan} $expected {
  lassign $plan orientation edge
  set found [lmap inst $macros { expr {[string match "*$role*" [$inst getName]] ? $inst : [continue]} }]
  if {[llength $found] != 1} {
    lappend problems "$role: [llength $found] macros"
    continue
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  set flush [expr {$edge eq "south" ? [$box yMin] == [$core yMin] : [$box yMax] == [$core yMax]}]
  if {[$inst getOrient] ne $orientation || !$flush} {
    lappend problems "$role [$inst getOrient] not $orientation on the $edge edge"
  }
}
if {[llength $macros] != [dict size $expected]} {
  lappend problems "[llength $macros] macros for [dict size $expected] planned"
}
result macros [expr {![llength $problems]}] \
  [expr {[llength $problems] ? [join $problems "; "] : "five macros in their rows and orientations"}]

# keep-outs
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  set left [expr {[$box xMin] - $keepout}]
  set bottom [expr {[$box yMin] - $keepout}]
  set right [expr {[$box xMax] + $keepout}]
  set top [expr {[$box yMax] + $keepout}]
  foreach inst $instances {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    if {[$cell xMin] < $right && $left < [$cell xMax] && [$cell yMin] < $top && $bottom < [$cell yMax]} {
      lappend intruders "[$inst getName] near [$macro getName]"
    }
  }
}
result keepouts [expr {![llength $intruders]}] \
  [format "%d cells within %s um of a macro %s" [llength $intruders] [dict get $config MACRO_KEEPOUT] \
    [lrange $intruders 0 2]]

# port pins
# Every port must be on the north edge east of the near row and its keep-out, on Metal2 or
# Metal4, with the clock pin near the middle of that gap.
set gap_start [$core xMin]
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box yMax] == [$core yMax]} {
    set gap_start [expr {max($gap_start, [$box xMax] + $keepout)}]
  }
}
set middle [expr {($gap_start + [$core xMax]) / 2}]
set misplaced {}
set clock_offset {}
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr ports
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend misplaced "[$bterm getName] unplaced"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {[$box yMax] != [$die yMax] || $x < $gap_start || $x > [$core xMax] || $layer ni {Metal2 Metal4}} {
        lappend misplaced "[$bterm getName] at [expr {$x / double($dbu)}] on $layer"
      }
      if {[$bterm getName] eq "clk"} {
        set clock_offset [expr {abs($x - $middle) / double($dbu)}]
      }
    }
  }
}
if {$clock_offset eq "" || $clock_offset > 5} {
  lappend misplaced "clk [expr {$clock_offset eq "" ? "missing" : "$clock_offset um from the middle"}]"
}
result pins [expr {![llength $misplaced]}] \
  [format "%d of %d ports off the north edge gap %.1f to %.1f um %s" [llength $misplaced] $ports [expr {$gap_start / double($dbu)}] [expr {[$core xMax] / double($dbu)}] \
    [lrange $misplaced 0 2]]

# scan flops
set flops 0
set plain {}
foreach inst $instances {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [$master findMTerm GCLK] ne "NULL"} continue
  incr flops
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
    if {![dict exists $unscanned [$inst getName]]} {
      lappend plain "[$inst getName] ([$master getName])"
    }
  }
}
result scan [expr {$flops > 0 && ![llength $plain]}] \
  [format "%d flops, %d without scan input, %d exempt %s" $flops [llength $plain] \
    [dict size $unscanned] [lrange $plain 0 2]]

# routing layers
set top_layer [dict get $config MAX_ROUTING_LAYER]
set database_top [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [[$tech findLayer Metal5] getRoutingLevel]} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
result layers [expr {$top_layer eq "Metal5" && $database_top eq "Metal5" && ![llength $high_pins]}] \
  "MAX_ROUTING_LAYER $top_layer, database $database_top, [llength $high_pins] signal pins above Metal5"

if {$failures} {
  puts "check_placed: $failures checks failed"
  exit 1
}
