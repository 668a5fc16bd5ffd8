# Placed layout against the floorplan and scan targets, and the flow's settings

source flow/kit_files.tcl
read_kit_lefs
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set passed 0
set failed 0

proc verdict {ok message} {
  if {$ok} {
    puts "PASS: $message"
    incr ::passed
  } else {
    puts "FAIL: $message"
    incr ::failed
  }
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc um {value} {
  return [expr {$value / $::dbu}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

# utilization at the floorplan, from the cells of the scan-swapped netlist in its DEF
set area 0.0
set channel [open $::env(CHECK_FLOORPLAN_DEF)]
set in_components 0
while {[gets $channel line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> name]} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      error "master $name of the floorplan DEF is in no LEF"
    }
    if {[$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
}
close $channel
set utilization [expr {100 * $area / $core_area}]
verdict [expr {abs($utilization - $::env(CORE_UTILIZATION)) <= 3}] \
  [format "utilization at the floorplan %.2f%%, target %s%% within 3 points" $utilization $::env(CORE_UTILIZATION)]

# outline
set aspect [expr {1.0 / $::env(CORE_ASPECT_RATIO)}]
foreach {what width height} [list die [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] \
                                  core [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]] {
  set ratio [expr {$width / $height}]
  verdict [expr {abs($ratio / $aspect - 1) <= 0.02}] \
    [format "%s %.3f x %.3f um, aspect %.3f, target %.3f within 2%%" $what $width $height $ratio $aspect]
}

# The die and core must stay where the floorplan settings put them.
foreach {what setting x0 y0 x1 y1} [list die DIE_AREA $die_x0 $die_y0 $die_x1 $die_y1 \
                                         core CORE_AREA $core_x0 $core_y0 $core_x1 $core_y1] {
  set drift 0.0
  foreach measured [list $x0 $y0 $x1 $y1] wanted $::env($setting) {
    set drift [expr {max($drift, abs($measured - $wanted))}]
  }
  verdict [expr {$drift < 0.001}] \
    [format "%s at %.3f %.3f %.3f %.3f um, %.1f um2, setting %s" $what $x0 $y0 $x1 $y1 \
      [expr {($x1 - $x0) * ($y1 - $y0)}] $::env($setting)]
}

# macros: engines, orientation, outer edges, facing pairs and keep-outs
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set macros {}
set by_name {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    dict set by_name [plain [$inst getName]] $inst
  }
}
set slice_prefix [expr {[info exists ::env(SLICE_PREFIX)] ? $::env(SLICE_PREFIX) : ""}]
set engines 0
while {[dict exists $by_name "${slice_prefix}g_engine\[$engines\].u_engine.u_qstate.u_bank0.u_ram"]} {
  incr engines
}
verdict [expr {$engines > 0 && [llength $macros] == 4 * $engines}] \
  "[llength $macros] macros for $engines engines, four an engine"

set pins_east {MY R180}
set bad_orient {}
set off_edge {}
set off_half {}
set facing {}
set crowded {}
foreach inst $macros {
  set name [plain [$inst getName]]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY MX R180}} {
    lappend bad_orient "$name $orient"
  }
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  if {![regexp {^g_engine\[([0-9]+)\]\.u_engine\.(u_qstate\.u_bank[01]|u_blist\.u_heads|u_blist\.u_tails)\.u_ram$} \
          [string range $name [string length $slice_prefix] end] -> engine path] ||
      [string range $name 0 [string length $slice_prefix]-1] ne $slice_prefix} {
    lappend off_edge "$name belongs to no engine"
    continue
  }
  if {$engine < 2 ? abs($y1 - $core_y1) > 0.1 : abs($y0 - $core_y0) > 0.1} {
    lappend off_edge [format "%s at y %.2f-%.2f" $name $y0 $y1]
  }
  set middle [expr {($die_x0 + $die_x1) / 2}]
  if {$engine % 2 == 0 ? $x1 > $middle : $x0 < $middle} {
    lappend off_half $name
  }
  set east [expr {$orient in $pins_east}]
  if {$east != ($path in {u_qstate.u_bank0 u_blist.u_heads})} {
    lappend facing "$name has its pins to the [expr {$east ? "east" : "west"}]"
  }

  # keep-out: no row and no cell within the halo
  set keep_x0 [expr {[$box xMin] - round($halo_x * $dbu)}]
  set keep_y0 [expr {[$box yMin] - round($halo_y * $dbu)}]
  set keep_x1 [expr {[$box xMax] + round($halo_x * $dbu)}]
  set keep_y1 [expr {[$box yMax] + round($halo_y * $dbu)}]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < $keep_x1 && [$rbox xMax] > $keep_x0 && [$rbox yMin] < $keep_y1 && [$rbox yMax] > $keep_y0} {
      lappend crowded "row [$row getName] within the keep-out of $name"
    }
  }
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} {
      continue
    }
    set cbox [$cell getBBox]
    if {[$cbox xMin] < $keep_x1 && [$cbox xMax] > $keep_x0 && [$cbox yMin] < $keep_y1 && [$cbox yMax] > $keep_y0} {
      lappend crowded "[plain [$cell getName]] within the keep-out of $name"
    }
  }
}
for {set engine 0} {$engine < $engines} {incr engine} {
  foreach {west east} {u_qstate.u_bank0 u_qstate.u_bank1 u_blist.u_heads u_blist.u_tails} {
    set a "${slice_prefix}g_engine\[$engine\].u_engine.$west.u_ram"
    set b "${slice_prefix}g_engine\[$engine\].u_engine.$east.u_ram"
    if {![dict exists $by_name $a] || ![dict exists $by_name $b] ||
        [[[dict get $by_name $a] getBBox] xMax] >= [[[dict get $by_name $b] getBBox] xMin]} {
      lappend facing "engine $engine: $west is not west of $east"
    }
  }
}
verdict [expr {![llength $bad_orient]}] "macro orientations only mirrored [lrange $bad_orient 0 4]"
verdict [expr {![llength $off_edge]}] "macros along their engine's outer edge [lrange $off_edge 0 4]"
verdict [expr {![llength $off_half]}] "engines 0 and 2 west, 1 and 3 east [lrange $off_half 0 4]"
verdict [expr {![llength $facing]}] "macro pairs face each other [lrange $facing 0 4]"
verdict [expr {$halo_x > 0 && $halo_y > 0 && ![llength $crowded]}] \
  "keep-outs of $halo_x x $halo_y um around the macros, [llength $crowded] intrusions [lrange $crowded 0 4]"

