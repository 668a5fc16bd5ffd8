# Detailed placement and repair at the slow corner, hold at the fast one

source flow/load.tcl

set block [ord::get_db_block]

# port buffers
# Every switching port gets a buffer of its own beside its pin, so the outside load and slew meet one known cell.
buffer_ports -inputs -outputs
detailed_placement

# design rules
estimate_parasitics -placement
repair_design
detailed_placement

# timing, where the faster cells are allowed too
unset_dont_use $::env(REPAIR_ONLY_CELLS)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement

# results
estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew capacitance fanout}
report_checks -corner fast -path_delay min -group_path_count 5
report_design_area

set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set cells 0
set fast_cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu2}]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  foreach pattern $::env(REPAIR_ONLY_CELLS) {
    if {[string match $pattern [$master getName]]} {
      incr fast_cells
      break
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu2}]
puts [format "place: setup worst slack %.1f ps, WNS %.1f ps, TNS %.1f ps at slow; worst hold %.1f ps at fast" \
  [worst_slack -max -corner slow] [worst_negative_slack -max -corner slow] \
  [total_negative_slack -max -corner slow] [worst_slack -min -corner fast]]
puts [format "place: utilization %.1f%%, %d cells, %.1f%% of them SLVT" \
  [expr {100 * $area / $core_area}] $cells [expr {100.0 * $fast_cells / $cells}]]

write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
