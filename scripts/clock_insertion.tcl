set corner $::env(INSERTION_CORNER)
set views $::env(INSERTION_VIEWS)
set output $::env(INSERTION_OUT)

# libraries of the corner
set stdcell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$stdcell_corner.lib
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist
              RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}

# both levels flat, with their parasitics
read_verilog $views/stx_engine/stx_engine_physical.v
read_verilog $views/stx_top/stx_top_physical.v
link_design stx_top
read_spef $views/stx_top/stx_top_$corner.spef
foreach engine {u_engine0 u_engine1 u_engine2 u_engine3} {
  read_spef -path $engine $views/stx_engine/stx_engine_$corner.spef
}
read_sdc $views/stx_top/stx_top_func.sdc

# register clock pins by clock
# Each pin's insertion delay is taken midway between its early and late arrival, which carry the
# 5% derates. A pin behind an inversion (the falling-edge TDO flop) sees the source's rising edge
# as a fall, so its fall arrival is taken.
set file [open $output w]
foreach clock [all_clocks] {
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match RM_IHPSG13_* $cell]} {
      set group memory
    } elseif {[string match u_engine*/* $name]} {
      set group engine
    } else {
      set group top
    }
    set edge rise
    if {[get_property $pin arrival_max_rise] > [get_property $clock period] / 2} {
      set edge fall
    }
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    puts $file "[get_name $clock] $port $group $name [expr {($early + $late) / 2}] $early $late"
  }
}
close $file