# pins by interface
set sides {
  {enq_*} west {} {crd_*} east {} {dec_*} east {} {ahb_*} south {}
  {fab_clk fab_rst_n} south centre {core_clk core_rst_n} north centre {scan_*} north {}
}
set misplaced {}
set layers [lmap layer [[$block getTech] getLayers] {$layer getName}]
set top_layer [lsearch -exact $layers $::env(MAX_ROUTING_LAYER)]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [plain [$bterm getName]]
  set side ""
  foreach {patterns wanted where} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $wanted
        set centre $where
      }
    }
  }
  if {$side eq ""} {
    lappend misplaced "$name has no interface edge"
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  set edges [dict create \
    west [expr {[um [$box xMin]] <= $die_x0 + 0.001}] east [expr {[um [$box xMax]] >= $die_x1 - 0.001}] \
    south [expr {[um [$box yMin]] <= $die_y0 + 0.001}] north [expr {[um [$box yMax]] >= $die_y1 - 0.001}]]
  if {![dict get $edges $side]} {
    lappend misplaced [format "%s at (%.2f, %.2f), not on the %s edge" $name $x $y $side]
  } elseif {$centre ne "" && abs($x - ($die_x0 + $die_x1) / 2) > 0.05 * ($die_x1 - $die_x0)} {
    lappend misplaced [format "%s at x %.2f, not at the centre of the %s edge" $name $x $side]
  }
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      if {[lsearch -exact $layers [[$pin_box getTechLayer] getName]] > $top_layer} {
        lappend misplaced "$name on [[$pin_box getTechLayer] getName]"
      }
    }
  }
}
verdict [expr {![llength $misplaced]}] "pins on their interface's edge [lrange $misplaced 0 4]"

