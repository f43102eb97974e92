# the block's mean port-register latency of core_clk at a corner, from its views' report
proc port_latency {corner} {
  set file [open $::env(TRIAL_VIEWS)/reports/port_latency_$corner.txt]
  set text [read $file]
  close $file
  if {![regexp -line {^core_clk\s+\d+\s+[-0-9.]+\s+([-0-9.]+)\s} $text -> mean]} {
    error "clock offset: no core_clk row in the port latency report of $corner"
  }
  return $mean
}

# Clock arrival midway between early and late, as the block counts its port-register latency,
# at a copy's core_clk pin and at its stand-ins, for one scene (corner).
proc rise_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock offset: no rising core_clk arrival at $pin\n$text"
  }
  expr {($early + $late) / 2.0}
}

# {pin mean min max} in ps
proc copy_clock {copy scene} {
  set block [ord::get_db_block]
  set pin [rise_arrival u_port$copy/core_clk $scene]
  set times {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match "p${copy}_launch_*" $name] || [string match "p${copy}_cap_*" $name]} {
      lappend times [rise_arrival $name/CLK $scene]
    }
  }
  if {![llength $times]} {
    error "clock offset: copy $copy has no stand-ins"
  }
  list $pin [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

proc report_copy_clocks {scene} {
  set target [port_latency $scene]
  foreach copy {0 1} {
    lassign [copy_clock $copy $scene] pin mean low high
    puts [format "clock offset %s u_port%d: pin %.1f, stand-ins mean %.1f (min %.1f, max %.1f), offset mean %.1f min %.1f max %.1f, target %.1f ps" \
      $scene $copy $pin $mean $low $high [expr {$mean - $pin}] [expr {$low - $pin}] [expr {$high - $pin}] $target]
  }
}

# the buffer that the tree of a copy's stand-ins hangs from
proc stand_in_root {copy} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^p${copy}_clock_root\\d*\$" [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "clock offset: [llength $found] stand-in roots for copy $copy"
  }
  return [lindex $found 0]
}
