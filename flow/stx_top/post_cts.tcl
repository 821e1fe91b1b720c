# trunks and engine balance
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
source $::env(TOP_FLOW)/trunk.tcl
source $::env(TOP_FLOW)/report_trunk.tcl

# clock sinks far from their buffer
# The APB port registers sit by their pins in the north strip, and the tree drove them from
# buffers in the spine, 1.2 mm away round an engine, which put 463 ps of slew on their clock pins
# at the typical corner. Register and clock-gate pins more than 500 um from their net's driver get a
# buffer of their own at their centre. The trunks are left as they are.
set far_limit [ord::microns_to_dbu 500]
set far_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "" || [string match *_trunk_* [[$driver getInst] getName]]} continue
  lassign [$driver getAvgXY] - driver_x driver_y
  set far {}
  foreach iterm [loads $net] {
    if {[[$iterm getMTerm] getName] ne "CLK"} continue
    lassign [$iterm getAvgXY] - x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_limit} { lappend far $iterm }
  }
  if {[llength $far]} { lappend far_nets [list $net $far] }
}
set far_index 0
foreach entry $far_nets {
  lassign $entry net far
  set centre [pins_centre $far]
  clock_cell $block sg13g2_buf_16 $centre clock_far_$far_index $far
  puts "clock net [$net getName]: [llength $far] sinks over 500 um from its driver, buffered at $centre"
  incr far_index
}
estimate_parasitics -placement

# scan_mode net
# The functional constraints hold scan_mode by case analysis, and repair_design leaves a net under
# case analysis alone, while sign-off judges its slew in every mode: its net from the south edge
# to the engines and the reset muxes in the spine had 3.92 ns against 2.507 ns at the slow corner
# (full build, run top_full). The net is repaired here with scan_mode free; the SDC that follows
# holds it again.
unset_case_analysis [get_ports scan_mode]
repair_design_helper
set_case_analysis 0 [get_ports scan_mode]

# port budgets on the built tree
# The SDC is read again so that its port delays count from the registers' mean clock arrival.
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# timing repair
repair_timing_helper
detailed_placement
