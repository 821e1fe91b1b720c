# The engines' outputs whose driver joins the pin only above the pin's layer, read from the engine's
# abstract (flow/stx_top/pin_antennas.py writes the layers): late_output_nets returns their nets at
# the top, and keep_diode_room SITES pads each gate on them by SITES on both sides for the
# legalizations that follow. Sourced by post_cts.tcl, pre_grt.tcl and antennas.tcl.
proc late_output_nets {} {
  set block [ord::get_db_block]
  set lef [open $::env(ENGINE_ABSTRACT)/stx_engine.lef]
  set pin ""
  set gated 0
  set late_drivers {}
  while {[gets $lef line] >= 0} {
    if {[regexp {^  PIN (\S+)$} $line -> pin]} {
      set pin_layer ""
      set driver_layer ""
      set output 0
    } elseif {[regexp {DIRECTION OUTPUT} $line]} {
      set output 1
    } elseif {[regexp {ANTENNAGATEAREA} $line]} {
      incr gated
    } elseif {[regexp {ANTENNADIFFAREA \S+ LAYER (\S+) ;} $line -> layer] && $driver_layer eq ""} {
      set driver_layer $layer
    } elseif {[regexp {^      LAYER (\S+) ;} $line -> layer] && $pin_layer eq ""} {
      set pin_layer $layer
      if {$output && $driver_layer ne "" && $driver_layer ne $pin_layer} { lappend late_drivers $pin }
    }
  }
  close $lef
  if {$gated == 0} {
    error "$::env(ENGINE_ABSTRACT)/stx_engine.lef has no antenna areas: write the abstract again"
  }

  # The database keeps the engine master that was read at synthesis, so an abstract written later
  # reaches the checker only through a run from the start.
  set modelled 0
  foreach mterm [[[ord::get_db] findMaster stx_engine] getMTerms] {
    incr modelled [$mterm hasDefaultAntennaModel]
  }
  if {$modelled == 0} {
    error "the database's stx_engine master has no antenna areas: run the top again from synthesis"
  }

  set late_nets {}
  foreach engine [$block getInsts] {
    if {[[$engine getMaster] getName] ne "stx_engine"} continue
    foreach iterm [$engine getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal] || [[$iterm getMTerm] getName] ni $late_drivers} continue
      lappend late_nets $net
    }
  }
  puts "engine outputs joined late: [llength $late_nets] nets ([llength $late_drivers] outputs of each engine)"
  return $late_nets
}

proc keep_diode_room {sites} {
  set gates {}
  foreach net [late_output_nets] {
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction==input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell ref_name] in {stx_engine sg13g2_antennanp}} continue
      lappend gates $cell
    }
  }
  set_placement_padding -instances $gates -left $sites -right $sites
  puts "gates on late-joined engine outputs padded by $sites sites: [llength $gates]"
}
