set level $::env(VIEW_LEVEL)
set kind $::env(VIEW_KIND)
set output $::env(VIEW_DIR)/$level
set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(PLATFORM_DIR)
set sram_libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set stdcell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

read_db $::env(VIEW_ODB)
set block [ord::get_db_block]

# libraries of a corner
# A hardened block is read from its own view of the corner, a memory from the kit.
proc read_corner {corner args} {
  global platform sram_libraries stdcell_corners sram_corners block
  read_liberty {*}$args $platform/lib/sg13g2_stdcell_[dict get $stdcell_corners $corner].lib
  set blocks [lsort -unique [lmap instance [$block getInsts] {
    expr {[[$instance getMaster] isBlock] ? [[$instance getMaster] getName] : [continue]}
  }]]
  foreach master $blocks {
    set view $::env(VIEW_DIR)/$master/${master}_$corner.lib
    if {![file exists $view]} {
      set view $sram_libraries/${master}_[dict get $sram_corners $corner].lib
    }
    read_liberty {*}$args $view
  }
}

# abstract of the top
if {$kind eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $output/$level.lef
  exit
}

# netlists with and without physical-only cells
# Fill, tap, end-cap and antenna cells go by their LEF class, and a decap by its lack of signal pins.
if {$kind eq "netlist"} {
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signals 0
      foreach pin [$master getMTerms] {
        incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
      }
      if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} ||
          [string match ENDCAP* [$master getType]] || $signals == 0} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog $output/${level}_physical.v
  write_verilog -remove_cells $physical $output/$level.v
  exit
}

set sdc_helper /opt/signoff/sdc.tcl

# liberty of the top at one corner
# write_timing_model counts the clock port's driving cell into every arc, so the SDC is read with
# its driving cells kept off the clock ports, as for the engine's views.
if {$kind eq "lib"} {
  set corner $::env(VIEW_CORNER)
  read_corner $corner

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
  read_sdc $root/constraints/$level/func.sdc

  read_spef $::env(VIEW_DIR)/$level/${level}_$corner.spef
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${level}_$corner -cell_name $level $output/${level}_$corner.lib
  exit
}

# constraints of one mode with every corner loaded
# The project's SDC takes its port budgets from the mean clock arrival, so it is read on the final
# database and its parasitics, and written back with the reference pins and delays as numbers. The
# worst slacks beside it let the check compare the written file against the project's.
if {$kind eq "sdc"} {
  set mode $::env(VIEW_MODE)
  define_corners slow typ fast
  foreach corner {slow typ fast} {
    read_corner $corner -corner $corner
  }
  foreach corner {slow typ fast} {
    read_spef -corner $corner $::env(VIEW_DIR)/$level/${level}_$corner.spef
  }

  source $sdc_helper
  set ::clock_tree_built 1
  read_sdc $root/constraints/$level/$mode.sdc
  write_sdc -no_timestamp -digits 6 $output/${level}_$mode.sdc.written
  set written [open $output/${level}_$mode.sdc.written]
  set sdc [open $output/${level}_$mode.sdc w]
  puts $sdc "# $level in $mode mode, written by write_sdc from constraints/$level/$mode.sdc on the final"
  puts $sdc "# database and its parasitics. The reason for each exception is given in that file."
  puts -nonewline $sdc [read $written]
  close $sdc
  close $written
  file delete $output/${level}_$mode.sdc.written

  file mkdir $::env(VIEW_DIR)/slack
  check_setup -verbose > $::env(VIEW_DIR)/slack/${level}_$mode.setup
  set slack_file [open $::env(VIEW_DIR)/slack/${level}_$mode.txt w]
  foreach corner {slow typ fast} {
    set setup [sta::worst_slack -max -corner $corner]
    set hold [sta::worst_slack -min -corner $corner]
    puts $slack_file [format "%s %.6f %.6f" $corner $setup $hold]
  }
  close $slack_file
  exit
}

error "unknown view kind $kind"
