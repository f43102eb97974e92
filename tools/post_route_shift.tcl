# laypnr: hold repair in shift mode on extracted wires, with routing of what it adds
repair_routed_timing -rounds 2 -skip_design -hold_margin 5 \
  -extract_args "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults"
set markers [finish_route]
puts "post route, shift: $markers markers left"
