set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/libraries.tcl
read_def $::env(DEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# a routed layout is timed on its extracted wires, which the timer sees once read back as SPEF;
# placement estimates put the platform's clock wire resistance, near three times what M5 has, on
# every leaf of the tree
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
file mkdir $::env(REPORT_DIR)
if {$routed} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$::env(EXTRACT_ARGS)
  write_spef $::env(REPORT_DIR)/$::env(CORNER).spef
  read_spef $::env(REPORT_DIR)/$::env(CORNER).spef
  puts "note  parasitics: extracted from the routed wires"
} else {
  estimate_parasitics -placement
  puts "note  parasitics: estimated from placement"
}

set corner $::env(CORNER)
set failures 0
file mkdir $::env(REPORT_DIR)

# the plan's port-register skew limit (Clocks and modes): 5% of the clock's period or 30 ps from
# the mean of that clock's port registers, whichever is larger
set skew_share 0.05
set skew_floor_ps 30.0

proc result {name ok text} {
  puts "[expr {$ok ? "pass" : "FAIL"}]  $name: $text"
  if {!$ok} {
    incr ::failures
  }
}

# registers of a set of pins, as their clock pins
proc register_clock_pins {pins} {
  set clock_pins {}
  foreach pin $pins {
    set inst [get_cells -of_objects $pin]
    foreach clock_pin [get_pins -of_objects $inst -filter "is_register_clock"] {
      dict set clock_pins [get_full_name $clock_pin] $clock_pin
    }
  }
  return [dict values $clock_pins]
}

# a built tree leaves no register clock pin on a clock port's own net
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set block [ord::get_db_block]
foreach port_name $clock_ports {
  set net [[$block findBTerm $port_name] getNet]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      incr sinks
    }
  }
  result "clock tree $port_name" [expr {$sinks == 0}] "$sinks register clock pins on the port's own net"
}
if {$failures} {
  puts "$failures failed"
  exit 1
}

proc timed {object} {
  set slack [get_property $object slack_max]
  expr {[string is double -strict $slack] && abs($slack) < 1e9}
}

# port registers: the registers that an input reaches, and those that drive an output, on timed paths
set rows {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  if {[get_property $port direction] eq "input"} {
    set pins [lmap pin [get_fanout -from $port -endpoints_only -flat] {expr {[timed $pin] ? $pin : [continue]}}]
  } elseif {[timed $port]} {
    set pins [get_fanin -to $port -startpoints_only -flat]
  } else {
    set pins {}
  }
  foreach clock_pin [register_clock_pins $pins] {
    set clocks [get_property $clock_pin clocks]
    if {[llength $clocks] != 1} continue
    set arrival [get_property $clock_pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      result "arrival $name" 0 "no clock arrival at [get_full_name $clock_pin]"
      continue
    }
    lappend rows [list $name [get_full_name $clocks] $arrival]
  }
}
result "port registers $corner" [expr {[llength $rows] > 0}] "[llength $rows] port register arrivals found"

# mean arrival by clock, and each port's first and last register against it
set table [open $::env(REPORT_DIR)/port_skew_$corner.txt w]
puts $table [format "%-28s %-9s %9s %10s %10s %10s %10s %9s  %s" \
  port clock registers first_ps last_ps mean_ps offset_ps limit_ps result]
foreach clock [all_clocks] {
  set clock_name [get_full_name $clock]
  set arrivals [lmap row $rows {expr {[lindex $row 1] eq $clock_name ? [lindex $row 2] : [continue]}}]
  if {[llength $arrivals] == 0} continue
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  set limit [expr {max($skew_share * [get_property $clock period], $skew_floor_ps)}]

  set ports [dict create]
  foreach row $rows {
    lassign $row port row_clock arrival
    if {$row_clock eq $clock_name} {
      dict lappend ports $port $arrival
    }
  }
  set worst 0.0
  set worst_port ""
  set misses 0
  dict for {port values} $ports {
    set first [tcl::mathfunc::min {*}$values]
    set last [tcl::mathfunc::max {*}$values]
    set offset [expr {max(abs($first - $mean), abs($last - $mean))}]
    set ok [expr {$offset <= $limit}]
    if {!$ok} {
      incr misses
    }
    if {$offset > $worst} {
      set worst $offset
      set worst_port $port
    }
    puts $table [format "%-28s %-9s %9d %10.1f %10.1f %10.1f %10.1f %9.1f  %s" \
      $port $clock_name [llength $values] $first $last $mean $offset $limit [expr {$ok ? "pass" : "FAIL"}]]
  }
  result "port skew $corner $clock_name" [expr {$misses == 0}] \
    "insertion [format %.1f $mean] ps, worst offset [format %.1f $worst] ps at $worst_port, limit [format %.1f $limit] ps, [dict size $ports] ports, $misses over"
}
close $table

puts "$failures failed"
exit [expr {$failures ? 1 : 0}]
