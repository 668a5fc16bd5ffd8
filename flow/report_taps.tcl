# Core setup paths with little slack at SS, and the clock taps that their two ends hang from

source flow/kit_files.tcl
read_kit_lefs

define_corners slow
foreach vt $::env(ASAP7_USE_VT) {
  foreach lib $::kit_libs(SS,$vt) {
    read_liberty -corner slow $lib
  }
}
foreach lib $::kit_macro_libs {
  read_liberty -corner slow $lib
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
source $::kit_rc_tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::kit_rcx_rules
set spef [file rootname $::env(CHECK_REPORT)].spef
write_spef $spef
read_spef -corner slow $spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Tap of a clock pin: up through buffers, clock gates and the macros' own buffers to a trunk tap
proc clock_tap {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[regexp {^core_clk_(south|north)_(west|east)$} [$inst getName] -> half side]} {
      return $half$side
    }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

proc clock_pin {pin} {
  set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
  if {$inst eq "NULL"} {
    return NULL
  }
  foreach name {CLK clk rclk wclk} {
    if {[set iterm [$inst findITerm $name]] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

set slack_ps $::env(TAP_SLACK_PS)
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $slack_ps -sort_by_slack]
set report [open $::env(CHECK_REPORT) w]
puts $report "slack_ps\tstart\tstart_tap\tend\tend_tap"
set core 0
set crossing 0
set untraced 0
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {[get_property $start is_port] || [get_property $end is_port]} {
    continue
  }
  set start_clock [clock_pin $start]
  set end_clock [clock_pin $end]
  if {$start_clock eq "NULL" || $end_clock eq "NULL"} {
    continue
  }
  set start_tap [clock_tap $start_clock]
  set end_tap [clock_tap $end_clock]
  if {$start_tap eq "" && $end_tap eq ""} {
    continue
  }
  incr core
  if {$start_tap eq "" || $end_tap eq ""} {
    incr untraced
  }
  set slack [get_property $path slack]
  if {$start_tap ne $end_tap} {
    incr crossing
    puts $report [format "%.1f\t%s\t%s\t%s\t%s" $slack [get_full_name $start] $start_tap [get_full_name $end] $end_tap]
  }
}
close $report

puts "report-taps: $::env(CHECK_DEF), wires extracted, SS"
puts "report-taps: [llength $paths] endpoints under $slack_ps ps of setup slack, $core of them between core_clk registers"
puts "report-taps: $crossing of those start and end on different taps, listed in $::env(CHECK_REPORT)"
if {$untraced} {
  puts "report-taps: FAIL, $untraced paths with an end whose tap was not found"
  exit 1
}
