source /opt/signoff/sdc.tcl

# CLOCKS
# The tester shifts both domains at 100 MHz from one source, in phase.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The flow sets clock_tree_built before it reads this file again after the tree.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Shift mode holds scan shift on, so every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] environment.tcl]

# Budgets count from the mean clock arrival at the registers once the tree is built.
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival axi_clk]

# CORE PORTS
set core_in [get_ports {rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] lookup0_valid lookup0_line[*] lookup1_valid lookup1_line[*] train_valid train_line[*] train_pc[*] l2_req_ready l2_fill_valid l2_fill_id[*] l2_fill_beat l2_fill_data[*] l2_inval_valid l2_inval_line[*] l2_evict_valid l2_evict_stream[*] mc_pressure[*]}]
set core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] lookup0_resp_valid lookup0_resp_hit lookup1_resp_valid lookup1_resp_hit train_ready fill_valid fill_beat fill_line[*] fill_data[*] fill_error l2_req_valid l2_req_id[*] l2_req_line[*] l2_req_stream[*] l2_fill_ready}]
set_input_delay {*}$core_clock -max 5000 $core_in
set_input_delay {*}$core_clock -min 0 $core_in
set_output_delay {*}$core_clock -max 5000 $core_out
set_output_delay {*}$core_clock -min 0 $core_out

# AXI PORTS
set axi_in [get_ports {scan_in[15] axi_rst_n axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_out [get_ports {scan_out[15] axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$axi_clock -max 5000 $axi_in
set_input_delay {*}$axi_clock -min 0 $axi_in
set_output_delay {*}$axi_clock -max 5000 $axi_out
set_output_delay {*}$axi_clock -min 0 $axi_out
