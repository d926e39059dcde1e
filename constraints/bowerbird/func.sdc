source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register files have one Liberty view for every corner, so they carry twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# SLICE CLOCK PINS BEFORE THE TREE
# The slice's timing views count its own clock tree into every arc, and the top's tree hangs each
# slice that much ahead of the top's registers (clock_balance.tcl). Until the tree is built, the flow
# names the slice's latency file in SLICE_CLOCK_FILE, and the slices' clock pins take the latency as a
# negative ideal one. Sign-off and the flow after the tree time the built tree, and skip this.
if {[info exists ::env(SLICE_CLOCK_FILE)] && !([info exists ::clock_tree_built] && $::clock_tree_built)} {
  set slice_clock_file [open $::env(SLICE_CLOCK_FILE)]
  set slice_clock_latency [lindex [read $slice_clock_file] 1]
  close $slice_clock_file
  set_clock_latency [expr {-$slice_clock_latency}] [get_pins u_slice_*/clk]
}

# TEST PINS
# The flow leaves both pins free so that the shift paths get hold repair. Sign-off holds them at 0.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports {scan_enable test_mode}]
}

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_clk]

# RESETS
# Both resets are asserted asynchronously and released through two-flop synchronizers, so they get
# a bound in place of a clock.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# CLK: NORTH MESH
set mesh_inputs [get_ports {mesh_req_valid mesh_req_header[*] mesh_req_data[*] mesh_req_byte_enable[*] mesh_cpl_ready}]
set mesh_outputs [get_ports {mesh_req_ready mesh_cpl_valid mesh_cpl_data[*]}]
set_input_delay {*}$core_outside -max 400 $mesh_inputs
set_input_delay {*}$core_outside -min 0 $mesh_inputs
set_output_delay {*}$core_outside -max 400 $mesh_outputs
set_output_delay {*}$core_outside -min 0 $mesh_outputs

# CLK: WEST SNOOPS
set snoop_inputs [get_ports {snoop_credit snoop_rsp_valid snoop_rsp_header[*] snoop_rsp_data[*]}]
set snoop_outputs [get_ports {snoop_valid snoop_data[*] snoop_rsp_ready}]
set_input_delay {*}$core_outside -max 550 $snoop_inputs
set_input_delay {*}$core_outside -min 0 $snoop_inputs
set_output_delay {*}$core_outside -max 550 $snoop_outputs
set_output_delay {*}$core_outside -min 0 $snoop_outputs

# CLK: SOUTH MEMORY
set memory_inputs [get_ports {mem_wr_credit mem_ack_valid mem_ack_data[*]}]
set memory_outputs [get_ports {mem_wr_valid mem_wr_command[*] mem_wr_data[*] mem_wr_mask[*] mem_ack_ready}]
set_input_delay {*}$core_outside -max 400 $memory_inputs
set_input_delay {*}$core_outside -min 0 $memory_inputs
set_output_delay {*}$core_outside -max 400 $memory_outputs
set_output_delay {*}$core_outside -min 0 $memory_outputs

# CLK: EAST TRACKER UPDATES
set update_inputs [get_ports {tracker_update_valid tracker_update_data[*]}]
set update_outputs [get_ports tracker_update_ready]
set_input_delay {*}$core_outside -max 350 $update_inputs
set_input_delay {*}$core_outside -min 0 $update_inputs
set_output_delay {*}$core_outside -max 350 $update_outputs
set_output_delay {*}$core_outside -min 0 $update_outputs

# CLK: PASS-THROUGH
set_input_delay {*}$core_outside -max 500 [get_ports {pass_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {pass_in[*]}]
set_output_delay {*}$core_outside -max 500 [get_ports {pass_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {pass_out[*]}]

# CLK: SCAN CHAINS
# The last chain shifts on apb_clk and every other on clk. The package sets the chain count.
set apb_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < $apb_chain} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set core_scan_inputs [get_ports $core_scan_inputs]
set core_scan_outputs [get_ports $core_scan_outputs]
set_input_delay {*}$core_outside 0 $core_scan_inputs
set_output_delay {*}$core_outside 0 $core_scan_outputs

# APB_CLK: EAST APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# APB_CLK: SCAN CHAIN
set_input_delay {*}$apb_outside 0 [get_ports "scan_in\[$apb_chain\]"]
set_output_delay {*}$apb_outside 0 [get_ports "scan_out\[$apb_chain\]"]

# Scan data moves only in shift, which is timed in its own mode, so at speed the scan ports keep
# their hold check alone.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# APB CROSSING
# Requests, acknowledges and the core reset cross as levels through two-flop synchronizers, and the
# register fields and read data stay steady until those levels settle. A bound of one functional
# period of the receiving clock keeps the held data ahead of its synchronized level.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks apb_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
