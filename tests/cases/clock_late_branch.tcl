# Copy of a DEF with one flop clocked through an extra chain of buffers

source flow/kit_files.tcl
read_kit_lefs
read_def $::env(CASE_INPUT_DEF)

set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster $::env(CASE_BUFFER)]

# The flop of the alphabetically first name, so that the case does not depend on the netlist's order
set flop ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ($flop eq "" || [$inst getName] < [$flop getName])} {
    set flop $inst
  }
}

set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$flop getLocation] x y
for {set stage 0} {$stage < $::env(CASE_BUFFERS)} {incr stage} {
  set inst [odb::dbInst_create $block $buffer late_clock_$stage]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set net [odb::dbNet_create $block late_clock_$stage]
  [$inst findITerm Y] connect $net
}
$clock_pin connect $net

set name [string map {\\ {}} [$flop getName]]
puts "clock_late_branch: $::env(CASE_BUFFERS) buffers ahead of $name/CLK"
set channel [open $::env(CASE_OUTPUT_PIN) w]
puts $channel $name/CLK
close $channel
write_def $::env(CASE_OUTPUT_DEF)
