set_thread_count $::env(THREADS)
source $::env(TRIAL_DIR)/libraries.tcl
read_db $::env(START_DB)
set ::clock_tree_built 1
read_trial_sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# global route, then repair on its parasitics
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) \
  -congestion_report_file $::env(STAGE_DIR)/congestion.rpt
estimate_parasitics -global_routing
read_trial_sdc
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion_repair.rpt

# every net is routed again, and detailed routing starts only from a global route without overflow
utl::teeStringBegin
global_route -verbose -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) \
  -congestion_report_file $::env(STAGE_DIR)/congestion_final.rpt
set summary [utl::teeStringEnd]
if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $summary -> overflow]} {
  error "route: no congestion total in the global router's summary"
}
if {$overflow > 0} {
  error "route: global routing left $overflow gcell edges over capacity"
}
puts "route: global routing overflow $overflow"

estimate_parasitics -global_routing
source $::env(TRIAL_DIR)/clock_offset.tcl
report_copy_clocks SS
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(STAGE_DIR)/global_route.odb

# detailed route
detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt -verbose 1

# The estimates before routing put the trunks' wires slower than extraction finds them, so the
# stand-ins' offset from their copy's pin is set again on extracted wires, with hold repaired in the
# same rounds. Each round adds the buffers that the gap asks for ahead of a copy's stand-in root
# or its pin, and routes what changed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_delay 27.0
for {set round 0} {$round < 4} {incr round} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$::env(EXTRACT_ARGS)
  read_trial_sdc
  report_copy_clocks SS
  set gaps {}
  foreach copy {0 1} {
    lassign [copy_clock $copy SS] pin mean
    lappend gaps [expr {$mean - $pin - [port_latency SS]}]
  }
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  puts [format "route: round %d, offset gaps %.1f and %.1f ps, setup slack %.1f ps, hold slack %.1f ps" $round {*}$gaps $setup $hold]
  if {abs([lindex $gaps 0]) <= $::env(CLOCK_BALANCE_TOLERANCE) && abs([lindex $gaps 1]) <= $::env(CLOCK_BALANCE_TOLERANCE) &&
      $setup >= 0 && $hold >= 0} {
    break
  }
  global_route -start_incremental
  foreach copy {0 1} gap $gaps {
    set count [expr {abs($gap) > $::env(CLOCK_BALANCE_TOLERANCE) ? max(1, round(abs($gap) / $buffer_delay)) : 0}]
    for {set added 0} {$added < $count} {incr added} {
      if {$gap < 0} {
        set beside [stand_in_root $copy]
        set load $beside/A
      } else {
        set load u_port$copy/core_clk
        set beside [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $load]] -filter "direction == output"]]]
      }
      set box [[$block findInst $beside] getBBox]
      insert_buffer -buffer_cell $::env(CLOCK_BALANCE_BUFFER) -load_pins [get_pins $load] \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
        -buffer_name p${copy}_route_delay_$round -net_name p${copy}_route_delay_$round
    }
    puts "route: round $round, $count delay buffers for u_port$copy"
  }
  # a buffer ahead of a copy's clock pin is the new reference of its port budgets
  read_trial_sdc
  # the narrowest west input has about 100 ps between its setup and hold checks at SS, so hold is
  # repaired here without a margin, after setup
  repair_timing -setup
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing -hold
  set_dont_use $::env(HOLD_CELLS)
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion_eco_$round.rpt
  detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt -verbose 1
}

write_db $::env(STAGE_DIR)/peafowl_nic_trial.odb
write_def $::env(STAGE_DIR)/peafowl_nic_trial.def
write_verilog $::env(STAGE_DIR)/peafowl_nic_trial.v
