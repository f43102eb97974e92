set_thread_count $::env(THREADS)
set ::env(CORNER) SS
source $::env(TRIAL_DIR)/libraries.tcl
read_db $::env(START_DB)

# fillers in every gap of the rows, taps kept
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
source $::env(TRIAL_DIR)/notch_rows.tcl
source $::env(TRIAL_DIR)/check_supply.tcl
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(STAGE_DIR)/peafowl_nic_trial.odb
write_def $::env(STAGE_DIR)/peafowl_nic_trial.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(STAGE_DIR)/peafowl_nic_trial.v
