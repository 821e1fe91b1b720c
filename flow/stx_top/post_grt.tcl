# diodes beside the gates on the engines' late-joined outputs (antennas.tcl), once the repairs of the
# global route have placed and sized every gate, in the free sites that pre_grt.tcl kept beside
# them; routed incrementally
global_route -start_incremental
keep_diode_room 0
source $::env(TOP_FLOW)/antennas.tcl
check_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_engine_diodes.rpt
