set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(START_DB)

# fillers in every gap of the rows, taps kept
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(STAGE_DIR)/$::env(DESIGN).odb
write_def $::env(STAGE_DIR)/$::env(DESIGN).def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(STAGE_DIR)/$::env(DESIGN).v
