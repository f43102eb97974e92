set_thread_count $::env(THREADS)
source $::env(TRIAL_DIR)/libraries.tcl
read_db $::env(START_DB)
read_trial_sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# placement
global_placement -timing_driven -density $::env(PLACE_DENSITY)
source $::env(TRIAL_DIR)/notch_rows.tcl
detailed_placement
source $::env(TRIAL_DIR)/notch_rows.tcl

# repair: slew, capacitance and fan-out, then setup
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
source $::env(TRIAL_DIR)/notch_rows.tcl

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -digits 1 > $::env(STAGE_DIR)/setup_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_DIR)/electrical.rpt
report_design_area

write_db $::env(STAGE_DIR)/peafowl_nic_trial.odb
write_def $::env(STAGE_DIR)/peafowl_nic_trial.def
write_verilog $::env(STAGE_DIR)/peafowl_nic_trial.v
