# Cells of a layout by threshold voltage, against the SLVT share

set flavours {_ASAP7_75t_SL SLVT _ASAP7_75t_L LVT _ASAP7_75t_R RVT}
set physical {FILLER* TAPCELL* DECAP*}

set count [dict create SLVT 0 LVT 0 RVT 0]
set unknown {}
set channel [open [lindex $argv 0]]
set in_components 0
while {[gets $channel line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
    if {![string match *_ASAP7_75t_* $master]} {
      continue
    }
    set skip 0
    foreach pattern $physical {
      if {[string match $pattern $master]} {
        set skip 1
      }
    }
    if {$skip} {
      continue
    }
    set flavour ""
    foreach {suffix name} $flavours {
      if {[string match *$suffix $master]} {
        set flavour $name
        break
      }
    }
    if {$flavour eq ""} {
      lappend unknown $master
    } else {
      dict incr count $flavour
    }
  }
}
close $channel

set total [llength $unknown]
foreach cells [dict values $count] {
  incr total $cells
}
if {$total == 0} {
  puts "FAIL: no standard cells in [lindex $argv 0]"
  exit 1
}
dict for {flavour cells} $count {
  puts [format "%-4s %6d cells  %5.1f%%" $flavour $cells [expr {100.0 * $cells / $total}]]
}
puts [format "all  %6d cells, fill, taps, decap and macros left out" $total]

# Masters of no known flavour count in the total, so they can only lower the share, and fail.
set limit [lindex $argv 1]
set share [expr {100.0 * [dict get $count SLVT] / $total}]
if {[llength $unknown]} {
  puts "FAIL: [llength $unknown] cells of no known flavour: [lrange [lsort -unique $unknown] 0 4]"
  exit 1
}
if {$share > $limit} {
  puts [format "FAIL: SLVT %.2f%% of the cells, above %s%%" $share $limit]
  exit 1
}
puts [format "PASS: SLVT %.2f%% of the cells, at most %s%%" $share $limit]
