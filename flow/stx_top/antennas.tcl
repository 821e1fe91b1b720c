# diodes at the engines' outputs
# The engine's abstract gives each input its gate area and each output its driver's diffusion, with
# the layer at which they join the pin inside the engine (pin_antennas.py), so the top's own
# antenna repair sees the gates behind the inputs and needs no diode there. The checker reads no
# layer from these figures, though, nor the engine's own metal on the pin's net: where an output's
# driver joins its pin only above the pin's layer, it takes the top's gates as protected, while the
# engine's lower metal charges them with no diffusion yet. A diode goes beside each gate that such
# an output drives, after the repairs of the global route (post_grt.tcl).
# Each gate on such a net gets its diode within a few um of its input pin, on a free site, or
# moves with the diode beside it to the nearest free span (flow/common/block_diodes.tcl). The
# tree's step and the global route's repairs keep free sites beside these gates (post_cts.tcl,
# pre_grt.tcl), since the rows by the engines' pins are full and legalization would put a diode far
# from its gate. The engines' inputs have their diodes inside the engine, at the port and beside
# every gate behind it.
set late_nets [late_output_nets]
source [file join $::env(TOP_FLOW) .. common block_diodes.tcl]
set ::env(BLOCK_DIODE_BLOCK_INPUTS) 0
set ::env(BLOCK_DIODE_PORT_INPUTS) 0
set ::env(BLOCK_DIODE_KEEPOUT) 0
# No clock net is routed yet, so a register may move to make room for its diode.
set ::env(BLOCK_DIODE_MOVE_CLOCKED) 1
place_block_diodes engine_diode_ detailed_placement $late_nets
global_connect
