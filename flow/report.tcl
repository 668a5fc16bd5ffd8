# Figures that every stage after placement prints

# Cells, area and the share of SLVT cells, from the database
proc design_figures {} {
  set block [ord::get_db_block]
  set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set cells 0
  set fast_cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [string match DECAP* [$master getName]]} {
      continue
    }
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
  return [dict create cells $cells area $area utilization [expr {100 * $area / $core_area}] \
    fast_share [expr {100.0 * $fast_cells / $cells}]]
}

# Clock pins of the flops and macros of each clock. Clock gates are no edge-triggered registers. A macro's
# clock pins are taken from the clock network, as a write clock has no arc to an output.
proc clock_sinks {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set macros [string map {\\ {}} [$inst getName]] [$inst getName]
    }
  }
  set sinks {}
  foreach pin [all_registers -rise_clock [all_clocks] -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {![dict exists $macros [string range $name 0 [expr {[string last / $name] - 1}]]]} {
      foreach clock [get_property $pin clocks] {
        dict lappend sinks [get_name $clock] $pin
      }
    }
  }
  foreach macro [dict values $macros] {
    foreach pin [get_pins -of_objects [get_cells $macro] -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        foreach clock [get_property $pin clocks] {
          dict lappend sinks [get_name $clock] $pin
        }
      }
    }
  }
  return $sinks
}

# Late arrival of the rising clock edge at each sink, in ps, at one corner: {clock {pin time ...}}
proc clock_arrivals {sinks corner} {
  set arrivals {}
  dict for {clock pins} $sinks {
    set head "($clock ^) r "
    foreach pin $pins {
      with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
      set at [string first $head $text]
      if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no arrival of $clock at [get_full_name $pin] at $corner"
      }
      dict lappend arrivals $clock [get_full_name $pin] $late
    }
  }
  return $arrivals
}

# Least, mean and largest insertion delay, and skew, of each clock at each corner: {corner {clock {min mean max skew sinks}}}
proc clock_figures {sinks corners} {
  set figures {}
  foreach corner $corners {
    dict for {clock times} [clock_arrivals $sinks $corner] {
      set values [dict values $times]
      set least [tcl::mathfunc::min {*}$values]
      set most [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      dict set figures $corner $clock [list $least $mean $most [expr {$most - $least}] [llength $values]]
    }
  }
  return $figures
}

proc print_clock_figures {stage figures} {
  dict for {corner clocks} $figures {
    dict for {clock values} $clocks {
      lassign $values least mean most skew count
      puts [format "%s: %s at %s, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps over %d flops and macro pins" \
        $stage $clock $corner $least $most $mean $skew $count]
    }
  }
}

proc print_stage_figures {stage} {
  set design [design_figures]
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps at slow; worst setup slack %.1f ps; worst hold slack %.1f ps at fast" \
    $stage [worst_negative_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
  puts [format "%s: utilization %.1f%%, %d cells, %.1f um2, %.1f%% of the cells SLVT" \
    $stage [dict get $design utilization] [dict get $design cells] [dict get $design area] \
    [dict get $design fast_share]]
  print_clock_figures $stage [clock_figures [clock_sinks] {slow fast}]
}
