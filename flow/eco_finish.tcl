# Metal-only ECO: fill, supply connections, the final DEF and netlist, timing on extracted wires

source flow/load.tcl
source flow/report.tcl

set block [ord::get_db_block]

# fill
# No cell has moved, so every gap is filled already and filler placement must add nothing.
set cells [llength [$block getInsts]]
filler_placement $::env(FILL_CELLS)
set fillers [expr {[llength [$block getInsts]] - $cells}]
puts "eco final: filler placement added $fillers cells to the $cells of the routed ECO"
if {$fillers} {
  error "eco final: filler placement added $fillers cells, so the routed ECO has gaps in its rows"
}
global_connect
check_placement

# rule check of the whole layout
drt::check_drc -output_file $::env(RESULTS_DIR)/7_final_drc.rpt
set channel [open $::env(RESULTS_DIR)/7_final_drc.rpt]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "eco final: $violations rule violations on the whole layout"
if {$violations} {
  error "eco final: $violations rule violations, see $::env(RESULTS_DIR)/7_final_drc.rpt"
}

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
write_db $::env(RESULTS_DIR)/7_final.odb
write_def $::env(RESULTS_DIR)/7_final.def
write_verilog -remove_cells $physical $::env(RESULTS_DIR)/7_final.v

# timing on the extracted wires
extract_parasitics -ext_model_file $::kit_rcx_rules
# Extraction fills the first corner only, and the fast corner would be timed without wires.
write_spef $::env(RESULTS_DIR)/7_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/7_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew capacitance fanout}
report_checks -corner fast -path_delay min -group_path_count 5
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_wire_length -summary -detailed_route
print_stage_figures eco-final

# paths through the touched nets
set channel [open $::env(ECO_NETS)]
set touched [lmap line [split [string trim [read $channel]] \n] { lindex [regexp -all -inline {\S+} $line] 0 }]
close $channel
foreach name $touched {
  if {[string match spare_*_low $name]} {
    continue
  }
  set nets [get_nets -quiet $name]
  if {![llength $nets]} {
    puts "eco final: the timer knows no net $name"
    continue
  }
  puts "eco final: paths through $name"
  report_checks -through $nets -corner slow -path_delay max -format summary
  report_checks -through $nets -corner fast -path_delay min -format summary
}
