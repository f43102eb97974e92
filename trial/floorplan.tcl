set_thread_count $::env(THREADS)
set ::env(CORNER) SS
source $::env(TRIAL_DIR)/libraries.tcl
read_verilog $::env(NETLIST)
link_design peafowl_nic_trial
read_trial_sdc

source $::env(TRIAL_DIR)/die.tcl

# rows: cut under the whole L of each copy with a halo, so that the notch keeps its rows
source $::env(TRIAL_DIR)/rows.tcl
set halo $::env(MACRO_HALO)
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo
source $::env(TRIAL_DIR)/notch_rows.tcl

# pins
source $::env(TRIAL_DIR)/pins.tcl

# power grid
source $::env(TRIAL_DIR)/pdn.tcl

report_design_area
write_db $::env(STAGE_DIR)/peafowl_nic_trial.odb
write_def $::env(STAGE_DIR)/peafowl_nic_trial.def
