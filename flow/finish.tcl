# Finishing: fill cells, supply connections, the final DEF and netlist, timing on extracted wires

source flow/load.tcl
source flow/report.tcl

set block [ord::get_db_block]

# fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Fill and tap cells have no logic and stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
      lappend physical [$master getName]
    }
  }
}

# The database, DEF and netlist are written before extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells $physical $::env(RESULTS_DIR)/6_final.v

# timing on the extracted wires
extract_parasitics -ext_model_file $::kit_rcx_rules
# Extraction fills the first corner only, and the fast corner would be timed without wires.
write_spef $::env(RESULTS_DIR)/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew capacitance fanout}
report_checks -corner fast -path_delay min -group_path_count 5
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_wire_length -summary -detailed_route
print_stage_figures final
