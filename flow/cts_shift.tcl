set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(STAGE_DIR)/func.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_SHIFT)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# hold in shift: the scan chains, the lockup latch and the hclk to core_clk hops that only this
# mode times. The functional session has scan_en held at 0, so it never sees these paths.
estimate_parasitics -placement
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(STAGE_DIR)/shift_hold_before.rpt
# the delay cells are barred from synthesis and setup repair, and serve hold repair alone
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(STAGE_DIR)/shift_hold_paths.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $::env(STAGE_DIR)/shift_setup_paths.rpt
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

write_db $::env(STAGE_DIR)/$::env(DESIGN).odb
write_def $::env(STAGE_DIR)/$::env(DESIGN).def
write_verilog $::env(STAGE_DIR)/$::env(DESIGN).v
