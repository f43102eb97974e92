set_thread_count $::env(THREADS)
set ::env(CORNER) SS
source $::env(TRIAL_DIR)/libraries.tcl
read_verilog $::env(NETLIST)
link_design peafowl_nic_trial
read_trial_sdc
source $::env(TRIAL_DIR)/die.tcl
source $::env(TRIAL_DIR)/pins.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# the rows that the tap step leaves in the notches
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)
source $::env(TRIAL_DIR)/notch_rows.tcl

# where placement and legalization put the stand-ins
global_placement -density $::env(PLACE_DENSITY)
source $::env(TRIAL_DIR)/notch_rows.tcl
detailed_placement
source $::env(TRIAL_DIR)/notch_rows.tcl
