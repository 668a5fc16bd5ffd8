# Global routing, and repair on the global routes

source flow/load.tcl
source flow/report.tcl

# The port budgets count from the registers' mean clock arrival behind the tree.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

source $::env(FASTROUTE_TCL)

global_route -congestion_report_file $::env(RESULTS_DIR)/5_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
print_stage_figures grt-first

# repair, where the faster cells are allowed too
unset_dont_use $::env(REPAIR_ONLY_CELLS)
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/5_1_grt_congestion.rpt
check_placement
global_connect

# results
estimate_parasitics -global_routing
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew capacitance fanout}
report_checks -corner fast -path_delay min -group_path_count 5
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_wire_length -summary -global_route
print_stage_figures grt

write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_def $::env(RESULTS_DIR)/5_1_grt.def
write_guides $::env(RESULTS_DIR)/5_1_grt.guide
