# port gap
# The ports take the north edge east of the near macro row and its keep-out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set gap_start 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMax] == [$core yMax]} {
    set gap_start [expr {max($gap_start, [$box xMax] / double($dbu) + $::env(MACRO_KEEPOUT))}]
  }
}
set gap_end [expr {[$core xMax] / double($dbu)}]
set middle [expr {($gap_start + $gap_end) / 2}]

proc port_names {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# One side of the clock pin: each interface gets a stretch of edge in proportion to its ports.
proc place_interfaces {block interfaces start end} {
  set groups [lmap patterns $interfaces { port_names $block $patterns }]
  set total [tcl::mathop::+ {*}[lmap names $groups { llength $names }]]
  set pitch [expr {($end - $start) / $total}]
  set x $start
  foreach names $groups {
    set next [expr {$x + [llength $names] * $pitch}]
    set_io_pin_constraint -pin_names $names -region [format "top:%.2f-%.2f" $x $next]
    set x $next
  }
}

# interfaces by side
# The top's abstract cuts a hole round the clk pin and its landing, which must meet no other port
# or wire of the engine. With the neighbours 1.92 um away, rst_n's port and wire and a cfg wire lay
# in it (build rc1), so the other ports keep 6 um from the pin on each side.
set clock_clearance 6
set_io_pin_constraint -pin_names clk -region [format "top:%.2f-%.2f" [expr {$middle - 1}] [expr {$middle + 1}]]
place_interfaces $block {scan_* bist_* ld_* rst_n} $gap_start [expr {$middle - $clock_clearance}]
place_interfaces $block {cfg_* res_*} [expr {$middle + $clock_clearance}] $gap_end
