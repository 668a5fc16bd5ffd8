# Timing repair on the routed layout, with only the changed nets routed again

source flow/load.tcl
source flow/report.tcl
source flow/pin_keep_out.tcl

set block [ord::get_db_block]

proc time_extracted_wires {spef} {
  extract_parasitics -ext_model_file $::kit_rcx_rules
  # Extraction fills the first corner only, and the fast corner would be timed without wires.
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

proc print_eco_figures {stage} {
  report_checks -corner fast -path_delay min -group_path_count 5
  report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew capacitance fanout}
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set figures [list [worst_slack -min -corner fast] [worst_slack -max -corner slow] \
    [total_negative_slack -max -corner slow] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  puts [format "%s: %d max slew, %d max capacitance, %d max fanout violators" $stage {*}[lrange $figures 3 end]]
  print_stage_figures $stage
  return $figures
}

# Master, place and orientation of every cell
proc cell_states {} {
  set states {}
  foreach inst [$::block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# Pins of every signal net
proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    dict set pins [$net getName] [lsort [concat $names [lmap bterm [$net getBTerms] { $bterm getName }]]]
  }
  return $pins
}

# Cells added, removed, resized or moved since the states were taken
proc changed_cells {before} {
  set changes [dict create added {} removed {} resized {} moved {}]
  set after [cell_states]
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      dict lappend changes added $name
      continue
    }
    lassign [dict get $before $name] master location orient
    if {[lindex $state 0] ne $master} {
      dict lappend changes resized $name
    } elseif {[lrange $state 1 2] ne [list $location $orient]} {
      dict lappend changes moved $name
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      dict lappend changes removed $name
    }
  }
  return $changes
}

# timing on the routed wires
time_extracted_wires $::env(RESULTS_DIR)/5_3_eco_routed.spef
set before [print_eco_figures eco-before]

# repair, where the faster cells are allowed too
set dont_touch {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend dont_touch [$inst getName]
  }
}
set states [cell_states]
set pins [net_pins]
unset_dont_use $::env(REPAIR_ONLY_CELLS)
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
repair_design
# The tool recipes add options that keep routed cells in place and put hold buffers only on the ends
# that miss the margin.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  {*}$::env(ECO_SETUP_REPAIR_ARGS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_SLACK_MARGIN) {*}$::env(ECO_HOLD_REPAIR_ARGS)

set changes [changed_cells $states]
set current [cell_states]
foreach name $dont_touch {
  if {![dict exists $current $name] || [dict get $current $name] ne [dict get $states $name]} {
    error "eco: the repair changed $name, which is dont_touch"
  }
}

# The incremental routing session has already rewritten part of the stored database, though not a
# shape, so an unchanged layout is passed on as a copy of the stage's input.
if {![llength [concat {*}[dict values $changes]]]} {
  puts "eco: nothing to repair, the routed database is written unchanged"
  file copy -force $::env(STAGE_INPUT) $::env(RESULTS_DIR)/5_3_eco.odb
  write_def $::env(RESULTS_DIR)/5_3_eco.def
  print_stage_figures eco
  exit
}

# legalization of the new and resized cells
# Unchanged cells are locked, so that the legalizer moves no routed cell to make room.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $states $name]
      && [dict get $states $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

# nets to route again
set changes [changed_cells $states]
set rerouted {}
dict for {name names} [net_pins] {
  if {![dict exists $pins $name] || [dict get $pins $name] ne $names} {
    dict set rerouted $name 1
  }
}
foreach name [concat [dict get $changes added] [dict get $changes resized] [dict get $changes moved]] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set rerouted [$net getName] 1
    }
  }
}
set rerouted [lsort [dict keys $rerouted]]
foreach name $rerouted {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/5_3_eco_congestion.rpt

# detailed routing
set obstructions [add_pin_keep_outs $block]
detailed_route -output_drc $::env(RESULTS_DIR)/5_3_eco_drc.rpt -verbose 1
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
set antennas [check_antennas -report_file $::env(RESULTS_DIR)/5_3_eco_antenna.rpt]

# The database and the DEF are written before extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/5_3_eco.odb
write_def $::env(RESULTS_DIR)/5_3_eco.def

# timing on the extracted wires
time_extracted_wires $::env(RESULTS_DIR)/5_3_eco.spef
set after [print_eco_figures eco]
report_wire_length -summary -detailed_route

# changes
foreach kind {added resized removed moved} {
  foreach name [dict get $changes $kind] {
    set inst [$block findInst $name]
    puts "eco: $kind $name[expr {$inst ne "NULL" ? " [[$inst getMaster] getName]" : ""}]"
  }
}
foreach name $rerouted {
  puts "eco: rerouted $name"
}
set violations 0
if {[file exists $::env(RESULTS_DIR)/5_3_eco_drc.rpt]} {
  set channel [open $::env(RESULTS_DIR)/5_3_eco_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
puts [format "eco: hold slack from %.1f to %.1f ps at fast, setup slack from %.1f to %.1f ps and TNS from %.1f\
  to %.1f ps at slow, slew, capacitance and fanout violators from %d, %d, %d to %d, %d, %d; %d added, %d resized,\
  %d removed and %d moved cells, %d nets rerouted, %d router violations, %d antenna violations" \
  [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1] [lindex $before 2] [lindex $after 2] \
  {*}[lrange $before 3 5] {*}[lrange $after 3 5] \
  [llength [dict get $changes added]] [llength [dict get $changes resized]] [llength [dict get $changes removed]] \
  [llength [dict get $changes moved]] [llength $rerouted] $violations $antennas]
