# Global placement, timing and routability driven, around the fixed macros

source flow/load.tcl

# The scan enable keeps its loads until the stitching builds its tree by location.
set_dont_touch [get_nets -of_objects [get_ports scan_en]]

set options {}
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend options -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend options -routability_driven
}
global_placement {*}$options -density $::env(PLACE_DENSITY) \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

estimate_parasitics -placement
report_worst_slack -max
report_tns -max

write_db $::env(RESULTS_DIR)/3_gplace.odb
write_def $::env(RESULTS_DIR)/3_gplace.def
