create_clock -name core_clk -period 1000 [get_ports clock]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_input_delay 100 -clock core_clk [get_ports {in_near in_far}]
set_output_delay 100 -clock core_clk [get_ports out_near]
