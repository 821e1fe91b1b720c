# diodes at the engines' outputs
# The engine's abstract gives each input its gate area and each output its driver's diffusion, with
# the layer at which they join the pin inside the engine (pin_antennas.py), so the top's own
# antenna repair sees the gates behind the inputs and needs no diode there. The checker reads no
# layer from these figures, though, nor the engine's own metal on the pin's net: where an output's
# driver joins its pin only above the pin's layer, it takes the top's gates as protected, while the
# engine's lower metal charges them with no diffusion yet. A diode goes beside each gate that such
# an output drives, before the first route.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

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

set count 0
foreach engine [$block getInsts] {
  if {[[$engine getMaster] getName] ne "stx_engine"} continue
  foreach pin [$engine getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || ![$pin isOutputSignal] || [[$pin getMTerm] getName] ni $late_drivers} continue
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
      set instance [odb::dbInst_create $block $diode engine_diode_$count]
      set held [$net isDoNotTouch]
      $net setDoNotTouch 0
      [$instance findITerm A] connect $net
      $net setDoNotTouch $held
      lassign [[$load getInst] getLocation] x y
      $instance setLocation $x $y
      $instance setPlacementStatus PLACED
      incr count
    }
  }
}
puts "antenna diodes at the engines' outputs: $count ([llength $late_drivers] outputs joined late)"

global_connect
detailed_placement
