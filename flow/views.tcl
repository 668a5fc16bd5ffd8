# Hand-off views of the routed block, one kind a session

source flow/kit_files.tcl

set views $::env(VIEWS_DIR)
set top $::env(DESIGN_NAME)
set step $::env(VIEW_STEP)

# The macros have a typical view only, which every corner reads.
proc read_corner_libs {tag corner} {
  foreach vt $::env(ASAP7_USE_VT) {
    foreach lib $::kit_libs($tag,$vt) {
      read_liberty -corner $corner $lib
    }
  }
  foreach lib $::kit_macro_libs {
    read_liberty -corner $corner $lib
  }
}

# abstract and parasitics
if {$step eq "layout"} {
  read_db $::env(VIEWS_ODB)
  write_abstract_lef $views/$top.lef

  # The kit has one set of extraction rules, so this one SPEF serves every corner.
  extract_parasitics -ext_model_file $::kit_rcx_rules
  write_spef $views/$top.spef
  exit
}

# libraries: the corners of the flow for the constraints, one corner for a timing model
if {$step eq "sdc"} {
  set corners {slow fast}
  define_corners {*}$corners
  read_corner_libs SS slow
  read_corner_libs FF fast
} elseif {$step eq "model"} {
  set corner $::env(VIEW_CORNER)
  set corners [list $corner]
  define_corners $corner
  read_corner_libs $corner $corner
} else {
  error "views.tcl: VIEW_STEP is $step, not layout, sdc or model"
}

read_db $::env(VIEWS_ODB)
foreach name $corners {
  read_spef -corner $name $views/$top.spef
}

# The port budgets are taken against the registers' mean clock arrival in the routed tree.
set ::clock_tree_built 1

# constraints of one mode, as the project's SDC gives them
if {$step eq "sdc"} {
  read_sdc $::env(SDC_FILE)
  write_sdc $views/${top}_$::env(SIGNOFF_MODE).sdc
  exit
}

# timing model of one corner in function mode
# The clock port's driving cell would be counted into every arc of the model, so the ports get none.
set ::SIGNOFF_MODE func
set ::PORT_DRIVERS 0
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_timing_model -corner $corner -library_name ${top}_$corner $views/${top}_$corner.lib
