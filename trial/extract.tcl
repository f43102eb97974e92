set_thread_count $::env(THREADS)
source $::env(TRIAL_DIR)/libraries.tcl
read_db $::env(START_DB)

# the kit has one set of extraction rules, so the corners differ in cell delays alone
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$::env(EXTRACT_ARGS)
set spef $::env(STAGE_DIR)/peafowl_nic_trial_$::env(CORNER).spef
write_spef $spef
read_spef $spef

# the port budgets and the reset bound read clock arrivals and slews, so they follow the parasitics
set ::clock_tree_built 1
read_trial_sdc

source $::env(TRIAL_DIR)/clock_offset.tcl
report_copy_clocks $::env(CORNER)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
set reports $::env(STAGE_DIR)/reports_$::env(CORNER)
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_clock_latency -digits 1 > $reports/latency.rpt
