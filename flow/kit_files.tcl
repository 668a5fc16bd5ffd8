# Views of the release-applied kit

source [file join $::env(PLATFORM_DIR) kit_views.tcl]

proc read_kit_lefs {} {
  read_lef $::kit_tech_lef
  foreach lef [concat $::kit_cell_lefs $::kit_macro_lefs] {
    read_lef $lef
  }
}
