set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(STAGE_DIR)/$::env(DESIGN).odb
set ::clock_tree_built 1
read_sdc $::env(SDC_SHIFT)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# hold in shift on the routed block: the functional session bounds the paths between hclk and
# core_clk by length alone, so its repairs may take out the delay that shift mode needs on them
unset_dont_use $::env(HOLD_CELLS)
source $::env(POST_ROUTE_SHIFT_TCL)
set_dont_use $::env(HOLD_CELLS)

write_db $::env(STAGE_DIR)/$::env(DESIGN).odb
write_def $::env(STAGE_DIR)/$::env(DESIGN).def
write_verilog $::env(STAGE_DIR)/$::env(DESIGN).v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$::env(EXTRACT_ARGS)
write_spef $::env(STAGE_DIR)/shift.spef
read_spef $::env(STAGE_DIR)/shift.spef
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(STAGE_DIR)/shift_hold_paths.rpt
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
