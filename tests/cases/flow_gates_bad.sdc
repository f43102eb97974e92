create_clock -name core_clk -period 1000 [get_ports clock]
set_input_delay 100 -clock core_clk [get_ports {data request_valid}]
set_output_delay 100 -clock core_clk [get_ports result]
