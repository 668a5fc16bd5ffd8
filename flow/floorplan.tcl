# Floorplan: outline, macros, pins and taps

source flow/load.tcl
source flow/scan_cells.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }

# areas after synthesis and scan
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set scan_area 0.0
foreach {inst twin} [scan_swaps $block] {
  set master [$inst getMaster]
  set scan_area [expr {$scan_area + [um [$twin getWidth]] * [um [$twin getHeight]]
                       - [um [$master getWidth]] * [um [$master getHeight]]}]
}

# outline
# The die and core were derived once at the RTL freeze and are settings since, so that an ECO or
# spare cells cannot move the outline.
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} {
    break
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
lassign $::env(CORE_AREA) margin_x margin_y core_x1 core_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set core_width [expr {$core_x1 - $margin_x}]
set core_height [expr {$core_y1 - $margin_y}]
set sites [expr {$core_width / $site_width}]
set rows [expr {$core_height / $row_height}]
if {abs($sites - round($sites)) > 1e-6 || abs($rows - round($rows)) > 1e-6 || round($rows) % 2} {
  error "the core of $core_width x $core_height um is not a whole number of sites and an even number of rows"
}
initialize_floorplan -site $::env(PLACE_SITE) -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA)
source [file join $::kit_dir openRoad make_tracks.tcl]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set core_area [expr {$core_width * $core_height}]
puts [format "floorplan: cells %.1f um2 after synthesis, %.1f um2 more with scan, macros %.1f um2" \
  $cell_area $scan_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um (%.1f um2, aspect %.3f), die %.3f x %.3f um (%.1f um2)" \
  $core_width $core_height $core_area [expr {$core_width / $core_height}] $die_width $die_height \
  [expr {$die_width * $die_height}]]
puts [format "floorplan: utilization %.2f%% (target %s%%)" \
  [expr {100.0 * ($cell_area + $scan_area + $macro_area) / $core_area}] $::env(CORE_UTILIZATION)]

# engines and their macros
# The four-engine derivative holds the slice under an instance of its own, whose name is the prefix.
set slice_prefix [expr {[info exists ::env(SLICE_PREFIX)] ? $::env(SLICE_PREFIX) : ""}]
set engines 0
while {[$block findInst "${slice_prefix}g_engine\[$engines\].u_engine.u_qstate.u_bank0.u_ram"] ne "NULL"} {
  incr engines
}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {$engines < 1 || $macro_count != 4 * $engines} {
  error "found $engines engines and $macro_count macros, four to an engine expected"
}
puts "floorplan: $engines engines, $macro_count macros"

proc engine_macro {engine path master} {
  set inst [$::block findInst "${::slice_prefix}g_engine\[$engine\].u_engine.$path.u_ram"]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "engine $engine has no $master at $path"
  }
  return $inst
}

# Each engine's macros stand in one row along its outer edge: the banks face each other across the
# tag and queue-state logic, then the heads and tails face each other across the bucket lists.
# Pins are on the west edge, so the western macro of a pair is mirrored to face east.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set ram_width [um [[[ord::get_db] findMaster fakeram7_128x64] getWidth]]
set regfile_width [um [[[ord::get_db] findMaster fakeregfile_128x64] getWidth]]

# The channel of a pair must hold five hold buffers on each of both macros' inputs.
set buffer [[ord::get_db] findMaster $::env(HOLD_BUF_CELL)]
set buffer_area [expr {[um [$buffer getWidth]] * [um [$buffer getHeight]]}]
set least_channel 0
foreach master {fakeram7_128x64 fakeregfile_128x64} {
  set height [um [[[ord::get_db] findMaster $master] getHeight]]
  set inputs 0
  foreach term [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  set need [expr {10 * $inputs * $buffer_area / $height + 2 * $halo_x}]
  set least_channel [expr {max($least_channel, $need)}]
  puts [format "floorplan: %s pairs need %.1f um of channel for five hold buffers on each of %d inputs" \
    $master $need [expr {2 * $inputs}]]
}

# Fewer engines make a narrower die, where the channels shrink so that two rows still fit.
set fixed_width [expr {2 * $ram_width + 2 * $regfile_width + 2 * $halo_x}]
set fitting [expr {($core_width / 2 - $halo_x - $fixed_width) / 2}]
set channel [expr {min($::env(MACRO_PLACE_CHANNEL), floor($fitting / $site_width) * $site_width)}]
if {$channel < $least_channel} {
  error [format "channels of %.1f um fit the core width of %.1f um, %.1f um needed" $channel $core_width $least_channel]
}
set row_width [expr {$fixed_width + 2 * $channel}]
puts [format "floorplan: macro rows of %.1f um with channels of %.1f um" $row_width $channel]

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
for {set engine 0} {$engine < $engines} {incr engine} {
  set north [expr {$engine < 2}]
  set x [expr {$engine % 2 == 0 ? $core_x0 : $core_x1 - $row_width}]
  set row [list \
    u_qstate.u_bank0 fakeram7_128x64 $ram_width east $channel \
    u_qstate.u_bank1 fakeram7_128x64 $ram_width west [expr {2 * $halo_x}] \
    u_blist.u_heads fakeregfile_128x64 $regfile_width east $channel \
    u_blist.u_tails fakeregfile_128x64 $regfile_width west 0]
  foreach {path master width pins gap} $row {
    set inst [engine_macro $engine $path $master]
    set height [um [[$inst getMaster] getHeight]]
    set y [expr {$north ? $core_y1 - $height : $core_y0}]
    set orient [dict get {1east MY 1west R0 0east R180 0west MX} $north$pins]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    set x [expr {$x + $width + $gap}]
  }
}

# pins by interface
set centre_x [expr {$die_width / 2}]
set centre_y [expr {$die_height / 2}]
proc span {middle half} {
  return [format "%.3f-%.3f" [expr {$middle - $half}] [expr {$middle + $half}]]
}
set_io_pin_constraint -region left:[span $centre_y 12] \
  -pin_names [get_ports {enq_valid enq_ready enq_data*}]
set_io_pin_constraint -region right:[span $centre_y 12] \
  -pin_names [get_ports {crd_* dec_*}]
set_io_pin_constraint -region bottom:[span $centre_x 20] -pin_names [get_ports ahb_*]
set_io_pin_constraint -region bottom:[span $centre_x 1] -pin_names [get_ports {fab_clk fab_rst_n}]
set_io_pin_constraint -region top:[span $centre_x 1] -pin_names [get_ports {core_clk core_rst_n}]
set_io_pin_constraint -region top:[span $centre_x 16] -pin_names [get_ports scan_*]
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V)

# taps, with rows cut around the macros
tapcell -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -distance $::env(TAP_DISTANCE) -halo_width_x $halo_x -halo_width_y $halo_y

write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def
