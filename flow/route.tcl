# Detailed routing on the global routes, with the router's own checks

source flow/load.tcl
source flow/report.tcl
source flow/pin_keep_out.tcl

set block [ord::get_db_block]

set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    incr guided
  }
}
if {!$guided} {
  error "the global routing stage left no route guides"
}

# M5 keep-outs over the macros' pin columns while routing
set obstructions [add_pin_keep_outs $block]
detailed_route -output_drc $::env(RESULTS_DIR)/5_2_route_drc.rpt -verbose 1
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
check_antennas -report_file $::env(RESULTS_DIR)/5_2_route_antenna.rpt

# The database and the DEF are written before extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/5_2_route.odb
write_def $::env(RESULTS_DIR)/5_2_route.def

# timing on the extracted wires
extract_parasitics -ext_model_file $::kit_rcx_rules
# Extraction fills the first corner only, and the fast corner would be timed without wires.
write_spef $::env(RESULTS_DIR)/5_2_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew capacitance fanout}
report_checks -corner fast -path_delay min -group_path_count 5
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_wire_length -summary -detailed_route
print_stage_figures route
