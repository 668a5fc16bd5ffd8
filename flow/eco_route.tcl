# Metal-only ECO: the touched nets routed again, every other wire held as it is

source flow/load.tcl
source flow/pin_keep_out.tcl

set block [ord::get_db_block]

# touched nets
set touched {}
set changes {}
set channel [open $::env(ECO_NETS)]
while {[gets $channel line] >= 0} {
  lassign [regexp -all -inline {\S+} $line] name change
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco route: no net $name"
  }
  dict set touched $name $net
  dict set changes $name $change
}
close $channel
if {![dict size $touched]} {
  error "eco route: $::env(ECO_NETS) names no net"
}

# held nets
# The router moves routed neighbours out of its way, but it leaves special nets alone, so every other
# routed net is special while the router runs. The nets without wire have a single pin.
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched [$net getName]] && [$net getWire] ne "NULL"} {
    $net setSpecial
    lappend held $net
  }
}
puts "eco route: [dict size $touched] nets to route, [llength $held] routed nets held"

# Pieces of a net's wire, each a wire or a via: {name {layer x0 y0 x1 y1} ...}, where name is the layer
# or the via
proc wire_pieces {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set pieces {}
  set walk [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $walk begin $wire
  while {[$walk next $shape]} {
    if {![$shape isVia]} {
      set layer [[$shape getTechLayer] getName]
      lappend pieces [list $layer [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    set bounds [$via getBBox]
    set x [expr {[$shape xMin] - [$bounds xMin]}]
    set y [expr {[$shape yMin] - [$bounds yMin]}]
    set piece [list [$via getName]]
    foreach box [$via getBoxes] {
      lappend piece [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    lappend pieces $piece
  }
  return $pieces
}

# global routes of the touched nets
# The incremental session routes the nets whose connections change inside it, so each pin is connected
# again. The low nets and the spares are dont_touch, which forbids that, and are freed for a moment.
# A net that only gained pins keeps its wire, and the router adds the branches to the new pins. The wire
# of a net that lost a pin still lands on that pin, so it goes.
set loaded {}
dict for {name net} $touched {
  dict set loaded $name [wire_pieces $net]
}
global_route -start_incremental
dict for {name net} $touched {
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set inst_held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $inst_held
  }
  $net setDoNotTouch $net_held
  set wire [$net getWire]
  if {$wire ne "NULL" && [dict get $changes $name] ne "gained"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/7_2_route_congestion.rpt

# detailed routing
set obstructions [add_pin_keep_outs $block]
detailed_route -output_drc $::env(RESULTS_DIR)/7_2_route_drc.rpt -verbose 1
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
foreach net $held {
  $net clearSpecial
}

# whether two pieces share metal on some layer
proc touching {boxes others} {
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    foreach other $others {
      lassign $other other_layer u0 v0 u1 v1
      if {$layer eq $other_layer && $x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1} {
        return 1
      }
    }
  }
  return 0
}

# Pins of a net that its wire does not join to the first pin, by metal alone
proc open_pins {net} {
  set names {}
  set pieces {}
  foreach iterm [$net getITerms] {
    lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    lappend pieces [lmap geometry [$iterm getGeometries] {
      lassign $geometry layer box
      list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pieces $boxes
  }
  set pins [llength $pieces]
  foreach piece [wire_pieces $net] {
    lappend pieces [lrange $piece 1 end]
  }
  set reached [dict create 0 1]
  set front {0}
  while {[llength $front]} {
    set next {}
    foreach index $front {
      set boxes [lindex $pieces $index]
      for {set other 0} {$other < [llength $pieces]} {incr other} {
        if {![dict exists $reached $other] && [touching $boxes [lindex $pieces $other]]} {
          dict set reached $other 1
          lappend next $other
        }
      }
    }
    set front $next
  }
  set open {}
  for {set index 0} {$index < $pins} {incr index} {
    if {![dict exists $reached $index]} {
      lappend open [lindex $names $index]
    }
  }
  return $open
}

# rule checks: the router's own, and one of the whole layout with every net back to its kind
proc violations {report} {
  set channel [open $report]
  set count [regexp -all -line {^violation type} [read $channel]]
  close $channel
  return $count
}
set violations [violations $::env(RESULTS_DIR)/7_2_route_drc.rpt]
drt::check_drc -output_file $::env(RESULTS_DIR)/7_2_route_check.rpt
set checked [violations $::env(RESULTS_DIR)/7_2_route_check.rpt]
set antennas [check_antennas -report_file $::env(RESULTS_DIR)/7_2_route_antenna.rpt]

# connections of the touched nets, and wire added less wire removed by layer and via
set opens 0
set lengths {}
set vias {}
set added {}
dict for {name net} $touched {
  set open [open_pins $net]
  incr opens [llength $open]
  if {[llength $open]} {
    puts "eco route: $name is open at [join $open]"
  }
  set count {}
  foreach piece [wire_pieces $net] {
    dict incr count $piece
  }
  foreach piece [dict get $loaded $name] {
    dict incr count $piece -1
  }
  dict for {piece number} $count {
    if {$number > 0} {
      lappend added $name $piece
    }
    if {[llength $piece] > 2} {
      dict incr vias [lindex $piece 0] $number
      continue
    }
    lassign [lindex $piece 1] layer x0 y0 x1 y1
    dict incr lengths $layer [expr {$number * (max($x1 - $x0, $y1 - $y0) - min($x1 - $x0, $y1 - $y0))}]
  }
}
set dbu [$block getDbUnitsPerMicron]
set layers {}
foreach layer [lsort -dictionary [dict keys $lengths]] {
  set length [dict get $lengths $layer]
  if {$length} {
    lappend layers $layer
    puts [format "eco route: wire on %s %+.2f um" $layer [expr {$length / double($dbu)}]]
  }
}
foreach via [lsort -dictionary [dict keys $vias]] {
  set number [dict get $vias $via]
  if {$number} {
    puts [format "eco route: %s %+d" $via $number]
  }
}

# New wire closer to a held net with a non-default rule, the clock nets, than that rule's spacing
# The router keeps the rule's spacing only where it can move the ruled wire, and held wires stay.
set new_boxes {}
set area {}
foreach {name piece} $added {
  foreach box [lrange $piece 1 end] {
    lassign $box layer x0 y0 x1 y1
    lappend new_boxes [list $name $layer $x0 $y0 $x1 $y1]
    if {![llength $area]} {
      set area [list $x0 $y0 $x1 $y1]
    }
    lassign $area a0 b0 a1 b1
    set area [list [expr {min($a0, $x0)}] [expr {min($b0, $y0)}] [expr {max($a1, $x1)}] [expr {max($b1, $y1)}]]
  }
}
# Ruled wire more than a micron away from every new box is passed by.
proc beside {area x0 y0 x1 y1} {
  lassign $area a0 b0 a1 b1
  set margin $::dbu
  return [expr {[llength $area] && $x0 <= $a1 + $margin && $a0 - $margin <= $x1 && $y0 <= $b1 + $margin && $b0 - $margin <= $y1}]
}
set crowded {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  set bounds [[$net getWire] getBBox]
  if {![beside $area [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]} {
    continue
  }
  foreach piece [wire_pieces $net] {
    foreach box [lrange $piece 1 end] {
      lassign $box layer u0 v0 u1 v1
      if {![beside $area $u0 $v0 $u1 $v1]} {
        continue
      }
      set layer_rule [$rule getLayerRule [[ord::get_db_tech] findLayer $layer]]
      if {$layer_rule eq "NULL"} {
        continue
      }
      set spacing [$layer_rule getSpacing]
      foreach new $new_boxes {
        lassign $new name new_layer x0 y0 x1 y1
        if {$new_layer ne $layer} {
          continue
        }
        set gap [expr {hypot(max(0, $x0 - $u1, $u0 - $x1), max(0, $y0 - $v1, $v0 - $y1))}]
        if {$gap < $spacing} {
          set key [list $name [$net getName] $layer $spacing]
          if {![dict exists $crowded $key] || [dict get $crowded $key] > $gap} {
            dict set crowded $key $gap
          }
        }
      }
    }
  }
}
dict for {key gap} $crowded {
  lassign $key name ruled layer spacing
  puts [format "eco route: %s runs %.3f um from %s on %s, whose rule asks %.3f um" $name [expr {$gap / $dbu}] \
    $ruled $layer [expr {$spacing / double($dbu)}]]
}

puts [format "eco route: %d nets routed, wire changed on %s, router violations %d, violations on the whole\
  layout %d, antenna violations %d, open pins %d, places within a clock rule's spacing %d" [dict size $touched] \
  [join $layers {, }] $violations $checked $antennas $opens [dict size $crowded]]

# A failed route leaves its DEF to look at, but no database.
write_def $::env(RESULTS_DIR)/7_2_route.def
if {$violations || $checked || $opens} {
  error "eco route: $violations router violations, $checked on the whole layout and $opens open pins"
}
write_db $::env(RESULTS_DIR)/7_2_route.odb
