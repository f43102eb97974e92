set_thread_count $::env(READING_THREADS)
source $::env(FLOW_DIR)/corners.tcl
set route $::env(READING_ROUTE)
set out $::env(READING_OUT)
set mode $::env(READING_MODE)
set endpoints $out/hold_endpoints_$mode.txt
foreach file [list $route/$::env(DESIGN).odb $route/shift.spef $endpoints] {
  if {![file exists $file]} {
    error "hold reading: missing $file"
  }
}
read_db $route/$::env(DESIGN).odb
set ::clock_tree_built 1
if {$mode eq "func"} {
  read_sdc $::env(SDC_FUNC)
} else {
  read_sdc $::env(SDC_SHIFT)
}
source $::env(PLATFORM_DIR)/setRC.tcl

# the shift stage's extraction is the only one made after its hold cells went in, and it serves
# both modes because extraction does not depend on the mode
read_spef $route/shift.spef

# endpoints behind the route stage's hold cells
set handle [open $endpoints]
set names [split [string trim [read $handle]] "\n"]
close $handle
set pins {}
foreach name $names {
  set pattern [string map {[ \\[ ] \\]} $name]
  set pin [get_pins -quiet $pattern]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $pattern]
  }
  if {[llength $pin] != 1} {
    error "hold reading: [llength $pin] pins for endpoint $name"
  }
  lappend pins $pin
}
puts "hold reading: [llength $pins] endpoints"
report_checks -path_delay min -corner FF -to $pins -group_path_count [llength $pins] -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1 > $out/hold_paths_$mode.rpt

# worst hold paths of the layout, and push bank 0's write data
report_checks -path_delay min -corner FF -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $out/hold_worst_$mode.rpt
report_worst_slack -min -digits 1
if {$mode eq "func"} {
  report_checks -path_delay min -corner FF -to [get_pins {u_push_path.g_bank\[0\].u_bank.u_macro/wd_in*}] \
    -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/hold_bank0.rpt
}
