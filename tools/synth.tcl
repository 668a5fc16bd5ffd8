# Synthesis of the slice with gatesyn, run by tools/synth.mk

set top $::env(TOP)
set out $::env(SYNTH_DIR)
source [file join $::env(KIT) kit_views.tcl]

# Libraries at the slow corner: LVT and RVT cells, then the macros, since the first file sets the units.
# DFFHQx4 and DFFLQx4 have Q where their scan twins have only QN, and latches and scan flops have no place in
# the RTL's netlist, so they are barred. DFFASRHQNx1 stays for the reset synchronizers, which are off the chains.
set barred {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHLx* DLLx* SDF*}
read_liberty -dont_use $barred [concat $kit_libs(SS,LVT) $kit_libs(SS,RVT)]
read_liberty $kit_macro_libs

# wires of the kit
read_lef [concat [list $kit_tech_lef] [lrange $kit_cell_lefs 0 1] $kit_macro_lefs]
flow_source $kit_rc_tcl

# RTL
set sources [list -top $top]
if {$::env(ENGINES) ne ""} {
    lappend sources -parameter ENGINES=$::env(ENGINES)
}
foreach folder $::env(RTL_INC) {
    lappend sources -include $folder
}
read_rtl {*}$sources {*}$::env(RTL_FILES)

# Registers keep their names, values and polarity, so that sign-off's RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(THREADS)

# constraints of the function mode
set ::SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff $::env(SDC)

# The port budgets count from the registers' mean clock arrival, while gatesyn charges the depth of its
# estimated tree to every port on a real clock. A latency of 0 on both clocks times the ports from the registers.
set_clock_latency 0 [all_clocks]

synthesize -stages [file join $out stages]

# netlist and reports
write_netlist [file join $out $top.v]
write_register_record [file join $out registers.tsv]
report_results > [file join $out results.txt]
report_cell_usage -flat > [file join $out cells.txt]
report_estimate -path_count 4 > [file join $out estimate.txt]
report_checks -path_count 20 > [file join $out paths.txt]
report_self_check > [file join $out self_check.txt]

# summary: all cells, standard cells without the macros, area, and the worst setup slack by the layout
# estimate and by ideal clocks with wires by fan-out
set cells [get_cells *]
set macros [lsearch -all -inline -exact [lmap cell $cells { get_property $cell is_macro }] 1]
set area 0.0
foreach cell $cells {
    set area [expr {$area + [get_property $cell area]}]
}
set channel [open [file join $out estimate.txt] r]
set estimate [read $channel]
close $channel
set estimated_slack 1e30
foreach {match slack} [regexp -all -inline -- {slack (-?[0-9.]+)} $estimate] {
    set estimated_slack [expr {min($estimated_slack, $slack)}]
}
set summary [list \
    cells [llength $cells] \
    macros [llength $macros] \
    standard_cells [expr {[llength $cells] - [llength $macros]}] \
    area_um2 [format %.1f $area] \
    estimated_setup_slack_ps [format %.1f $estimated_slack] \
    worst_setup_slack_ps [format %.1f [worst_slack -max]] \
    total_negative_slack_ps [format %.1f [total_negative_slack -max]]]
set channel [open [file join $out summary.txt] w]
foreach {name value} $summary {
    puts $channel "$name $value"
    puts "synthesis: $name $value"
}
close $channel
