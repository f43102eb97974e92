# constraints that a top level adds for each peafowl_smbd timing model, functional mode

# The models' clock-to-output arcs hold no derate, while their setup and hold arcs already hold
# the block's. The top derates the data arcs as the block's own cells, and leaves the clock tree
# path arcs and the checks as written.
set peafowl_models [get_lib_cells -quiet */peafowl_smbd]
if {[llength $peafowl_models]} {
  set_timing_derate -data -cell_delay -early 0.95 $peafowl_models
  set_timing_derate -data -cell_delay -late 1.05 $peafowl_models
  set_timing_derate -clock -cell_delay -early 1.0 $peafowl_models
  set_timing_derate -clock -cell_delay -late 1.0 $peafowl_models
  set_timing_derate -cell_check -early 1.0 $peafowl_models
  set_timing_derate -cell_check -late 1.0 $peafowl_models
}

# scan_in[0] enters the first scan flop of chain 0, an hclk register, at its scan input. In
# functional mode scan_en is 0 and that input is never selected, but the scan flop's check has no
# condition on it, so the path is timed from core_clk to hclk unless it is cut here.
foreach peafowl_instance [get_cells -quiet -hierarchical -filter "ref_name == peafowl_smbd"] {
  set_false_path -from [get_clocks core_clk] -through [get_pins [get_full_name $peafowl_instance]/scan_in[0]] \
    -to [get_clocks hclk]
}
