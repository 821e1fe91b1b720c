set view $::env(ABSTRACT_VIEW)
set database $::env(ENGINE_ODB)
set output $::env(ABSTRACT_DIR)
set platform $::env(PLATFORM_DIR)
set sram_libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

read_db $database
file mkdir $output

# lef view and chain lengths
# A chain is followed backwards from its scan_out port, through each scan flop's SCD pin and past
# any buffers, to its scan_in port. An engine whose chains are not stitched yet gives each chain an
# even share of its scan flops, and the file says so.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

set pin_antennas [file join [file dirname [file normalize [info script]]] pin_antennas.py]
set clock_pin_keepout [file join [file dirname [file normalize [info script]]] clock_pin_keepout.py]

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $output/stx_engine.lef

  # antenna areas of the pins
  # write_abstract_lef writes none, so the top's checker would see neither the gates behind the
  # engine's inputs nor the drivers behind its outputs. They are read from the routed database.
  puts [exec openroad -python -no_init -threads 1 -exit $pin_antennas 2>@1]

  # keep-out at the clk pin
  # The obstruction that covers each occupied layer also covers the clk pin, so a trunk wire at the
  # top could never keep its double spacing there. The pin layer's obstruction gets a hole over the
  # engine's own clk wiring at the pin (flow/stx_top/clock_pin_keepout.py).
  puts [exec openroad -python -no_init -threads 1 -exit $clock_pin_keepout 2>@1]

  set block [ord::get_db_block]
  set scan_flops 0
  foreach instance [$block getInsts] {
    if {[[$instance getMaster] findMTerm SCD] ne "NULL"} { incr scan_flops }
  }
  set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in\[*\]}]]
  set lengths {}
  set stitched 1
  for {set chain 0} {$chain < $chains} {incr chain} {
    set start [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set length 0
    while {$net ne "NULL" && $net ne $start} {
      set driver [net_driver $net]
      if {$driver eq "NULL"} {
        set net NULL
      } elseif {[[$driver getMaster] findMTerm SCD] ne "NULL"} {
        incr length
        set net [[$driver findITerm SCD] getNet]
      } elseif {[[$driver getMaster] findMTerm A] ne "NULL" && [llength [$driver getITerms]] == 4} {
        set net [[$driver findITerm A] getNet]
      } else {
        set net NULL
      }
    }
    if {$net ne $start} { set stitched 0 }
    lappend lengths $length
  }
  set chain_file [open $output/stx_engine.chains w]
  if {$stitched} {
    puts $chain_file "# traced from the engine's database"
  } else {
    puts $chain_file "# estimated: chains not stitched, $scan_flops scan flops shared evenly"
    set lengths [lrepeat $chains [expr {$scan_flops / $chains}]]
  }
  for {set chain 0} {$chain < $chains} {incr chain} {
    puts $chain_file "$chain [lindex $lengths $chain]"
  }
  close $chain_file
  exit
}

# liberty of one corner
set stdcell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $view]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $view]
read_liberty $platform/lib/sg13g2_stdcell_$stdcell_corner.lib
foreach master [lsort -unique [lmap instance [[ord::get_db_block] getInsts] {
  expr {[[$instance getMaster] isBlock] ? [[$instance getMaster] getName] : [continue]}
}]] {
  read_liberty $sram_libraries/${master}_$sram_corner.lib
}

# constraints without a drive on the clock port
# write_timing_model counts the clock port's driving cell into every arc, which makes the view's
# clock-to-output late and its hold checks lenient at the top, so the engine's own SDC is read with
# its driving cells kept off the clock ports.
rename set_driving_cell set_driving_cell_on_ports
proc set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set ports [lmap port [lindex $args end] {
    expr {[get_full_name $port] in $clock_ports ? [continue] : $port}
  }]
  set_driving_cell_on_ports {*}[lrange $args 0 end-1] $ports
}
read_sdc $::env(ENGINE_SDC)

# parasitics and clocks of the stage
source $platform/setRC.tcl
set stage 0
regexp {^([0-9])_} [file tail $database] -> stage
# Sign-off's extraction of the corner is taken where a run is given, else the flow's own.
set spef [file rootname $database].spef
if {[info exists ::env(ENGINE_SPEF_DIR)] && $::env(ENGINE_SPEF_DIR) ne ""} {
  set spef $::env(ENGINE_SPEF_DIR)/$stdcell_corner.spef
  if {![file exists $spef]} {
    error "no parasitics of corner $view: $spef"
  }
}
if {[file exists $spef]} {
  read_spef $spef
} elseif {$stage >= 3} {
  estimate_parasitics -placement
}
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# register latency behind the clock pin
# The top balances its tree against this figure, the mean clock arrival of the engine's registers at
# this corner. It is zero for an engine without a tree, whose views are written with an ideal clock.
set latency_file [open $output/stx_engine_$view.latency w]
puts $latency_file [format %.4f [mean_clock_arrival clk_core]]
close $latency_file

write_timing_model -library_name stx_engine_$view -cell_name stx_engine $output/stx_engine_$view.lib
