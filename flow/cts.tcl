set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(START_DB)
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# spares for the late change, beside the credit check, and buffers at the ports
source $::env(FLOW_DIR)/spares.tcl
source $::env(FLOW_DIR)/port_buffers.tcl
detailed_placement

# the platform estimates clock wires at 51 ohm/um, near three times what M5 has
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# clock trees, with the SRAMs hung on the register tree afterwards
source $::env(FLOW_DIR)/sram_clocks.tcl
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  {*}$::env(CTS_ARGS)
source $::env(FLOW_DIR)/sram_clocks.tcl

# port budgets count from the mean arrival of the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(FLOW_DIR)/clock_balance.tcl
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement
report_clock_skew -digits 1 > $::env(STAGE_DIR)/skew_before_repair.rpt

# repair: limits, setup, then hold with a margin at both corners
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) {*}$::env(REPAIR_DESIGN_ARGS)
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
estimate_parasitics -placement
# the delay cells are barred from synthesis and setup repair, and serve hold repair alone
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
source $::env(FLOW_DIR)/reports.tcl
report_clock_skew -digits 1 > $::env(STAGE_DIR)/skew.rpt
report_clock_latency -digits 1 > $::env(STAGE_DIR)/latency.rpt

write_db $::env(STAGE_DIR)/func.odb
