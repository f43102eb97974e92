# laypnr: mend the markers that detailed routing left
set markers [finish_route]
puts "post route: $markers markers left"

# laypnr: even out the routed clock trees against the slew limit, on extracted wires
repair_clock_tree -max_slew $::env(ROUTED_CLOCK_SLEW) \
  -extract_args "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults"
set markers [finish_route]
puts "post route: $markers markers left after the clock repair"

# laypnr: repair setup, hold and limits on extracted wires, with a margin for sign-off's extraction;
# scan_en is left free meanwhile, so that its tree gets slews and the shift paths hold repair
unset_case_analysis [get_ports scan_en]
repair_routed_timing -rounds 3 -setup_margin $::env(ROUTE_SETUP_MARGIN) -hold_margin 5 \
  -extract_args "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults"
set_case_analysis 0 [get_ports scan_en]
set markers [finish_route]
puts "post route: $markers markers left after timing repair"
