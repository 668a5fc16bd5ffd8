# Spare cells: clusters on a grid over each engine and the dispatcher, after global placement

source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }
proc plain {name} { return [string map {\\ {}} $name] }

# gate functions that the netlist uses most
# A function is a master's name without its drive and threshold voltage, and each takes the master
# that the netlist uses most for it. Registers, clock gates, adders, ties and buffers are left out.
set masters {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  dict incr masters [$master getName]
}
set functions {}
set choice {}
dict for {name count} $masters {
  if {![regexp {^([A-Z0-9]+?)x[0-9p]+[A-Z]*_ASAP7} $name -> function]} {
    continue
  }
  if {[regexp {^(S?DFF|SDF|ICG|FA|HA|TIE|BUF|DLL|DHL)} $function]} {
    continue
  }
  dict incr functions $function $count
  if {![dict exists $choice $function] || $count > [dict get $masters [dict get $choice $function]]} {
    dict set choice $function $name
  }
}
set ranked [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $functions]]
set kinds {}
foreach {function count} [lrange $ranked 0 [expr {2 * $::env(SPARE_FUNCTIONS) - 1}]] {
  lappend kinds [dict get $choice $function]
  puts [format "spares: %-6s %6d in the netlist, spare %s" $function $count [dict get $choice $function]]
}

# unit areas, from where their registers were placed
# The box holds the middle 90% of a unit's registers in each direction, so that a few registers
# pulled towards a port do not stretch it.
proc unit_box {pattern} {
  set xs {}
  set ys {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [plain [$inst getName]]] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 20} {
    error "only [llength $xs] registers match $pattern"
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set low [expr {[llength $xs] / 20}]
  set high [expr {[llength $xs] - 1 - $low}]
  return [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
}
set slice_prefix [expr {[info exists ::env(SLICE_PREFIX)] ? $::env(SLICE_PREFIX) : ""}]
set units {}
set engine 0
while {[$block findInst "${slice_prefix}g_engine\[$engine\].u_engine.u_qstate.u_bank0.u_ram"] ne "NULL"} {
  dict set units engine$engine [unit_box "${slice_prefix}g_engine\\\[$engine\\\].u_engine.*"]
  incr engine
}
dict set units dispatch [unit_box "${slice_prefix}u_dispatch.*"]

# Grid points inside a macro or its halo, or outside the core, are left out.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
      [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]]
  }
}
set core [$block getCoreArea]
proc free_point {x y} {
  if {$x < [$::core xMin] || $x > [$::core xMax] - 4 * $::dbu || $y < [$::core yMin] || $y > [$::core yMax] - $::dbu} {
    return 0
  }
  foreach box $::blocked {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 - 4 * $::dbu && $x <= $x1 && $y >= $y0 - $::dbu && $y <= $y1} {
      return 0
    }
  }
  return 1
}

# clusters
lassign $::env(TIELO_CELL_AND_PORT) tie_name tie_port
set tie_master [[ord::get_db] findMaster $tie_name]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set spare_area 0.0
set spare_cells 0
set clusters 0
proc add_spare {name master x y} {
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set ::spare_area [expr {$::spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  incr ::spare_cells
  return $inst
}
dict for {unit box} $units {
  lassign $box x0 y0 x1 y1
  set columns [expr {max(1, round(double($x1 - $x0) / $pitch))}]
  set rows [expr {max(1, round(double($y1 - $y0) / $pitch))}]
  set placed 0
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x0 + round(($column + 0.5) * ($x1 - $x0) / $columns)}]
      set y [expr {$y0 + round(($row + 0.5) * ($y1 - $y0) / $rows)}]
      if {![free_point $x $y]} {
        continue
      }
      set prefix spare_${unit}_${row}_${column}
      set tie [add_spare ${prefix}_tie $tie_master $x $y]
      set low [odb::dbNet_create $block ${prefix}_low]
      [$tie findITerm $tie_port] connect $low
      $tie setDoNotTouch 1
      set offset 0
      foreach name $kinds {
        set master [[ord::get_db] findMaster $name]
        set offset [expr {$offset + [$master getWidth]}]
        set inst [add_spare ${prefix}_[regsub {x[0-9p]+.*} $name {}] $master [expr {$x + $offset}] $y]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $low
          }
        }
        $inst setDoNotTouch 1
      }
      $low setDoNotTouch 1
      incr placed
      incr clusters
    }
  }
  puts [format "spares: %s box %.1f %.1f %.1f %.1f um, grid %d x %d, %d clusters" \
    $unit [um $x0] [um $y0] [um $x1] [um $y1] $columns $rows $placed]
}
if {!$clusters} {
  error "no spare cluster found room"
}
puts [format "spares: %d clusters, %d cells, %.1f um2, %.2f%% of the %.1f um2 of standard cells" \
  $clusters $spare_cells $spare_area [expr {100 * $spare_area / $cell_area}] $cell_area]

write_db $::env(RESULTS_DIR)/3_spares.odb
write_def $::env(RESULTS_DIR)/3_spares.def
