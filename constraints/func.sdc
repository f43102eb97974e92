# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# hclk
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# the flow sets clock_tree_built once the tree exists; sign-off reads the file with it set
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan_en is held low in functional mode, so the scan multiplexers pass D
set_case_analysis 0 [get_ports scan_en]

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

# west edge, far neighbours
set west_inputs [get_ports {smb_req_valid smb_req_data[*] smb_req_last
  stor_tvalid stor_tdata[*] stor_tkeep[*] stor_tlast stor_tuser host_cpl_ready}]
set west_outputs [get_ports {smb_req_ready stor_tready host_cpl_valid host_cpl_data[*]}]
set_input_delay {*}$core -max 550 $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set_output_delay {*}$core -max 550 $west_outputs
set_output_delay {*}$core -min 0 $west_outputs

# notch, transport engine
set notch_inputs [get_ports {xport_push_tready xport_wr_credit[*] xport_cpl_valid xport_cpl_data[*]
  xport_hdr_valid xport_hdr_data[*] xport_idle}]
set notch_outputs [get_ports {xport_push_tvalid xport_push_tdata[*] xport_push_tkeep[*] xport_push_tlast
  xport_wr_valid xport_wr_data[*] xport_wr_last xport_wr_queue xport_cpl_ready xport_hdr_ready}]
set_input_delay {*}$core -max 350 $notch_inputs
set_input_delay {*}$core -min 0 $notch_inputs
set_output_delay {*}$core -max 350 $notch_outputs
set_output_delay {*}$core -min 0 $notch_outputs

# scan ports, 40% of the core period
set_input_delay {*}$core -max 400 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# AHB-Lite on hclk
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric -max 1000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# hresetn is released in step with hclk, 40% of its period
set_input_delay {*}$fabric -max 800 [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]

# core_rst_n is asynchronous and reaches only reset_sync, whose two stages take the release,
# so its path is bounded in length and has no hold check
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# core_clk to hclk: level request and acknowledge through sync_2ff with the data held until the
# other side answers, so the paths are bounded in length and have no hold check
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# hclk to core_clk: the same handshake in the other direction
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
