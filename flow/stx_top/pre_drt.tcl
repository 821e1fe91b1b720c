# trunk rule again
# Global routing takes the rule off a net where it meets congestion (GRT-0273), so every trunk net
# gets it back before the detailed route.
source $::env(TOP_FLOW)/trunk_nets.tcl
foreach net [trunk_nets [ord::get_db_block]] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# trunk nets open to diodes
# The trunk nets are held against repair from the tree on, but the antenna repair after detailed
# routing must reach them too (ODB-0373 on clock_trunk_spine_net), and a diode is all that can
# change them from here.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}
