set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/libraries.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC_FUNC)

# outline: the L as a polygon, so that the notch holds no row, wire or shape of the block
source $::env(STAGE_DIR)/plan.tcl
initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site $::env(SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# macros
source $::env(FLOW_DIR)/macros.tcl

# rows are cut around the macros' halos, and taps and end caps placed
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
source $::env(STAGE_DIR)/pins.tcl

# power grid
source $::env(FLOW_DIR)/pdn.tcl

# scan flops, whose supply pins are joined again because they replace cells
source $::env(FLOW_DIR)/scan_swap.tcl

# spare-cell array, after the swap so that its flops stay off the chains
source $::env(FLOW_DIR)/spare_array.tcl
global_connect

report_design_area
write_db $::env(STAGE_DIR)/$::env(DESIGN).odb
write_def $::env(STAGE_DIR)/$::env(DESIGN).def
write_verilog $::env(STAGE_DIR)/$::env(DESIGN).v
