# Clock trees: an H trunk for core_clk, a root for fab_clk, sized clock gates, macros on the register tree

source flow/load.tcl
source flow/report.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

proc add_clock_buffer {name master x y input} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $::dbu) - [$master getWidth] / 2}] \
    [expr {round($y * $::dbu) - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  # A net named like an instance makes SPEF nodes such as core_clk_west:69 read as pins.
  set output [odb::dbNet_create $::block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

proc pin_centre {port} {
  set box [[$::block findBTerm $port] getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set centre_x [um [expr {([$die xMin] + [$die xMax]) / 2}]]
set centre_y [um [expr {([$die yMin] + [$die yMax]) / 2}]]
set quarter_x [expr {[um [$die dx]] / 4}]
set quarter_y [expr {[um [$die dy]] / 4}]
set row [um [[[lindex [$block getRows] 0] getSite] getHeight]]

# macro clock buffers
# The tree builder gives macros a tree of their own, clocked far ahead of the flops. Behind a buffer of
# its own, each macro clock pin is instead a sink like a clock gate, balanced with the time behind it.
set macro_buffers {}
set macro_of_buffer {}
foreach port {core_clk fab_clk} {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set macro [$iterm getInst]
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set box [$macro getBBox]
    set outward [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
    set name [string map {. _ [ _ ] _ \\ {}} [$macro getName]]_[[$iterm getMTerm] getName]
    $iterm disconnect
    $iterm connect [add_clock_buffer $name $::env(CTS_MACRO_BUFFER) [expr {[um $pin_x] + 2 * $outward}] [um $pin_y] $net]
    lappend macro_buffers $name
    dict set macro_of_buffer $name [$macro getName]
  }
}
puts "cts: [llength $macro_buffers] macro clock pins behind buffers of their own"

# core_clk trunk
# From the north pin straight down to the die centre, then an H to one tap in the middle of each quarter,
# so that every tap is the same length of wire and the same four buffers from the pin.
set clock_net [[$block findBTerm core_clk] getNet]
set sinks [$clock_net getITerms]
lassign [pin_centre core_clk] pin_x pin_y
set trunk [add_clock_buffer core_clk_root $::env(CTS_TRUNK_BUFFER) $pin_x [expr {[um [$core yMax]] - $row}] $clock_net]
set trunk [add_clock_buffer core_clk_centre $::env(CTS_TRUNK_BUFFER) $centre_x $centre_y $trunk]
set taps {}
foreach {side sign_x} {west -1 east 1} {
  set x [expr {$centre_x + $sign_x * $quarter_x}]
  set branch [add_clock_buffer core_clk_$side $::env(CTS_TRUNK_BUFFER) $x $centre_y $trunk]
  foreach {half sign_y} {south -1 north 1} {
    dict set taps $half$side \
      [add_clock_buffer core_clk_${half}_$side $::env(CTS_TRUNK_BUFFER) $x [expr {$centre_y + $sign_y * $quarter_y}] $branch]
  }
}
set centre_x_dbu [expr {round($centre_x * $dbu)}]
set centre_y_dbu [expr {round($centre_y * $dbu)}]
# With CLOCK_TAPS = engine, every clock pin of an engine, its macros' buffers included, joins the tap of
# the engine's quarter wherever it is placed, so that no path inside an engine crosses between taps.
# Engines 0 and 1 stand in the north half, 0 and 2 in the west. Other pins join the tap of their quarter.
set slice_prefix [expr {[info exists ::env(SLICE_PREFIX)] ? $::env(SLICE_PREFIX) : ""}]
set engine_quarters {0 northwest 1 northeast 2 southwest 3 southeast}
if {$::env(CLOCK_TAPS) ni {location engine}} {
  error "CLOCK_TAPS is $::env(CLOCK_TAPS), not location or engine"
}
set by_engine 0
foreach iterm $sinks {
  set name [[$iterm getInst] getName]
  if {[dict exists $macro_of_buffer $name]} {
    set name [dict get $macro_of_buffer $name]
  }
  lassign [[$iterm getInst] getLocation] x y
  set quarter [expr {$y < $centre_y_dbu ? "south" : "north"}][expr {$x < $centre_x_dbu ? "west" : "east"}]
  set local [string range $name [string length $slice_prefix] end]
  if {$::env(CLOCK_TAPS) eq "engine" && [string equal -length [string length $slice_prefix] $slice_prefix $name]
      && [regexp {^g_engine\\?\[([0-9])\\?\]} $local -> engine]} {
    set quarter [dict get $engine_quarters $engine]
    incr by_engine
  }
  $iterm disconnect
  $iterm connect [dict get $taps $quarter]
}
puts "cts: core_clk taps by $::env(CLOCK_TAPS), $by_engine sinks placed on their engine's tap"
dict for {quarter net} $taps {
  puts "cts: core_clk tap $quarter, [expr {[llength [$net getITerms]] - 1}] sinks"
}

# fab_clk root, at its south pin
set fabric_net [[$block findBTerm fab_clk] getNet]
set fabric_sinks [$fabric_net getITerms]
lassign [pin_centre fab_clk] pin_x pin_y
set fabric_root [add_clock_buffer fab_clk_root $::env(CTS_TRUNK_BUFFER) $pin_x [expr {[um [$core yMin]] + $row}] $fabric_net]
foreach iterm $fabric_sinks {
  $iterm disconnect
  $iterm connect $fabric_root
}

global_connect
detailed_placement
set trunk_cells {}
foreach name {core_clk_root core_clk_centre core_clk_west core_clk_east core_clk_south_west core_clk_north_west
              core_clk_south_east core_clk_north_east fab_clk_root} {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  lappend trunk_cells $inst
  lassign [$inst getLocation] x y
  puts [format "cts: %s at %.2f %.2f" $name [um $x] [um $y]]
}
set_dont_touch [get_cells [lmap inst $trunk_cells { $inst getName }]]

set roots [concat [lmap {quarter net} $taps { $net getName }] [$fabric_root getName]]
set tree_options [list -buf_list $::env(CTS_BUFFERS) -apply_ndr none]

# first tree, to size the clock gates
# Each gate gets the smallest size that drives its registers within the slew aim behind a first tree.
# Gates that no size serves keep a buffer tree of their own, built before the register tree so that
# the register tree is balanced against it.
clock_tree_synthesis -clk_nets $roots {*}$tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set open $gates
set sizes {}
foreach size $::env(CTS_GATE_CELLS) {
  set master [[ord::get_db] findMaster $size]
  foreach inst $open {
    $inst swapMaster $master
  }
  estimate_parasitics -placement
  set still_open {}
  foreach inst $open {
    if {[get_property [get_pins [$inst getName]/GCLK] slew_max] > $::env(CTS_GATE_SLEW)} {
      lappend still_open $inst
    } else {
      dict incr sizes $size
    }
  }
  set open $still_open
}
set gated_roots {}
set master [[ord::get_db] findMaster [lindex $::env(CTS_GATE_CELLS) 0]]
foreach inst $open {
  $inst swapMaster $master
  lappend gated_roots [[[$inst findITerm GCLK] getNet] getName]
}
puts "cts: clock gates by size: $sizes; [llength $gated_roots] with a tree of their own"

# trees behind the gates, then the register trees
if {[llength $gated_roots]} {
  clock_tree_synthesis -clk_nets $gated_roots {*}$tree_options
}
clock_tree_synthesis -clk_nets $roots {*}$tree_options
report_cts

# clock tree cells, from the pins down through buffers
proc is_buffer {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$inst findITerm A] ne "NULL" && [$inst findITerm Y] ne "NULL"
                && [llength [$inst getITerms]] <= 4 && [string match BUF* [$master getName]]}]
}
proc tree_buffers {nets {through_gates 0}} {
  set found {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      if {[is_buffer $inst]} {
        lappend found $inst
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {$through_gates && [$inst findITerm GCLK] ne "NULL"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $found
}

# Inner clock nets, those that reach no register or macro, keep to the upper layers at double spacing.
# The leaf nets keep the default rule to reach the pins. A double width is no width of the layers'
# tables on ASAP7 (0.024 um, then 0.12 um with wide cuts), and the router writes such wires as taper.
create_ndr -name clock_double -spacing *2
set ruled 0
foreach inst [tree_buffers [list $clock_net $fabric_net] 1] {
  set net [[$inst findITerm Y] getNet]
  set inner 1
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ![is_buffer [$iterm getInst]]} {
      set inner 0
      break
    }
  }
  if {$inner} {
    assign_ndr -ndr clock_double -net [$net getName]
    incr ruled
  }
}
puts "cts: [llength [tree_buffers [list $clock_net $fabric_net] 1]] clock buffers, $ruled inner clock nets on the double rule"

# timing with the tree
# The port budgets now count from the registers' mean clock arrival, so the constraints are read again.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
print_stage_figures cts-tree

# repair, where the faster cells are allowed too
unset_dont_use $::env(REPAIR_ONLY_CELLS)
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement
global_connect

# results
estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew capacitance fanout}
report_checks -corner fast -path_delay min -group_path_count 5
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
puts "cts: [llength [tree_buffers [list $clock_net $fabric_net] 1]] clock buffers, [llength $gates] clock gates"
print_stage_figures cts

write_db $::env(RESULTS_DIR)/4_cts.odb
write_def $::env(RESULTS_DIR)/4_cts.def
