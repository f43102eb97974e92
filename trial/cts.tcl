set_thread_count $::env(THREADS)
source $::env(TRIAL_DIR)/libraries.tcl
read_db $::env(START_DB)
read_trial_sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# the platform estimates clock wires at 51 ohm/um, near three times what M5 has
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# trunks placed by hand, then a tree below each notch's root
source $::env(TRIAL_DIR)/clock_trunk.tcl
set roots [lmap copy {0 1} {get_full_name [get_nets -of_objects [get_pins $::trunk(p${copy}_clock_root)/Y]]}]
clock_tree_synthesis -clk_nets $roots -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  {*}$::env(CTS_ARGS)
set ::clock_tree_built 1
estimate_parasitics -placement
read_trial_sdc
source $::env(TRIAL_DIR)/clock_offset.tcl
report_copy_clocks SS

# Buffers go ahead of a copy's stand-in root, or of its pin, until the stand-ins are clocked the
# block's mean port-register latency after the pin at SS, so that the block's port budgets hold.
set block [ord::get_db_block]
foreach copy {0 1} {
  set added 0
  lassign [copy_clock $copy SS] pin mean
  set gap [expr {$mean - $pin - [port_latency SS]}]
  while {abs($gap) > $::env(CLOCK_BALANCE_TOLERANCE) && $added < 16} {
    if {$gap < 0} {
      set beside $::trunk(p${copy}_clock_root)
      set load $beside/A
    } else {
      set load u_port$copy/core_clk
      set beside $::trunk([expr {$copy ? "p1_clock_pin_1" : "p0_clock_pin"}])
    }
    set box [[$block findInst $beside] getBBox]
    insert_buffer -buffer_cell $::env(CLOCK_BALANCE_BUFFER) -load_pins [get_pins $load] \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
      -buffer_name p${copy}_clock_delay_$added -net_name p${copy}_clock_delay_$added
    incr added
    detailed_placement
    estimate_parasitics -placement
    lassign [copy_clock $copy SS] pin mean
    set gap [expr {$mean - $pin - [port_latency SS]}]
  }
  puts [format "clock offset: %d delay buffers for u_port%d, %.1f ps from the target" $added $copy $gap]
}
report_copy_clocks SS
report_copy_clocks FF
report_clock_skew -digits 1 > $::env(STAGE_DIR)/skew_before_repair.rpt

# the port budgets count from the buffer that now drives each copy's clock pin
read_trial_sdc

# repair: limits, setup, then hold with a margin at both corners
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
estimate_parasitics -placement
# the delay cells are barred from placement and setup repair, and serve hold repair alone
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
source $::env(TRIAL_DIR)/notch_rows.tcl

estimate_parasitics -placement
report_copy_clocks SS
report_copy_clocks FF
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -digits 1 > $::env(STAGE_DIR)/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(STAGE_DIR)/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_DIR)/electrical.rpt
report_clock_skew -digits 1 > $::env(STAGE_DIR)/skew.rpt

write_db $::env(STAGE_DIR)/peafowl_nic_trial.odb
write_def $::env(STAGE_DIR)/peafowl_nic_trial.def
write_verilog $::env(STAGE_DIR)/peafowl_nic_trial.v
