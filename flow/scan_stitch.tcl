# Scan stitching by location after global placement, and the scan enable's buffer tree

source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock of a pin, traced back through buffers, inverters and clock gates to its port
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set inputs {}
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        lappend inputs $term
      }
    }
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} {
      set net [$clock getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      break
    }
  }
  error "no clock port found behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Flop that a pin feeds through at most two gates, on its D input
proc next_flops {iterm depth} {
  set found {}
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      if {[[$load getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    } elseif {$depth > 0} {
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
          lappend found {*}[next_flops $term [expr {$depth - 1}]]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_port [$inst findITerm CLK]] $inst
  }
}
dict for {clock flops} $domains {
  puts "scan stitch: $clock [llength $flops] flops"
}

# A synchronizer's first stage travels with its second, so that no chain ends on it.
set partner {}
set followers {}
dict for {clock flops} $domains {
  foreach inst $flops {
    if {![string match $::env(SCAN_SYNC_FIRST) [$inst getName]]} {
      continue
    }
    set next [next_flops [$inst findITerm QN] 2]
    set next [lmap flop $next {expr {[lsearch -exact $flops $flop] >= 0 ? $flop : [continue]}}]
    if {[llength $next] != 1} {
      error "synchronizer stage [$inst getName] feeds [llength $next] flops of its domain, one expected"
    }
    dict set partner $inst [lindex $next 0]
    dict set followers [lindex $next 0] 1
  }
}
puts "scan stitch: [dict size $partner] synchronizer first stages kept ahead of their second stage"

# Chains are cut from a domain in columns, then rows, of equal length, and each runs
# in bands from north to south, turning at the ends of each band.
proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

proc split_even {units parts axis} {
  set sorted [lsort -real -index $axis $units]
  set total 0
  foreach unit $sorted {
    incr total [llength [lindex $unit 2]]
  }
  set groups {}
  set group {}
  set count 0
  set part 1
  foreach unit $sorted {
    lappend group $unit
    incr count [llength [lindex $unit 2]]
    if {$part < $parts && $count >= $part * $total / double($parts)} {
      lappend groups $group
      set group {}
      incr part
    }
  }
  lappend groups $group
  return $groups
}

# Units in bands from north to south, turning at the ends of each band
proc serpentine {units band} {
  set ordered {}
  foreach unit $units {
    lassign $unit x y payload
    set level [expr {int(-$y / $band)}]
    set along [expr {$level % 2 ? -$x : $x}]
    lappend ordered [list $level $along $payload]
  }
  return [lmap unit [lsort -integer -index 0 [lsort -real -index 1 $ordered]] {lindex $unit 2}]
}

proc clock_net {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

# With SCAN_ORDER = clock_gate, the flops of a chain that share a clock net (a clock gate's output, or the
# ungated clock) follow each other, and these groups are visited in bands by their centres. A shift path
# between neighbours then sees no skew between gates, which otherwise takes hold buffers.
set band $::env(SCAN_BAND)
set chains {}
foreach {clock count} $::env(SCAN_CHAINS) {
  set units {}
  foreach inst [dict get $domains $clock] {
    if {[dict exists $followers $inst]} {
      continue
    }
    set members [list $inst]
    if {[dict exists $partner $inst]} {
      lappend members [dict get $partner $inst]
    }
    lassign [location [lindex $members end]] x y
    lappend units [list $x $y $members]
  }
  set rows 1
  for {set r 1} {$r * $r * 1.5 <= $count} {incr r} {
    if {$count % $r == 0} {
      set rows $r
    }
  }
  foreach column [split_even $units [expr {$count / $rows}] 0] {
    foreach group [lreverse [split_even $column $rows 1]] {
      if {$::env(SCAN_ORDER) eq "clock_gate"} {
        set by_net {}
        foreach unit $group {
          dict lappend by_net [clock_net [lindex $unit 2 0]] $unit
        }
        set group {}
        dict for {net units} $by_net {
          set x [expr {[tcl::mathop::+ {*}[lmap unit $units {lindex $unit 0}]] / [llength $units]}]
          set y [expr {[tcl::mathop::+ {*}[lmap unit $units {lindex $unit 1}]] / [llength $units]}]
          lappend group [list $x $y [concat {*}[serpentine $units $band]]]
        }
      } elseif {$::env(SCAN_ORDER) ne "location"} {
        error "SCAN_ORDER is $::env(SCAN_ORDER), not location or clock_gate"
      }
      lappend chains [concat {*}[serpentine $group $band]]
    }
  }
}

set pairs 0
set shared 0
foreach chain $chains {
  foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
    incr pairs
    if {[clock_net $from] eq [clock_net $to]} {
      incr shared
    }
  }
}
puts "scan stitch: order by $::env(SCAN_ORDER), $shared of $pairs neighbour pairs share a clock net"

# stitching
set tie_net [$block findNet scan_tie_low]
set index 0
foreach chain $chains {
  set last [lindex $chain end]
  if {[string match $::env(SCAN_SYNC_FIRST) [$last getName]]} {
    error "chain $index ends on synchronizer stage [$last getName]"
  }
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach flop $chain {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$flop findITerm QN] getNet]
  }

  # The tied driver of the scan output goes, and the last flop drives the port.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    if {![llength [$old getBTerms]]} {
      set drivers {}
      set loads 0
      foreach term [$old getITerms] {
        if {[$term isOutputSignal]} {
          lappend drivers [$term getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach driver $drivers {
          set lone 1
          foreach term [$driver getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne $old} {
              set lone 0
            }
          }
          if {$lone} {
            odb::dbInst_destroy $driver
          }
        }
        odb::dbNet_destroy $old
      }
    }
  }
  $scan_out connect $net
  puts [format "scan stitch: chain %d on %s, %d flops, from %s to %s" $index \
    [clock_port [[lindex $chain 0] findITerm CLK]] [llength $chain] \
    [[lindex $chain 0] getName] [$last getName]]
  incr index
}
if {[llength [$tie_net getITerms]] != 1} {
  error "[expr {[llength [$tie_net getITerms]] - 1}] scan inputs left tied after stitching"
}
odb::dbInst_destroy [$block findInst scan_tie_low]
odb::dbNet_destroy $tie_net

