# Williwaw-SFQ four-engine slice constraints, in ps and fF. The slice stands under u_slice.

# The mode comes from SIGNOFF_MODE, as a Tcl or an environment variable, and is func by default.
# PORT_DRIVERS = 0 leaves out the driving cells, for the timing views of the block.
proc sfq_setting {name default} {
    if {[info exists ::$name]} { return [set ::$name] }
    if {[info exists ::env($name)]} { return $::env($name) }
    return $default
}
set mode [sfq_setting SIGNOFF_MODE func]
if {$mode ni {func shift}} {
    error "sfq_slice4.sdc: SIGNOFF_MODE is $mode, not func or shift"
}
set port_drivers [sfq_setting PORT_DRIVERS 1]

# core clock
set core_period [expr {$mode eq "func" ? 909 : 10000}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fabric clock
set fabric_period [expr {$mode eq "func" ? 2500 : 10000}]
create_clock -name fab_clk -period $fabric_period [get_ports fab_clk]
set_clock_uncertainty -setup 75 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# Shift mode holds scan_en at 1, and function mode at 0, so each mode times only its own paths.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# port drivers and loads
if {$port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fab_clk]

# enqueue link, west edge
set enqueue_inputs [get_ports {enq_valid enq_data[*]}]
set_input_delay {*}$core -max 360 $enqueue_inputs
set_input_delay {*}$core -min 0 $enqueue_inputs
set_output_delay {*}$core -max 360 [get_ports enq_ready]
set_output_delay {*}$core -min 0 [get_ports enq_ready]

# credit link, east edge
set credit_inputs [get_ports {crd_valid crd_engine[*]}]
set_input_delay {*}$core -max 455 $credit_inputs
set_input_delay {*}$core -min 0 $credit_inputs
set_output_delay {*}$core -max 455 [get_ports crd_ready]
set_output_delay {*}$core -min 0 [get_ports crd_ready]

# decision link, east edge
set decision_outputs [get_ports {dec_valid dec_engine[*] dec_queue[*]}]
set_input_delay {*}$core -max 455 [get_ports dec_ready]
set_input_delay {*}$core -min 0 [get_ports dec_ready]
set_output_delay {*}$core -max 455 $decision_outputs
set_output_delay {*}$core -min 0 $decision_outputs

# AHB-Lite slave, south edge
set ahb_inputs [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_haddr[*] ahb_htrans[*] ahb_hsize[*] ahb_hwdata[*]}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric -max 1000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Scan ports get a fifth of their chain's period in both modes. Chain 15 shifts on the fabric clock, the others on the core clock.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set core_scan_delay [expr {$core_period / 5}]
set_input_delay {*}$core -max $core_scan_delay $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max $core_scan_delay $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set fabric_scan_delay [expr {$fabric_period / 5}]
set_input_delay {*}$fabric -max $fabric_scan_delay [get_ports {scan_in[15]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric -max $fabric_scan_delay [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[15]}]

# resets
# core_rst_n is asynchronous: one core period brings it to its reset synchronizer and to the link outputs that it forces low.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# Nothing samples core_rst_n on a clock edge that a hold check could protect.
set_false_path -hold -from [get_ports core_rst_n]
# fab_rst_n is asynchronous: one fabric period brings it to its reset synchronizer and to ahb_hreadyout, which follows it.
set_max_delay $fabric_period -ignore_clock_latency -from [get_ports fab_rst_n]
# Nothing samples fab_rst_n on a clock edge that a hold check could protect.
set_false_path -hold -from [get_ports fab_rst_n]

# fabric-core crossing in u_slice.u_cfg_sync
# Toggles, busy and the resets cross through the first stages of two-flop synchronizers, and the words of an
# access are held by the sender while the receiver's copy loads them, so each path is bounded by one period of
# the receiving clock and loses only its hold check.
set core_ends [get_cells {u_slice.u_cfg_sync.u_req_sync.sync_stage1* u_slice.u_cfg_sync.u_fab_reset_sync.sync_stage1* u_slice.u_cfg_sync.core_write* u_slice.u_cfg_sync.core_addr* u_slice.u_cfg_sync.core_wdata*}]
set fabric_ends [get_cells {u_slice.u_cfg_sync.u_ack_sync.sync_stage1* u_slice.u_cfg_sync.u_busy_sync.sync_stage1* u_slice.u_cfg_sync.u_core_reset_sync.sync_stage1* u_slice.u_cfg_sync.fab_error* u_slice.u_cfg_sync.fab_rdata*}]
# Fabric-to-core crossing: the request toggle, the fabric reset and the held access, within one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fab_clk] -to $core_ends
# Fabric-to-core crossing: the clocks are asynchronous, so a hold check there has no meaning.
set_false_path -hold -from [get_clocks fab_clk] -to $core_ends
# Core-to-fabric crossing: the acknowledge toggle, busy, the core reset and the held answer, within one fabric period.
set_max_delay $fabric_period -ignore_clock_latency -from [get_clocks core_clk] -to $fabric_ends
# Core-to-fabric crossing: the clocks are asynchronous, so a hold check there has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to $fabric_ends

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The macros have typical-only views, so they take a 10% derate at every corner.
set macros [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros
