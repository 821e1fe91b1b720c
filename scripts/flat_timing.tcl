set root [file dirname [file dirname [file normalize [info script]]]]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_dir $::env(FLAT_TOP_RESULTS)

set engine_netlist $::env(FLAT_ENGINE_NETLIST)
set engine_spef $::env(FLAT_ENGINE_SPEF)
set period_scale 1.0
if {[info exists ::env(FLAT_PERIOD_SCALE)]} {
  set period_scale $::env(FLAT_PERIOD_SCALE)
}

# libraries of the corner
set stdcell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
# The standard cells and the 256x48 SRAM come from the flow's platform, as in the flow and in
# sign-off; the kit's own stdcell Liberty is a later revision (0.1.4 against the platform's 0.1.3),
# whose cells read about 3% slower, which gave an engine path -0.110 ns here against +0.153 ns in
# the engine's sign-off.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_lib $flow_home/platforms/ihp-sg13g2/lib
read_liberty $platform_lib/sg13g2_stdcell_$stdcell_corner.lib
read_liberty $platform_lib/RM_IHPSG13_1P_256x48_c2_bm_bist_$sram_corner.lib
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}

# both netlists, linked flat
read_verilog $engine_netlist
set top_netlist $top_dir/6_final.v
if {[info exists ::env(FLAT_TOP_NETLIST)] && $::env(FLAT_TOP_NETLIST) ne ""} {
  set top_netlist $::env(FLAT_TOP_NETLIST)
}
read_verilog $top_netlist
link_design stx_top

# parasitics of each level
# A folder of sign-off's extraction gives each level the corner's own parasitics.
set top_spef $top_dir/6_final.spef
if {[info exists ::env(FLAT_TOP_SPEF_DIR)] && $::env(FLAT_TOP_SPEF_DIR) ne ""} {
  set top_spef $::env(FLAT_TOP_SPEF_DIR)/$stdcell_corner.spef
}
if {[info exists ::env(FLAT_ENGINE_SPEF_DIR)] && $::env(FLAT_ENGINE_SPEF_DIR) ne ""} {
  set engine_spef $::env(FLAT_ENGINE_SPEF_DIR)/$stdcell_corner.spef
}
foreach spef [list $top_spef $engine_spef] {
  if {![file exists $spef]} {
    puts "FLAT TIMING FAIL: no parasitics $spef"
    exit 1
  }
}
read_spef $top_spef
foreach engine {u_engine0 u_engine1 u_engine2 u_engine3} {
  read_spef -path $engine $engine_spef
}
puts "flat parasitics: $top_spef $engine_spef"

# constraints of the mode
set ::clock_tree_built 1
read_sdc $root/constraints/stx_top/$mode.sdc
set_propagated_clock [all_clocks]
if {$period_scale != 1.0} {
  foreach clock [all_clocks] {
    set period [expr {[get_property $clock period] * $period_scale}]
    create_clock -name [get_name $clock] -period $period [get_property $clock sources]
  }
  set_propagated_clock [all_clocks]
}

# slack
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
puts [format "flat %s %s: setup %.3f ns, hold %.3f ns" $mode $corner [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
if {$setup < 0 || $hold < 0} {
  puts "FLAT TIMING FAIL"
  exit 1
}
puts "FLAT TIMING PASS"
