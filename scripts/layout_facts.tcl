read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set output $::env(LAYOUT_OUT)
file mkdir [file dirname $output]
set facts [open $output w]

proc um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# outline and rows
set die [$block getDieArea]
set core [$block getCoreArea]
puts $facts "die [box_um $die]"
puts $facts "core [box_um $core]"
set site [[lindex [$block getRows] 0] getSite]
puts $facts "site [um [$site getWidth]] [um [$site getHeight]]"
puts $facts "rows [llength [$block getRows]]"
set rows_low {}
set rows_high {}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  lappend rows_low [$row_box yMin]
  lappend rows_high [$row_box yMax]
}

# row bands
# Rows of one band touch, so a band ends where the next row starts above the last one's top.
set bands {}
set band_bottom ""
set band_top ""
foreach {low high} [join [lsort -unique -integer -index 0 [lmap low $rows_low high $rows_high { list $low $high }]]] {
  if {$band_top ne "" && $low > $band_top} {
    lappend bands [list $band_bottom $band_top]
    set band_bottom ""
  }
  if {$band_bottom eq ""} { set band_bottom $low }
  set band_top $high
}
lappend bands [list $band_bottom $band_top]
foreach band $bands {
  puts $facts "row_band [um [lindex $band 0]] [um [lindex $band 1]]"
}

# macros and hardened blocks
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {![$master isBlock]} continue
  puts $facts "macro [$instance getName] [$master getName] [$instance getOrient] [box_um [$instance getBBox]]"
}

# placement regions
foreach region [$block getRegions] {
  foreach boundary [$region getBoundaries] {
    puts $facts "region [$region getName] [box_um $boundary]"
  }
}

# cell counts and area
set counts {}
set area 0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  dict incr counts [$master getType]
  if {[$master getType] eq "CORE"} {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
}
dict for {type count} $counts {
  puts $facts "cells $type $count"
}
puts $facts "cell_area [format %.1f [expr {$area / [$block getDbUnitsPerMicron] ** 2}]]"

# clock structure
# Tree buffers and dummy loads go by the tree builder's names, clock gates by their master.
set clock_kinds {}
foreach instance [$block getInsts] {
  set name [string trimleft [$instance getName] \\]
  set master [[$instance getMaster] getName]
  if {[string match sg13g2_slgcp* $master]} {
    dict incr clock_kinds gate
  } elseif {[string match clkbuf_* $name]} {
    dict incr clock_kinds tree_buffer
  } elseif {[string match clkload* $name]} {
    dict incr clock_kinds dummy_load
  } elseif {[string match sram_clkbuf_* $name]} {
    dict incr clock_kinds memory_buffer
  } elseif {[string match clock_far_* $name]} {
    dict incr clock_kinds far_buffer
  } elseif {[string match *_trunk_* $name]} {
    dict incr clock_kinds trunk_cell
  }
}
dict for {kind count} $clock_kinds {
  puts $facts "clock $kind $count"
}

# pins
# Each port is given by its first pin's box, its layer and the die edge that the box touches.
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set edge inside
      if {[$box xMin] <= [$die xMin]} {
        set edge west
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
      } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
      } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
      }
      puts $facts "pin [$bterm getName] [$bterm getIoType] [$bterm getSigType] $layer $edge [box_um $box]"
    }
  }
}

# placed cells of each unit
# Cells keep the instance name of their unit as the first part of their own name.
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getType] ne "CORE"} continue
  if {![regexp {^\\?(u_[^./]+)[./]} [$instance getName] -> unit]} continue
  set box [$instance getBBox]
  puts $facts "unit $unit [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]"
}

# clock buffers of the trunk
foreach instance [$block getInsts] {
  if {![string match *_trunk_* [$instance getName]]} continue
  set location [$instance getLocation]
  puts $facts "trunk [$instance getName] [[$instance getMaster] getName] [um [lindex $location 0]] [um [lindex $location 1]]"
}
close $facts
