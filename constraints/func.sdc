source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 1041.6 [get_ports clk]

# axi_clk is clk divided by two outside the block, rising on every other rising edge of clk. Both waveforms
# start at 0, so clk to axi_clk and axi_clk to clk are timed as ordinary paths of one clk period.
create_clock -name axi_clk -period 2083.2 -waveform {0 1041.6} [get_ports axi_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The flow sets clock_tree_built before it reads this file again after the tree.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds scan shift off, so every scan flop takes D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] environment.tcl]

# Budgets count from the mean clock arrival at the registers once the tree is built.
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival axi_clk]

# L1 LOOKUP
set lookup_in [get_ports {lookup0_valid lookup0_line[*] lookup1_valid lookup1_line[*]}]
set lookup_out [get_ports {lookup0_resp_valid lookup0_resp_hit lookup1_resp_valid lookup1_resp_hit}]
set_input_delay {*}$core_clock -max 680 $lookup_in
set_input_delay {*}$core_clock -min 0 $lookup_in
set_output_delay {*}$core_clock -max 680 $lookup_out
set_output_delay {*}$core_clock -min 0 $lookup_out

# L1 MISS TRAINING
set train_in [get_ports {train_valid train_line[*] train_pc[*]}]
set train_out [get_ports train_ready]
set_input_delay {*}$core_clock -max 416.64 $train_in
set_input_delay {*}$core_clock -min 0 $train_in
set_output_delay {*}$core_clock -max 416.64 $train_out
set_output_delay {*}$core_clock -min 0 $train_out

# L1 FILL
set fill_out [get_ports {fill_valid fill_beat fill_line[*] fill_data[*] fill_error}]
set_output_delay {*}$core_clock -max 468.72 $fill_out
set_output_delay {*}$core_clock -min 0 $fill_out

# L2 REQUEST
# l2_req_ready reaches the enables of the request registers without a register of its own.
set l2_request_in [get_ports l2_req_ready]
set l2_request_out [get_ports {l2_req_valid l2_req_id[*] l2_req_line[*] l2_req_stream[*]}]
set_input_delay {*}$core_clock -max 520.8 $l2_request_in
set_input_delay {*}$core_clock -min 0 $l2_request_in
set_output_delay {*}$core_clock -max 520.8 $l2_request_out
set_output_delay {*}$core_clock -min 0 $l2_request_out

# L2 FILL, INVALIDATION AND FEEDBACK
set l2_in [get_ports {l2_fill_valid l2_fill_id[*] l2_fill_beat l2_fill_data[*] l2_inval_valid l2_inval_line[*] l2_evict_valid l2_evict_stream[*] mc_pressure[*]}]
set l2_out [get_ports l2_fill_ready]
set_input_delay {*}$core_clock -max 520.8 $l2_in
set_input_delay {*}$core_clock -min 0 $l2_in
set_output_delay {*}$core_clock -max 520.8 $l2_out
set_output_delay {*}$core_clock -min 0 $l2_out

# AXI4-LITE
# axi_bready and axi_rready reach the enables of the response registers without a register of their own.
set axi_in [get_ports {axi_rst_n axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_out [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$axi_clock -max 937.44 $axi_in
set_input_delay {*}$axi_clock -min 0 $axi_in
set_output_delay {*}$axi_clock -max 937.44 $axi_out
set_output_delay {*}$axi_clock -min 0 $axi_out

# RESET AND TEST
# Chain 15 holds the axi_clk registers, the other chains the clk registers.
set core_test_in [get_ports {rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_clock -max 520.8 $core_test_in
set_input_delay {*}$core_clock -min 0 $core_test_in
set_output_delay {*}$core_clock -max 520.8 $core_test_out
set_output_delay {*}$core_clock -min 0 $core_test_out
set_input_delay {*}$axi_clock -max 1041.6 [get_ports {scan_in[15]}]
set_input_delay {*}$axi_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$axi_clock -max 1041.6 [get_ports {scan_out[15]}]
set_output_delay {*}$axi_clock -min 0 [get_ports {scan_out[15]}]