# scan enable tree: loads gathered by location, a buffer at the middle of each group, level by level
proc gather {pins size} {
  if {[llength $pins] <= $size} {
    return [list $pins]
  }
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide ? 1 : 2}] $pins]
  set half [expr {[llength $sorted] / 2}]
  return [concat [gather [lrange $sorted 0 $half-1] $size] [gather [lrange $sorted $half end] $size]]
}

set enable [[$block findBTerm scan_en] getNet]
unset_dont_touch [get_nets [$enable getName]]
set level 0
while {[llength [$enable getITerms]] > $::env(SCAN_ENABLE_FANOUT)} {
  set sta_pins {}
  foreach pin [get_pins -of_objects [get_nets [$enable getName]]] {
    dict set sta_pins [string map {\\ {}} [get_full_name $pin]] $pin
  }
  set pins {}
  foreach term [$enable getITerms] {
    lassign [[$term getInst] getLocation] x y
    set name [string map {\\ {}} [[$term getInst] getName]/[[$term getMTerm] getName]]
    lappend pins [list [dict get $sta_pins $name] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  set count 0
  foreach group [gather $pins $::env(SCAN_ENABLE_FANOUT)] {
    set x 0.0
    set y 0.0
    foreach pin $group {
      set x [expr {$x + [lindex $pin 1] / [llength $group]}]
      set y [expr {$y + [lindex $pin 2] / [llength $group]}]
    }
    insert_buffer -buffer_cell $::env(SCAN_ENABLE_BUFFER) -net [$enable getName] \
      -load_pins [lmap pin $group {lindex $pin 0}] -location [list $x $y] \
      -buffer_name scan_en_buffer_${level}_$count -net_name scan_en_${level}_$count
    incr count
  }
  puts "scan stitch: scan_en level $level, $count buffers"
  incr level
}

write_db $::env(RESULTS_DIR)/3_scan.odb
write_def $::env(RESULTS_DIR)/3_scan.def
