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

# long branches
# The builder can hang a leaf buffer far down the spine from its branch buffer: clkbuf_leaf_20_clk_regs
# sat 1,160 um west of its driver on a 454 fF branch, whose slew reached a register beside the driver
# (u_load.ld_col_valid[2], 154 ps against 150 at the typical corner) and made the far leaf 0.24 ns
# slow at the fast corner, where a launch from u_reduce's gated branch into that leaf's registers
# held by only 0.030 ns (build dev1, runs/outline52.rst). A clock buffer more than 500 um from its
# net's driver gets a repeater halfway between them, unless that point lies on an engine.
set repeater_index 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "" || [string match *_trunk_* [[$driver getInst] getName]]} continue
  lassign [$driver getAvgXY] - driver_x driver_y
  foreach iterm [loads $net] {
    if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} continue
    lassign [$iterm getAvgXY] - x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $far_limit} continue
    set middle_x [expr {($x + $driver_x) / 2}]
    set middle_y [expr {($y + $driver_y) / 2}]
    set on_engine 0
    foreach engine $engines {
      set box [$engine getBBox]
      if {$middle_x >= [$box xMin] && $middle_x <= [$box xMax] && $middle_y >= [$box yMin] && $middle_y <= [$box yMax]} {
        set on_engine 1
      }
    }
    if {$on_engine} {
      puts "clock net [$net getName]: [[$iterm getInst] getName] is far from its driver, but the midpoint lies on an engine"
      continue
    }
    clock_cell $block sg13g2_buf_16 [list [ord::dbu_to_microns $middle_x] [ord::dbu_to_microns $middle_y]] \
      clock_repeater_$repeater_index [list $iterm]
    puts [format "clock net %s: %s %.0f um from its driver, repeater at %.2f %.2f" [$net getName] \
      [[$iterm getInst] getName] [ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] \
      [ord::dbu_to_microns $middle_x] [ord::dbu_to_microns $middle_y]]
    incr repeater_index
  }
}
estimate_parasitics -placement

# engine outputs with long nets
# repair_design leaves a net that a block's pin drives as it is, and each engine output is driven
# as weakly as an sg13g2_buf_1 (1.88 ns at 300 fF in the slow view). bist_fail[1] of u_engine1 ran
# 760 um to the control unit and read 2.587 ns at sign-off against 2.507 (dev12, run top_full).
# Every engine output whose slowest load sees over 1 ns here gets a buffer beside the pin, so that
# the repair that follows can size and split the rest of the net.
set output_index 0
foreach engine $engines {
  foreach iterm [$engine getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set worst 0
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction==input"] {
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} { set worst $slew }
    }
    if {$worst <= 1.0} continue
    lassign [$iterm getAvgXY] - x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name engine_output_$output_index -net_name engine_output_net_$output_index
    puts [format "engine output %s/%s: %.3f ns at its slowest load, buffered" [$engine getName] \
      [[$iterm getMTerm] getName] $worst]
    incr output_index
  }
}
puts "engine outputs buffered: $output_index"
estimate_parasitics -placement

# presetn's synchronizer behind a delay cell
# The APB port registers and presetn's synchronizer sit by their pins in the north strip, 0.44 ns
# behind the settings registers in the spine on clk_apb, and presetn's shift-mode budget counts
# from the mean arrival, which the spine sets. Its removal at the synchronizer missed by 0.050 ns
# at the fast corner in shift mode, which the flow does not time (build rc2, run top_full), so the
# buffered port's net gets a delay cell. In the functional modes presetn has no hold relation.
set reset_port_net [[$block findBTerm presetn] getNet]
set reset_buffers [loads $reset_port_net]
if {[llength $reset_buffers] != 1} { error "presetn drives [llength $reset_buffers] pins, not its input buffer alone" }
set reset_buffer [[lindex $reset_buffers 0] getInst]
set reset_net [[$reset_buffer findITerm X] getNet]
lassign [[$reset_buffer findITerm X] getAvgXY] - x y
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets [$reset_net getName]] \
  -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
  -buffer_name presetn_delay -net_name presetn_delay_net
set_dont_touch [get_cells presetn_delay]
puts "presetn: [$reset_buffer getName] drives the delay cell presetn_delay"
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

# room for antenna diodes
# Every gate on an engine output whose driver joins late gets a diode beside it before the first
# route (antennas.tcl). The rows by the engines' pins are full, so the legalization here keeps three
# sites, a diode's width, free on each side of those gates.
source $::env(TOP_FLOW)/late_outputs.tcl
keep_diode_room 3
detailed_placement
