# Copy of a placed DEF with enq_valid moved from the west edge to the east edge

source flow/kit_files.tcl
read_kit_lefs
read_def $::env(CASE_INPUT_DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set bterm [$block findBTerm enq_valid]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set y0 [$box yMin]
set y1 [$box yMax]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] $y0 [$die xMax] $y1

write_def $::env(CASE_OUTPUT_DEF)
