# Floorplan figure: macros, cells in the colours of their units, and the block's pins

source flow/kit_files.tcl
read_kit_lefs
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Tracks/*" visible false

# units, in the groups and colours of the layout picture
set slice_prefix [expr {[info exists ::env(SLICE_PREFIX)] ? $::env(SLICE_PREFIX) : ""}]
set group 0
foreach patterns [subst -nocommands {
  ${slice_prefix}u_dispatch.* {${slice_prefix}u_ahb.* ${slice_prefix}u_cfg_sync.*} *.u_tag.* *.u_qstate.* *.u_blist.* *.u_bitmap.* *.u_dequeue.*
}] {
  foreach pattern $patterns {
    select -type Inst -name $pattern -highlight $group
  }
  incr group
}
gui::clear_selections

# The pin shapes are far below a pixel, so each pin gets a dot at its place on the edge.
set die [$block getDieArea]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  add_label -position [list $x $y] -anchor center -color white -size 24 "\u25cf"
}

# interfaces beside their pins, engines below or above their macro rows
set middle_x [expr {$die_x1 / 2}]
set middle_y [expr {$die_y1 / 2}]
foreach {x y anchor text} [list \
    -2 $middle_y "right center" "enqueue" \
    [expr {$die_x1 + 2}] [expr {$middle_y + 4}] "left center" "credit" \
    [expr {$die_x1 + 2}] [expr {$middle_y - 4}] "left center" "decision" \
    $middle_x -3 "top center" "AHB, fab_clk" \
    $middle_x [expr {$die_y1 + 3}] "bottom center" "scan, core_clk"] {
  add_label -position [list $x $y] -anchor $anchor -color white -size 40 $text
}
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {g_engine\\?\[([0-9]+)\\?\]} [$inst getName] -> engine]} {
    dict lappend rows $engine [$inst getBBox]
  }
}
dict for {engine boxes} $rows {
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
  set north [expr {$y0 + $y1 > [$die yMax]}]
  add_label -position [list [um [expr {($x0 + $x1) / 2}]] [expr {$north ? [um $y0] - 2 : [um $y1] + 2}]] \
    -anchor [expr {$north ? "top center" : "bottom center"}] -color white -size 40 "engine $engine"
}

# The area is given, because the offscreen view has no size of its own to fit, and it leaves room
# for the names outside the die.
save_image -width $::env(PICTURE_WIDTH) \
  -area [list -32 -12 [expr {$die_x1 + 32}] [expr {$die_y1 + 12}]] \
  $::env(PICTURE_FILE)
exit
