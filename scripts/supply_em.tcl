proc bucket_range {low high} {
  global bucket
  return [list [expr {$low / $bucket}] [expr {$high / $bucket}]]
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

proc add_box {net layer xlo ylo xhi yhi owner} {
  global shapes
  lassign [bucket_range $xlo $xhi] column_low column_high
  lassign [bucket_range $ylo $yhi] row_low row_high
  for {set column $column_low} {$column <= $column_high} {incr column} {
    for {set row $row_low} {$row <= $row_high} {incr row} {
      lappend shapes($net,$layer,$column,$row) [list $xlo $ylo $xhi $yhi $owner]
    }
  }
}

# Width of the metal that carries current through a point in one direction, from the grid's
# shapes where there are any, else from pins. Shapes that run along that direction are merged
# across it; a crossing shape counts only where nothing runs along, so that a strap is never
# widened by the straps that cross it.
proc width_at {net layer x y horizontal} {
  global shapes bucket
  set key $net,$layer,[expr {$x / $bucket}],[expr {$y / $bucket}]
  if {![info exists shapes($key)]} {
    return {}
  }
  set grid {}
  set pins {}
  foreach record $shapes($key) {
    lassign $record xlo ylo xhi yhi owner
    if {$x < $xlo || $x > $xhi || $y < $ylo || $y > $yhi} continue
    if {$owner eq ""} {
      lappend grid $record
    } else {
      lappend pins $record
    }
  }
  set records [expr {[llength $grid] > 0 ? $grid : $pins}]
  if {[llength $records] == 0} {
    return {}
  }
  set along_low {}
  set along_high {}
  set across {}
  foreach record $records {
    lassign $record xlo ylo xhi yhi owner
    if {$horizontal} {
      set low $ylo
      set high $yhi
      set runs_along [expr {$xhi - $xlo >= $yhi - $ylo}]
    } else {
      set low $xlo
      set high $xhi
      set runs_along [expr {$yhi - $ylo >= $xhi - $xlo}]
    }
    if {$runs_along} {
      lappend along_low $low
      lappend along_high $high
    } else {
      lappend across [expr {$high - $low}]
    }
  }
  if {[llength $along_low] > 0} {
    set width [expr {[tcl::mathfunc::max {*}$along_high] - [tcl::mathfunc::min {*}$along_low]}]
  } else {
    set width [tcl::mathfunc::min {*}$across]
  }
  return [list $width $owner]
}

proc box_distance {x y box} {
  lassign $box xlo ylo xhi yhi
  set dx [expr {max($xlo - $x, 0, $x - $xhi)}]
  set dy [expr {max($ylo - $y, 0, $y - $yhi)}]
  return [expr {max($dx, $dy)}]
}

proc find_root {id} {
  global parent
  while {$parent($id) != $id} {
    set parent($id) $parent($parent($id))
    set id $parent($id)
  }
  return $id
}

proc um {value} {
  global dbu
  return [format %.2f [expr {double($value) / $dbu}]]
}

proc place_text {x0 y0 x1 y1} {
  if {$x0 == $x1 && $y0 == $y1} {
    return "([um $x0], [um $y0])"
  }
  return "([um $x0], [um $y0]) to ([um $x1], [um $y1])"
}

if {[catch {

  # inputs
  if {![info exists ::env(SIGNOFF_RUN)]} {
    error "SIGNOFF_RUN must name a level's sign-off folder"
  }
  set run [file normalize $::env(SIGNOFF_RUN)]
  set factor [expr {[info exists ::env(CURRENT_FACTOR)] ? $::env(CURRENT_FACTOR) : 1.25}]
  set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
  set tech_lef $flow_home/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
  set judged_masters [expr {[info exists ::env(JUDGED_PINS)] ? $::env(JUDGED_PINS) : {}}]
  if {[info exists ::env(CURRENT_FILES)]} {
    set current_files $::env(CURRENT_FILES)
  } else {
    set current_files [lsort [glob -nocomplain $run/ir/*.current.csv]]
  }
  if {[llength $current_files] == 0} {
    error "no current files in $run/ir"
  }

  # 70% of the LEF's limit, halved for the automotive mission profile
  set share 0.35

  # dc limits
  set limits {}
  set stream [open $tech_lef]
  foreach line [split [read $stream] "\n"] {
    regsub {#.*} $line {} line
    if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer_name $name
    }
    if {[regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;} $line -> value]} {
      dict set limits $layer_name [expr {$value * 1e-3}]
    }
  }
  close $stream

  # layout
  set layout [expr {[info exists ::env(SUPPLY_EM_ODB)] ? $::env(SUPPLY_EM_ODB) : "$run/layout/final.odb"}]
  read_db $layout
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set bucket [expr {5 * $dbu}]

  # The analysis merges nodes closer than ten routing pitches (10 um at most), so the ends of a
  # via row can lie up to half that distance from the cuts that it stands for.
  set radius {}
  foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] > 0} {
      dict set radius [$layer getName] [expr {min(10 * $dbu, 10 * max(1, [$layer getPitch])) / 2}]
    }
  }

  set via_count 0
  foreach path $current_files {
    set net_name [lindex [split [file tail $path] .] 0]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "$path names net $net_name, which is not in the layout"
    }

    # grid shapes and via arrays
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia]} {
          add_box $net_name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] ""
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        lassign [$box getViaXY] via_x via_y
        set cuts 0
        set cut_box {}
        foreach shape [$via getBoxes] {
          set layer [$shape getTechLayer]
          set xlo [expr {$via_x + [$shape xMin]}]
          set ylo [expr {$via_y + [$shape yMin]}]
          set xhi [expr {$via_x + [$shape xMax]}]
          set yhi [expr {$via_y + [$shape yMax]}]
          if {[$layer getRoutingLevel] > 0} {
            add_box $net_name [$layer getName] $xlo $ylo $xhi $yhi ""
            continue
          }
          incr cuts
          set cut_layer [$layer getName]
          if {$cut_box eq {}} {
            set cut_box [list $xlo $ylo $xhi $yhi]
          } else {
            lassign $cut_box cut_xlo cut_ylo cut_xhi cut_yhi
            set cut_box [list [expr {min($cut_xlo, $xlo)}] [expr {min($cut_ylo, $ylo)}] \
              [expr {max($cut_xhi, $xhi)}] [expr {max($cut_yhi, $yhi)}]]
          }
        }
        set id [incr via_count]
        set via_box($id) $cut_box
        set via_cuts($id) $cuts
        set parent($id) $id
        lassign $cut_box xlo ylo xhi yhi
        lassign [bucket_range $xlo $xhi] column_low column_high
        lassign [bucket_range $ylo $yhi] row_low row_high
        for {set column $column_low} {$column <= $column_high} {incr column} {
          for {set row $row_low} {$row <= $row_high} {incr row} {
            lappend vias($net_name,$cut_layer,$column,$row) $id
          }
        }
      }
    }

    # supply pins of macros and cells
    foreach iterm [$net getITerms] {
      set instance [$iterm getInst]
      if {![$instance isPlaced]} continue
      set master [$instance getMaster]
      set orient [$instance getOrient]
      lassign [$instance getOrigin] origin_x origin_y
      foreach pin [[$iterm getMTerm] getMPins] {
        foreach shape [$pin getGeometry] {
          if {[$shape isVia]} continue
          lassign [orient_point $orient [$shape xMin] [$shape yMin]] x0 y0
          lassign [orient_point $orient [$shape xMax] [$shape yMax]] x1 y1
          add_box $net_name [[$shape getTechLayer] getName] \
            [expr {$origin_x + min($x0, $x1)}] [expr {$origin_y + min($y0, $y1)}] \
            [expr {$origin_x + max($x0, $x1)}] [expr {$origin_y + max($y0, $y1)}] \
            [$instance getName]
        }
      }
      set master_of([$instance getName]) [expr {[$master isBlock] ? [$master getName] : "standard cell"}]
    }
  }

  # feed points
  # The analysis script of each net records the boxes that it held at the supply voltage. A row
  # with exactly one end in a box carries that feed point's current.
  set feeds {}
  foreach path $current_files {
    set net_name [lindex [split [file tail $path] .] 0]
    set script [file join [file dirname $path] $net_name.tcl]
    if {![file exists $script]} continue
    set stream [open $script]
    set line [lsearch -inline [split [read $stream] "\n"] {set ::so::sources *}]
    close $stream
    if {$line eq ""} {
      error "$script records no feed points"
    }
    set reader [interp create -safe]
    $reader eval {namespace eval ::so {}}
    $reader eval $line
    set index 0
    foreach source [$reader eval {set ::so::sources}] {
      lassign $source layer box
      dict set feeds $net_name $index [list $layer {*}$box]
      if {![info exists feed_layers($net_name)] || $layer ni $feed_layers($net_name)} {
        lappend feed_layers($net_name) $layer
      }
      set feed_current($net_name,$index) 0.0
      incr index
    }
    interp delete $reader
    if {$index == 0} {
      error "$script records no feed points"
    }
  }

  # rows against shapes
  set wire_items {}
  set layer_rows {}
  set pin_rows {}
  set pin_current {}
  set unmatched {}
  set via_rows {}
  set row_total 0
  foreach path $current_files {
    set net_name [lindex [split [file tail $path] .] 0]
    set stream [open $path]
    gets $stream header
    if {![string match "Node0 Layer,Node0 X location,*,Current" $header]} {
      error "$path is not a current file of the power grid analysis"
    }
    set rows 0
    while {[gets $stream line] >= 0} {
      if {$line eq ""} continue
      incr rows
      lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 current
      set x0 [expr {round($x0 * $dbu)}]
      set y0 [expr {round($y0 * $dbu)}]
      set x1 [expr {round($x1 * $dbu)}]
      set y1 [expr {round($y1 * $dbu)}]

      # feed point current
      if {[info exists feed_layers($net_name)]
          && ($layer0 in $feed_layers($net_name) || $layer1 in $feed_layers($net_name))} {
        set ends {}
        foreach layer [list $layer0 $layer1] x [list $x0 $x1] y [list $y0 $y1] {
          set found -1
          dict for {index box} [dict get $feeds $net_name] {
            lassign $box feed_layer xlo ylo xhi yhi
            if {$layer eq $feed_layer && $x >= $xlo && $x <= $xhi && $y >= $ylo && $y <= $yhi} {
              set found $index
              break
            }
          }
          lappend ends $found
        }
        lassign $ends end0 end1
        if {($end0 < 0) != ($end1 < 0)} {
          set index [expr {max($end0, $end1)}]
          set feed_current($net_name,$index) [expr {$feed_current($net_name,$index) + $current}]
        }
      }

      set current [expr {abs($current)}]

      # wire segment
      if {$layer0 eq $layer1} {
        set horizontal [expr {abs($x1 - $x0) >= abs($y1 - $y0)}]
        set mid_x [expr {($x0 + $x1) / 2}]
        set mid_y [expr {($y0 + $y1) / 2}]
        set found [width_at $net_name $layer0 $mid_x $mid_y $horizontal]
        set ends [list [width_at $net_name $layer0 $x0 $y0 $horizontal] [width_at $net_name $layer0 $x1 $y1 $horizontal]]
        if {$found eq {} || {} in $ends} {
          lappend unmatched "$net_name $layer0 [place_text $x0 $y0 $x1 $y1]: no supply shape"
          continue
        }

        # The shape under the middle of a row carries it. A row carried by the grid is judged on
        # the grid's narrowest width along it; one carried by a pin is inside a cell or macro, whose
        # own layout answers for it, unless its master is named.
        lassign $found width owner
        set kind grid
        set class grid
        foreach end $ends {
          lassign $end end_width end_owner
          if {$owner ne "" || $end_owner eq ""} {
            set width [expr {min($width, $end_width)}]
          }
        }
        if {$owner ne ""} {
          set master $master_of($owner)
          if {$master ni $judged_masters} {
            set key $net_name,$layer0,$master
            dict incr pin_rows $key
            if {![dict exists $pin_current $key] || $current > [dict get $pin_current $key]} {
              dict set pin_current $key $current
            }
            continue
          }
          set kind "pin of $owner"
          set class $master
        }
        if {![dict exists $limits $layer0]} {
          error "the technology LEF gives $layer0 no DC current limit"
        }
        dict incr layer_rows [list $net_name $layer0 $class]
        set allowed [expr {$share * [dict get $limits $layer0] * $width / $dbu}]
        set ratio [expr {$factor * $current / $allowed}]
        lappend wire_items [list $ratio $net_name $layer0 $current \
          [format "%.2f um" [expr {double($width) / $dbu}]] "[place_text $x0 $y0 $x1 $y1], $kind" $class $allowed]
        continue
      }

      # via
      set bottom [$tech findLayer $layer0]
      set top [$tech findLayer $layer1]
      if {[$bottom getRoutingLevel] > [$top getRoutingLevel]} {
        lassign [list $bottom $top $x1 $y1 $x0 $y0] top bottom x0 y0 x1 y1
      }
      set cut_layer [[$bottom getUpperLayer] getName]
      if {[$top getRoutingLevel] != [$bottom getRoutingLevel] + 1} {
        lappend unmatched "$net_name [$bottom getName]-[$top getName] [place_text $x0 $y0 $x1 $y1]: layers not adjacent"
        continue
      }
      set bottom_radius [dict get $radius [$bottom getName]]
      set top_radius [dict get $radius [$top getName]]
      set candidates {}
      lassign [bucket_range [expr {$x0 - $bottom_radius}] [expr {$x0 + $bottom_radius}]] column_low column_high
      lassign [bucket_range [expr {$y0 - $bottom_radius}] [expr {$y0 + $bottom_radius}]] row_low row_high
      for {set column $column_low} {$column <= $column_high} {incr column} {
        for {set row $row_low} {$row <= $row_high} {incr row} {
          if {![info exists vias($net_name,$cut_layer,$column,$row)]} continue
          foreach id $vias($net_name,$cut_layer,$column,$row) {
            if {[box_distance $x0 $y0 $via_box($id)] <= $bottom_radius
                && [box_distance $x1 $y1 $via_box($id)] <= $top_radius} {
              lappend candidates $id
            }
          }
        }
      }
      if {[llength $candidates] == 0} {
        lappend unmatched "$net_name $cut_layer [place_text $x0 $y0 $x1 $y1]: no via"
        continue
      }
      set first [find_root [lindex $candidates 0]]
      foreach id $candidates {
        set other [find_root $id]
        if {$other != $first} {
          set parent($other) $first
        }
      }
      dict incr layer_rows [list $net_name $cut_layer grid]
      lappend via_rows [list [lindex $candidates 0] $net_name $cut_layer $current]
    }
    close $stream
    if {$rows == 0} {
      error "$path holds no rows"
    }
    incr row_total $rows
  }

  # Rows that reach the same arrays are one group, judged by their summed current over the
  # group's cuts, because the analysis lumps neighbouring cuts into rows at will.
  set group_current {}
  set group_rows {}
  set group_layer {}
  set group_place {}
  foreach record $via_rows {
    lassign $record id net_name cut_layer current
    set group [find_root $id]
    dict incr group_rows $group
    dict set group_layer $group [list $net_name $cut_layer]
    dict set group_current $group [expr {[dict exists $group_current $group] ? [dict get $group_current $group] + $current : $current}]
  }
  set group_cuts {}
  foreach id [array names parent] {
    set group [find_root $id]
    if {[dict exists $group_rows $group]} {
      dict incr group_cuts $group $via_cuts($id)
      if {![dict exists $group_place $group]} {
        lassign $via_box($id) xlo ylo xhi yhi
        dict set group_place $group [list [expr {($xlo + $xhi) / 2}] [expr {($ylo + $yhi) / 2}]]
      }
    }
  }
  set via_items {}
  dict for {group current} $group_current {
    lassign [dict get $group_layer $group] net_name cut_layer
    if {![dict exists $limits $cut_layer]} {
      error "the technology LEF gives $cut_layer no DC current limit"
    }
    set cuts [dict get $group_cuts $group]
    set allowed [expr {$share * [dict get $limits $cut_layer] * $cuts}]
    set ratio [expr {$factor * $current / $allowed}]
    lassign [dict get $group_place $group] x y
    lappend via_items [list $ratio $net_name $cut_layer $current "$cuts cuts" \
      "[place_text $x $y $x $y], [dict get $group_rows $group] rows" grid $allowed]
  }

  # summary by layer
  puts "Supply EM of [file tail $run]: $factor x the workload's current against $share of the DC limit"
  puts "in [file tail $tech_lef] (ratio 1.0 is the bar)."
  puts ""
  puts [format "%-4s %-10s %8s %8s %12s %10s  %s" net layer rows ratio current size place]
  set layer_worst {}
  foreach item [concat $wire_items $via_items] {
    set key [list {*}[lrange $item 1 2] [lindex $item 6]]
    if {![dict exists $layer_worst $key] || [lindex $item 0] > [lindex [dict get $layer_worst $key] 0]} {
      dict set layer_worst $key $item
    }
  }
  foreach class [lsort -unique [lmap key [dict keys $layer_worst] { lindex $key 2 }]] {
    if {$class ne "grid"} {
      puts ""
      puts "Rows on $class pins, judged as grid:"
    }
    foreach key [lsort [dict keys $layer_worst]] {
      if {[lindex $key 2] ne $class} continue
      lassign [dict get $layer_worst $key] ratio net_name layer current size place
      puts [format "%-4s %-10s %8d %8.4f %9.4f mA %10s  %s" $net_name $layer [dict get $layer_rows $key] \
        $ratio [expr {$current * 1e3}] $size $place]
    }
  }
  if {[dict size $pin_rows] > 0} {
    puts ""
    dict for {key rows} $pin_rows {
      lassign [split $key ,] net_name layer master
      puts [format "%-4s %-10s %8d rows on %s pins, up to %.4f mA, inside its own layout and not judged" \
        $net_name $layer $rows $master [expr {[dict get $pin_current $key] * 1e3}]]
    }
  }

  # feed points
  dict for {net_name boxes} $feeds {
    puts ""
    puts "Current of $net_name at its [dict size $boxes] feed points:"
    set total 0.0
    dict for {index box} $boxes {
      lassign $box layer xlo ylo xhi yhi
      set current $feed_current($net_name,$index)
      set total [expr {$total + $current}]
      puts [format "%-4s %-10s %9.4f mA  %s" $net_name $layer [expr {$current * 1e3}] \
        [place_text [expr {($xlo + $xhi) / 2}] [expr {($ylo + $yhi) / 2}] [expr {($xlo + $xhi) / 2}] [expr {($ylo + $yhi) / 2}]]]
    }
    puts [format "%-4s %-10s %9.4f mA" $net_name total [expr {$total * 1e3}]]
  }

  # worst rows
  puts ""
  puts "Worst rows (via rows of one group shown once):"
  foreach item [lrange [lsort -real -decreasing -index 0 [concat $wire_items $via_items]] 0 9] {
    lassign $item ratio net_name layer current size place
    puts [format "%-4s %-10s %8.4f %9.4f mA %10s  %s" $net_name $layer $ratio [expr {$current * 1e3}] $size $place]
  }

  # table for the report
  if {[info exists ::env(SUPPLY_EM_TABLE)]} {
    set stream [open $::env(SUPPLY_EM_TABLE) w]
    puts $stream [join {net kind layer class rows ratio current_ma allowed_ma size place} "\t"]
    foreach key [lsort [dict keys $layer_worst]] {
      lassign [dict get $layer_worst $key] ratio net_name layer current size place class allowed
      set kind [expr {[[$tech findLayer $layer] getRoutingLevel] > 0 ? "segment" : "via"}]
      puts $stream [join [list $net_name $kind $layer $class [dict get $layer_rows $key] [format %.4f $ratio] \
        [format %.4f [expr {$current * 1e3}]] [format %.4f [expr {$allowed * 1e3}]] $size $place] "\t"]
    }
    dict for {key rows} $pin_rows {
      lassign [split $key ,] net_name layer master
      puts $stream [join [list $net_name pins $layer $master $rows "" \
        [format %.4f [expr {[dict get $pin_current $key] * 1e3}]] "" "" ""] "\t"]
    }
    dict for {net_name boxes} $feeds {
      dict for {index box} $boxes {
        lassign $box layer xlo ylo xhi yhi
        puts $stream [join [list $net_name feed $layer "" "" "" \
          [format %.4f [expr {$feed_current($net_name,$index) * 1e3}]] "" \
          "[um [expr {$xhi - $xlo}]] x [um [expr {$yhi - $ylo}]] um" \
          [place_text [expr {($xlo + $xhi) / 2}] [expr {($ylo + $yhi) / 2}] [expr {($xlo + $xhi) / 2}] [expr {($ylo + $yhi) / 2}]]] "\t"]
      }
    }
    puts $stream [join [list end $row_total [llength $wire_items] [llength $via_rows] [llength $unmatched] $factor $share] "\t"]
    close $stream
  }

  # verdict
  set violations 0
  foreach item [concat $wire_items $via_items] {
    if {[lindex $item 0] > 1.0} {
      incr violations
    }
  }
  puts ""
  puts "$row_total rows read, [llength $wire_items] wire rows and [llength $via_rows] via rows judged,\
    $violations over the bar, [llength $unmatched] not matched to a shape or via"
  foreach text [lrange $unmatched 0 19] {
    puts "  unmatched: $text"
  }
  if {$violations > 0 || [llength $unmatched] > 0} {
    puts "SUPPLY EM FAIL"
    exit 1
  }
  puts "SUPPLY EM PASS"

} error]} {
  puts "Error: $error"
  puts "SUPPLY EM FAIL"
  exit 1
}
