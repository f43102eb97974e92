set_thread_count $::env(THREADS)

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)

# registers stay as written so that sign-off pairs them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach parameter $::env(SYNTH_PARAMETERS) {
  read_rtl -parameter $parameter
}
read_rtl -top $::env(DESIGN) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

# the instantiated ICG cells are kept even where an enable is constant
set gates [get_cells -hierarchical -quiet -filter "ref_name == ICGx1_ASAP7_75t_R"]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -stages $::env(STAGE_DIR)/stages
report_results > $::env(STAGE_DIR)/results.rpt
report_cell_usage -flat > $::env(STAGE_DIR)/cells.rpt
report_design_area > $::env(STAGE_DIR)/area.rpt
report_checks -path_count 20 > $::env(STAGE_DIR)/checks.rpt
write_netlist $::env(STAGE_DIR)/$::env(DESIGN).v
