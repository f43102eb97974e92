read_liberty $::env(LIBERTY)
set cells [get_lib_cells */$::env(DESIGN)]
if {[llength $cells] != 1} {
  error "readback: [llength $cells] cells named $::env(DESIGN) in $::env(LIBERTY)"
}

set roles [dict create]
foreach arc [lindex [get_timing_edges -of_objects $cells] 0] {
  dict incr roles [$arc role]
}
set counts [join [lmap {role count} $roles {string cat $count " " $role}] ", "]
puts "readback: [get_full_name $cells], [llength [get_lib_pins -of_objects $cells]] pins, arcs $counts"
foreach role {setup hold {Reg Clk to Q} {max clock tree path} {min clock tree path}} {
  if {![dict exists $roles $role]} {
    error "readback: no $role arc in $::env(LIBERTY)"
  }
}

# a top that places the model once, with the block's ports taken from its netlist, so that paths
# through the arcs are timed
set netlist [open $::env(NETLIST)]
set text [read $netlist]
close $netlist
set header [string range $text [string first "module $::env(DESIGN)" $text] [string first "endmodule" $text]]
set ports {}
set declarations {}
foreach {line direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\w+);} $header] {
  lappend ports $name
  lappend declarations "  $direction $range $name;"
}
if {[llength $ports] == 0} {
  error "readback: no port found in $::env(NETLIST)"
}
set top [open $::env(WRAPPER) w]
puts $top "module readback_top ([join $ports {, }]);"
puts $top [join $declarations \n]
puts $top "  $::env(DESIGN) block ([join [lmap port $ports {string cat .$port ($port)}] {, }]);"
puts $top "endmodule"
close $top

read_verilog $::env(WRAPPER)
link_design readback_top
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set data_inputs [lmap port [all_inputs] {expr {[get_full_name $port] in {core_clk hclk} ? [continue] : $port}}]
set_input_delay 0 -clock core_clk $data_inputs
set_output_delay 0 -clock core_clk [all_outputs]

report_checks -path_delay max -from [get_ports $::env(READBACK_INPUT)] -format full_clock_expanded -digits 1
report_checks -path_delay min -from [get_ports $::env(READBACK_INPUT)] -format full_clock_expanded -digits 1
report_checks -path_delay max -to [get_ports $::env(READBACK_OUTPUT)] -format full_clock_expanded -digits 1

# both paths must be timed through the model, or it was not read as a timing view
foreach object [list [get_pins block/$::env(READBACK_INPUT)] [get_ports $::env(READBACK_OUTPUT)]] {
  set slack [get_property $object slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e9} {
    error "readback: no timed path through [get_full_name $object]"
  }
}