# routing layers: the setting, and no signal wire above it
set routed_high {}
set channel [open $::env(CHECK_DEF)]
set in_nets 0
while {[gets $channel line] >= 0} {
  if {[string match "NETS *" $line]} {
    set in_nets 1
  } elseif {[string match "END NETS*" $line]} {
    break
  } elseif {$in_nets} {
    foreach layer [regexp -all -inline {\m(?:M8|M9|Pad)\M} $line] {
      lappend routed_high $layer
    }
  }
}
close $channel
verdict [expr {$::env(MAX_ROUTING_LAYER) in {M1 M2 M3 M4 M5 M6 M7} && ![llength $routed_high]}] \
  "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), [llength $routed_high] wires above M7"

# scan chains, traced from port to port through buffers and inverters
proc single_input {inst} {
  set inputs {}
  set outputs {}
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      lappend inputs $term
    } elseif {[$term isOutputSignal]} {
      lappend outputs $term
    }
  }
  if {[llength $inputs] == 1 && [llength $outputs] == 1} {
    return [list [lindex $inputs 0] [lindex $outputs 0]]
  }
  return {}
}

proc clock_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [plain [[lindex [$net getBTerms] 0] getName]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength [set pair [single_input $inst]]]} {
      set net [[lindex $pair 0] getNet]
    } else {
      break
    }
  }
  return ""
}

# next element after a net: the SI of a scan flop, or a scan output
proc chain_next {net} {
  set seen {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [plain [$bterm getName]]]} {
        return [list port [plain [$bterm getName]]]
      }
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[[$term getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      set pair [single_input $inst]
      if {[llength $pair] && [string match {BUF*} [[$inst getMaster] getName]] ||
          [llength $pair] && [string match {INV*} [[$inst getMaster] getName]]} {
        set next [[lindex $pair 1] getNet]
        if {$next ne "NULL" && [lsearch -exact $seen $next] < 0} {
          lappend seen $next
          lappend nets $next
        }
      }
    }
  }
  return {}
}

set wanted {}
foreach {clock count} $::env(SCAN_CHAINS) {
  dict incr wanted $clock $count
}
set chains [expr [join [dict values $wanted] +]]
set on_chain {}
set domains {}
set chain_faults {}
for {set index 0} {$index < $chains} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$index\] is missing or drives nothing"
    continue
  }
  set net [$port getNet]
  set flops {}
  set clocks {}
  set end ""
  while 1 {
    set next [chain_next $net]
    if {![llength $next]} {
      lappend chain_faults "chain $index breaks after [llength $flops] flops"
      break
    }
    lassign $next kind item
    if {$kind eq "port"} {
      set end $item
      break
    }
    if {[dict exists $on_chain $item]} {
      lappend chain_faults "chain $index meets [plain [$item getName]] a second time"
      break
    }
    dict set on_chain $item $index
    lappend flops $item
    lappend clocks [clock_of $item]
    set net [[$item findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend chain_faults "chain $index stops at [plain [$item getName]], whose QN drives nothing"
      break
    }
  }
  if {$end ne "" && $end ne "scan_out\[$index\]"} {
    lappend chain_faults "chain $index ends at $end"
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1} {
    lappend chain_faults "chain $index spans the clocks $clocks"
  } else {
    dict incr domains [lindex $clocks 0]
  }
  if {[llength $flops] && [string match $::env(SCAN_SYNC_FIRST) [plain [[lindex $flops end] getName]]]} {
    lappend chain_faults "chain $index ends on the synchronizer stage [plain [[lindex $flops end] getName]]"
  }
  puts "chain $index: [llength $flops] flops on $clocks, to $end"
}
set off_chain 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $on_chain $inst]} {
    incr off_chain
  }
}
verdict [expr {![llength $chain_faults] && $off_chain == 0}] \
  "$chains chains from scan_in to scan_out, $off_chain scan flops off them [lrange $chain_faults 0 4]"
set domain_faults {}
dict for {clock count} $wanted {
  if {![dict exists $domains $clock] || [dict get $domains $clock] != $count} {
    lappend domain_faults "$clock has [expr {[dict exists $domains $clock] ? [dict get $domains $clock] : 0}] chains"
  }
}
verdict [expr {![llength $domain_faults]}] "chains each in one clock domain, $domains $domain_faults"

puts "check_floorplan: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
