# both clocks come from the tester in shift, in phase, so paths between them are timed as
# synchronous and the lockup latches on the chains are checked
create_clock -name core_clk -period 5000 [get_ports core_clk]
create_clock -name hclk -period 5000 [get_ports hclk]
set_clock_uncertainty -setup 60 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# the flow sets clock_tree_built once the tree exists; sign-off reads the file with it set
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift mode: scan_en held high, so every scan flop takes SI
set_case_analysis 1 [get_ports scan_en]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM macros have only a typical Liberty view, so they carry 10% in place of 5%
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 8 [get_ports {smb_req_ready stor_tready host_cpl_valid host_cpl_data[*]}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival hclk]

# every port of the core domain, 40% of the shift period
set core_inputs [get_ports {smb_req_valid smb_req_data[*] smb_req_last
  stor_tvalid stor_tdata[*] stor_tkeep[*] stor_tlast stor_tuser host_cpl_ready
  xport_push_tready xport_wr_credit[*] xport_cpl_valid xport_cpl_data[*]
  xport_hdr_valid xport_hdr_data[*] xport_idle scan_in[*]}]
set core_outputs [get_ports {smb_req_ready stor_tready host_cpl_valid host_cpl_data[*]
  xport_push_tvalid xport_push_tdata[*] xport_push_tkeep[*] xport_push_tlast
  xport_wr_valid xport_wr_data[*] xport_wr_last xport_wr_queue xport_cpl_ready xport_hdr_ready
  scan_out[*]}]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# AHB-Lite and hresetn on hclk
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*]
  ahb_hready hresetn}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric -max 2000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 2000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# core_rst_n is asynchronous and reaches only reset_sync, whose two stages take the release,
# so its path is bounded in length and has no hold check
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
