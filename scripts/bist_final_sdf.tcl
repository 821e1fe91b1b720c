set root [file dirname [file dirname [file normalize [info script]]]]
set corner $::env(BIST_CORNER)
set out $::env(BIST_SDF)

# libraries of the corner
set stdcell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$stdcell_corner.lib
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist
              RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}

# both netlists, linked flat
read_verilog $::env(BIST_ENGINE_NETLIST)
read_verilog $::env(BIST_TOP_NETLIST)
link_design stx_top

# sign-off's parasitics of each level
set top_spef $::env(BIST_TOP_SPEF_DIR)/$stdcell_corner.spef
set engine_spef $::env(BIST_ENGINE_SPEF_DIR)/$stdcell_corner.spef
foreach spef [list $top_spef $engine_spef] {
  if {![file exists $spef]} {
    puts "BIST SDF FAIL: no parasitics $spef"
    exit 1
  }
}
read_spef $top_spef
foreach engine {u_engine0 u_engine1 u_engine2 u_engine3} {
  read_spef -path $engine $engine_spef
}

# delays with the clock trees as built
set ::clock_tree_built 1
read_sdc $root/constraints/stx_top/mbist.sdc
set_propagated_clock [all_clocks]
report_checks -path_delay max -format end
report_checks -path_delay min -format end
write_sdf -divider . -include_typ -digits 4 -no_timestamp -no_version $out
puts "bist-final: wrote $out"
