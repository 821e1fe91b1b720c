# antenna diodes at the SRAMs' inputs, the engine's input ports and the gates that those drive
# (flow/common/block_diodes.tcl), after the repairs of the global-route step, so that no later
# buffer of this step separates a pin from its diode; the post-route ECO adds those for its own
# repairs
source $::env(PROJECT_ROOT)/flow/common/block_diodes.tcl
# No clock net is routed yet, so a register behind a port may move to make room for its diode.
set ::env(BLOCK_DIODE_MOVE_CLOCKED) 1
global_route -start_incremental
place_block_diodes block_diode_
global_connect
check_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_block_diodes.rpt
