set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(START_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# global route; the router can end with overflow left and no error, so what it leaves is in the
# congestion report, to be read before detailed routing is trusted
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) \
  -congestion_report_file $::env(STAGE_DIR)/congestion.rpt

# repair on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental

# the timer gives a net under case analysis no slew, so the scan_en tree is repaired with it lifted
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) {*}$::env(REPAIR_DESIGN_ARGS)
set_case_analysis 0 [get_ports scan_en]

repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
# the delay cells are barred from synthesis and setup repair, and serve hold repair alone
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion_repair.rpt

# incremental routing reroutes only the nets that repair touched, and left 35 tracks of overflow
# around the push staging, so every net is routed again before the detailed router starts
utl::teeStringBegin
global_route -verbose -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) \
  -congestion_report_file $::env(STAGE_DIR)/congestion_final.rpt
set summary [utl::teeStringEnd]

# detailed routing starts only from a global route without overflow; the report file is not read,
# because a route without overflow leaves the last one's markers in it
if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $summary -> overflow]} {
  error "route: no congestion total in the global router's summary"
}
if {$overflow > 0} {
  error "route: global routing left $overflow gcell edges over capacity"
}

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -digits 1 > $::env(STAGE_DIR)/global_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $::env(STAGE_DIR)/global_hold_paths.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(STAGE_DIR)/global_route.odb

# detailed route
detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt -verbose 1

if {[info exists ::env(POST_ROUTE_TCL)]} {
  source $::env(POST_ROUTE_TCL)
}

write_db $::env(STAGE_DIR)/$::env(DESIGN).odb
write_def $::env(STAGE_DIR)/$::env(DESIGN).def
write_verilog $::env(STAGE_DIR)/$::env(DESIGN).v

# routed timing, on extracted parasitics; shorts left by the router are reported, not fatal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$::env(EXTRACT_ARGS)
write_spef $::env(STAGE_DIR)/$::env(DESIGN).spef
read_spef $::env(STAGE_DIR)/$::env(DESIGN).spef
source $::env(FLOW_DIR)/reports.tcl
report_clock_skew -digits 1 > $::env(STAGE_DIR)/skew.rpt
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
