# diodes beside the gates that the repairs of the global route put on the engines' late-joined
# outputs (antennas.tcl adds only the missing ones), routed incrementally
global_route -start_incremental
source $::env(TOP_FLOW)/antennas.tcl
check_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_engine_diodes.rpt
