# constraints of the trial top in functional mode, for its layout and for timing with the
# blocks as timing models or flat; ::trial_corner names the corner (SS, TT or FF)
if {![info exists ::trial_corner]} {
  set ::trial_corner SS
}

# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# hclk
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode
set_case_analysis 0 [get_ports {p0_scan_en p1_scan_en}]

# derates of the top's cells and nets, and of the blocks' own cells when they are read flat
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram_cells [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_128x64}]
if {[llength $sram_cells]} {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells
}


# drivers and loads outside the top
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# The block's budgets count from the mean clock arrival at its own port registers. The
# stand-in registers in each notch are clocked at that arrival, so the core_clk budgets of a
# copy count from its first stand-in. No register at the top runs on hclk, so the AHB-Lite
# budgets count from the source plus the block's mean hclk port-register latency at the corner.
array set hclk_port_latency {SS 286.7 TT 204.8 FF 158.1}
set fabric_offset $hclk_port_latency($::trial_corner)

foreach copy {0 1} {
  set reference [get_pins p${copy}_launch_0/CLK]

  # west edge
  set west_inputs [get_ports "p${copy}_smb_req_valid p${copy}_smb_req_data[*] p${copy}_smb_req_last
    p${copy}_stor_tvalid p${copy}_stor_tdata[*] p${copy}_stor_tkeep[*] p${copy}_stor_tlast
    p${copy}_stor_tuser p${copy}_host_cpl_ready"]
  set west_outputs [get_ports "p${copy}_smb_req_ready p${copy}_stor_tready p${copy}_host_cpl_valid
    p${copy}_host_cpl_data[*]"]
  set_input_delay -clock core_clk -reference_pin $reference -max 550 $west_inputs
  set_input_delay -clock core_clk -reference_pin $reference -min 0 $west_inputs
  set_output_delay -clock core_clk -reference_pin $reference -max 550 $west_outputs
  set_output_delay -clock core_clk -reference_pin $reference -min 0 $west_outputs
  set_load 8 $west_outputs

  # scan
  set_input_delay -clock core_clk -reference_pin $reference -max 400 [get_ports "p${copy}_scan_in[*]"]
  set_input_delay -clock core_clk -reference_pin $reference -min 0 [get_ports "p${copy}_scan_in[*]"]
  set_output_delay -clock core_clk -reference_pin $reference -max 400 [get_ports "p${copy}_scan_out[*]"]
  set_output_delay -clock core_clk -reference_pin $reference -min 0 [get_ports "p${copy}_scan_out[*]"]

  # AHB-Lite
  set ahb_inputs [get_ports "p${copy}_ahb_hsel p${copy}_ahb_haddr[*] p${copy}_ahb_htrans[*]
    p${copy}_ahb_hwrite p${copy}_ahb_hsize[*] p${copy}_ahb_hwdata[*] p${copy}_ahb_hready"]
  set ahb_outputs [get_ports "p${copy}_ahb_hreadyout p${copy}_ahb_hresp p${copy}_ahb_hrdata[*]"]
  set_input_delay -clock hclk -max [expr {1000 + $fabric_offset}] $ahb_inputs
  set_input_delay -clock hclk -min $fabric_offset $ahb_inputs
  set_output_delay -clock hclk -max [expr {1000 - $fabric_offset}] $ahb_outputs
  set_output_delay -clock hclk -min [expr {-$fabric_offset}] $ahb_outputs
  set_input_delay -clock hclk -max [expr {800 + $fabric_offset}] [get_ports p${copy}_hresetn]
  set_input_delay -clock hclk -min $fabric_offset [get_ports p${copy}_hresetn]

  # the reset is asynchronous and reaches only the block's reset synchronizer
  set_max_delay 1000 -ignore_clock_latency -from [get_ports p${copy}_core_rst_n]
  set_false_path -hold -from [get_ports p${copy}_core_rst_n]
}

# the crossings between the clocks inside each copy, as the block constrains them
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# what the block's views ask of a top level for each copy
source $::env(TRIAL_VIEWS)/peafowl_smbd_top.sdc
