# Utilization of a layout: standard cells and macros over the core

source flow/kit_files.tcl
read_kit_lefs
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
if {$core_area <= 0} {
  puts "FAIL: no core area in $::env(CHECK_DEF)"
  exit 1
}

# Fill, taps, end caps and decap are left out of the cell area.
set cell_area 0.0
set cells 0
set macro_area 0.0
set macros 0
set spare_area 0.0
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
            || [string match DECAP* [$master getName]]} {
    continue
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
      incr spares
    }
  }
}
if {$cells == 0} {
  puts "FAIL: no standard cells in $::env(CHECK_DEF)"
  exit 1
}

puts [format "core          %10.1f um2" $core_area]
puts [format "macros        %10.1f um2, %d macros, %.1f%% of the core" $macro_area $macros [expr {100 * $macro_area / $core_area}]]
puts [format "cells         %10.1f um2, %d cells, %.1f%% of the core, %.1f%% of the core beside the macros" \
  $cell_area $cells [expr {100 * $cell_area / $core_area}] [expr {100 * $cell_area / ($core_area - $macro_area)}]]
puts [format "spares        %10.1f um2, %d cells, %.2f%% of the cell area" $spare_area $spares \
  [expr {100 * $spare_area / $cell_area}]]
puts [format "utilization   %.1f%%, cells and macros over the core" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
if {$spares == 0} {
  puts "FAIL: no spare cells in $::env(CHECK_DEF)"
  exit 1
}
