# Picture of a layout: macros, and cells in the colours of their units

source flow/kit_files.tcl
read_kit_lefs
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Registers keep their unit in their names, so they show where each unit is placed.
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

# The area is given, because the offscreen view has no size of its own to fit.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -width $::env(PICTURE_WIDTH) \
  -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}] \
  $::env(PICTURE_FILE)
exit
