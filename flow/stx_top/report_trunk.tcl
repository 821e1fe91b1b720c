source $::env(TOP_FLOW)/trunk_nets.tcl

# trunk clear of its neighbours, and its notches at the engines' clk pins filled, once routed
set block [ord::get_db_block]
if {[[[$block findBTerm clk] getNet] getWire] ne "NULL"} {
  source $::env(TOP_FLOW)/trunk_clear.tcl
  source $::env(TOP_FLOW)/trunk_pin_fill.tcl
  trunk_pin_fill [ord::get_db_block]
}

set block [ord::get_db_block]
set file $::env(REPORTS_DIR)/clock_trunk.rpt
set report [open $file w]
puts $report [format "%-32s %-14s %s" net rule loads]
set missing 0
foreach net [trunk_nets $block] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} { incr missing }
  set loads [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
  }]
  puts $report [format "%-32s %-14s %s" [$net getName] [expr {$rule eq "NULL" ? "none" : [$rule getName]}] \
    [join $loads " "]]
}
close $report
puts "clock trunk: $missing nets without a rule, see $file"
