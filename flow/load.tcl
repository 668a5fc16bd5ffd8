# Libraries, corners, design and constraints of one stage

source flow/kit_files.tcl

# corners
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt $::env(ASAP7_USE_VT) {
    foreach lib $::kit_libs($tag,$vt) {
      read_liberty -corner $corner $lib
    }
  }
  # The macros have a typical view only, so both corners read it and the SDC derates it.
  foreach lib $::kit_macro_libs {
    read_liberty -corner $corner $lib
  }
}

# design
if {$::env(STAGE_INPUT) eq "netlist"} {
  read_kit_lefs
  read_verilog $::env(SYNTH_NETLIST)
  link_design $::env(DESIGN_NAME)
} else {
  read_db $::env(STAGE_INPUT)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# constraints and wires
read_sdc $::env(SDC_FILE)
source $::kit_rc_tcl
# Faster cells wait for timing repair.
set_dont_use [concat $::env(DONT_USE_CELLS) $::env(REPAIR_ONLY_CELLS)]
