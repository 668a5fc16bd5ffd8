# Clock insertion delay at every flop and macro clock pin, against the specification's limit at SS

source flow/kit_files.tcl
source flow/report.tcl
read_kit_lefs

define_corners slow typical fast
foreach {corner tag} {slow SS typical TT fast FF} {
  foreach vt $::env(ASAP7_USE_VT) {
    foreach lib $::kit_libs($tag,$vt) {
      read_liberty -corner $corner $lib
    }
  }
  foreach lib $::kit_macro_libs {
    read_liberty -corner $corner $lib
  }
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
source $::kit_rc_tcl

# Routed wires are extracted; before routing, wires are estimated from placement as in the flow.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::kit_rcx_rules
  set spef [file join [file dirname $::env(CHECK_REPORT)] [file rootname [file tail $::env(CHECK_REPORT)]].spef]
  write_spef $spef
  foreach corner {slow typical fast} {
    read_spef -corner $corner $spef
  }
  set wires extracted
} else {
  set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  estimate_parasitics -placement
  set wires "estimated from placement"
}

# The clocks' derates come from the constraints. The port budgets do not bear on the clock pins, so the
# constraints are read without the tree's reference pins, whose search takes minutes here.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set sinks [clock_sinks]
set limit $::env(CLOCK_INSERTION_LIMIT_PS)
set report [open $::env(CHECK_REPORT) w]
puts $report "clock\tcorner\tpin\tinsertion_ps"
puts "check-clock: $::env(CHECK_DEF), wires $wires"

set over {}
foreach corner {slow typical fast} {
  set arrivals [clock_arrivals $sinks $corner]
  dict for {clock times} $arrivals {
    set values [dict values $times]
    set least [tcl::mathfunc::min {*}$values]
    set most [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "check-clock: %s at %s, %d flop and macro clock pins, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
      $clock $corner [llength $values] $least $most $mean [expr {$most - $least}]]
    dict for {pin time} $times {
      puts $report [format "%s\t%s\t%s\t%.1f" $clock $corner $pin $time]
      if {$corner eq "slow" && $time > $limit} {
        lappend over [list $time $clock $pin]
      }
    }
  }
}
close $report

# Clock-pin slew at the typical corner, where sign-off holds it
set worst_slew 0.0
set worst_pin ""
foreach pins [dict values $sinks] {
  foreach pin $pins {
    with_output_to_variable text [list report_slews -scenes typical -digits 3 $pin]
    foreach value [regexp -all -inline {\d+\.\d+} $text] {
      if {$value > $worst_slew} {
        set worst_slew $value
        set worst_pin [get_full_name $pin]
      }
    }
  }
}
puts [format "check-clock: largest clock-pin slew %.1f ps at typical, at %s" $worst_slew $worst_pin]

if {[llength $over]} {
  foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
    lassign $item time clock pin
    puts [format "check-clock: %s reaches %s after %.1f ps at slow" $clock $pin $time]
  }
  puts "check-clock: FAIL, [llength $over] clock pins over the insertion limit of $limit ps at slow"
  exit 1
}
puts "check-clock: PASS, every flop and macro clock pin within $limit ps at slow"
