# Power grid: rails on M1 and M2, straps up to M9, supply pins on M9

source flow/load.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
lassign $::env(PDN_UPPER_STRAPS) upper_width upper_spacing upper_pitch upper_offset
foreach layer {M8 M9} {
  add_pdn_stripe -grid core -layer $layer -width $upper_width -spacing $upper_spacing -pitch $upper_pitch \
    -offset $upper_offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Closer cuts break the deck's via spacing on V6 and the GDS wires on V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros: M5 straps across their M4 supply pins
# The grid's halo stays inside the rows' keep-out, or the rails next to a macro get no via up.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $::kit_macros \
  -orient {R0 MY MX R180} -halo {0.3 0.3 0.3 0.3}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(RESULTS_DIR)/2_pdn.odb
write_def $::env(RESULTS_DIR)/2_pdn.def
