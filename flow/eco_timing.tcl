# Setup slack and latest arrival of every logic pin of the released layout at the slow corner, which the
# patch computation reads to judge where a late signal can join

source flow/load.tcl

read_spef -corner slow $::env(ECO_START_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set channel [open $::env(ECO_TIMING) w]
set count 0
foreach pin [get_pins -of_objects [get_cells *]] {
  set slack [get_property $pin slack_max]
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {$slack eq "" || $rise eq "" || $fall eq ""} {
    continue
  }
  puts $channel "[get_full_name $pin]\t$slack\t[expr {max($rise, $fall)}]"
  incr count
}
close $channel
puts "eco timing: $count pins written"
