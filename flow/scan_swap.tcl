# Scan flop swap: every flop but the reset synchronizers' becomes its scan twin

source flow/load.tcl
source flow/scan_cells.tcl

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Scan inputs stay tied low until the chains are stitched after global placement.
lassign $::env(TIELO_CELL_AND_PORT) tie_cell tie_pin
set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_cell] scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm $tie_pin] connect $tie_net

set swapped 0
foreach {inst twin} [scan_swaps $block] {
  set name [$inst getName]
  set nets {}
  foreach term {CLK D QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $term] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $tie_net
  incr swapped
}
global_connect

set kept {}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    lappend kept [$inst getName]
  }
}
puts "scan swap: $swapped flops swapped, [llength $kept] kept off the chains: [lsort $kept]"

write_db $::env(RESULTS_DIR)/2_scan_swap.odb
write_def $::env(RESULTS_DIR)/2_scan_swap.def
