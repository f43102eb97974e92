set corner $::env(TRIAL_CORNER)
set mode $::env(TRIAL_MODE)
set views $::env(TRIAL_VIEWS)
set out $::env(TRIAL_OUT)
set copies [expr {$mode eq "block" ? {} : {u_port0 u_port1}}]
set failures {}
file mkdir [file dirname $out]
sta::set_thread_count $::env(TRIAL_THREADS)
set start_time [clock seconds]

proc elapsed {} {
  return "[expr {[clock seconds] - $::start_time}] s"
}

# libraries of the corner
suppress_msg 1212
foreach lib $::env(TRIAL_LIBS) {
  read_liberty $lib
}
if {$mode eq "model"} {
  set model_lib $views/peafowl_smbd_$corner.lib
  if {[info exists ::env(TRIAL_MODEL)] && $::env(TRIAL_MODEL) ne ""} {
    set model_lib $::env(TRIAL_MODEL)
  }
  puts "trial_timing: model $model_lib"
  read_liberty $model_lib
} elseif {$mode in {flat block}} {
  read_verilog $views/peafowl_smbd.v
} else {
  error "trial_timing: TRIAL_MODE is $mode, not model, flat or block"
}

# netlists and parasitics
if {$mode eq "block"} {
  link_design peafowl_smbd
  read_spef $views/peafowl_smbd_$corner.spef
} else {
  read_verilog $::env(TRIAL_NETLIST)
  link_design peafowl_nic_trial
  if {$::env(TRIAL_SPEF) ne ""} {
    read_spef $::env(TRIAL_SPEF)
  } else {
    lappend failures "no parasitics given for the top's nets"
  }
}
if {$mode eq "flat"} {
  foreach copy $copies {
    read_spef -path $copy $views/peafowl_smbd_$corner.spef
  }
}
puts "trial_timing: design read in [elapsed]"

# constraints
set ::trial_corner $corner
set ::clock_tree_built 1
if {$mode ne "block" && ![file readable $views/peafowl_smbd_top.sdc]} {
  error "trial_timing: $views/peafowl_smbd_top.sdc is missing, and the trial's constraints source it"
}
read_sdc $::env(TRIAL_SDC)
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    lappend failures "clock [get_name $clock] is not propagated"
  }
}

proc save_report {file command} {
  sta::with_output_to_variable text $command
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
  return $text
}

proc has_load {pin} {
  set found 0
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_load] && ![$other is_hierarchical]} {
      set found 1
    }
  }
  $iterator finish
  return $found
}

# parasitics: a driver of a net without loads has nothing to annotate, every other one needs them in full
set annotation [save_report $out.annotation.rpt {report_parasitic_annotation -report_unannotated}]
set section ""
set counted 0
set unannotated 0
set partial 0
set unloaded 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
    incr counted
    continue
  }
  if {![regexp {^ (\S+)$} $line -> name]} continue
  if {$section eq "unannotated"} {
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [sta::get_port_pin [get_ports $name]]
    }
    if {[has_load $driver]} {
      incr unannotated
    } else {
      incr unloaded
    }
  } elseif {$section eq "partially unannotated"} {
    incr partial
  }
}
puts "trial_timing: parasitics missing on $unannotated loaded drivers and in part on $partial,\
  $unloaded drivers without a load"
if {$counted != 2} {
  lappend failures "the annotation report has no count of unannotated and partially annotated drivers"
} elseif {$unannotated + $partial > 0} {
  lappend failures "[expr {$unannotated + $partial}] drivers without full parasitics ($out.annotation.rpt)"
}

set setup_report [save_report $out.check_setup.rpt {check_setup -verbose}]
puts -nonewline $setup_report
puts "trial_timing: constraints checked in [elapsed]"

# boundary pins: every signal pin of both copies but the clocks
set block_pins {}
foreach copy $copies {
  foreach pin [get_pins $copy/*] {
    set name [get_full_name $pin]
    if {[regexp {/(core_clk|hclk)$} $name]} continue
    lappend block_pins [list $name [get_property $pin direction] $pin]
  }
}
if {$mode eq "block"} {
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {core_clk hclk}} continue
    lappend block_pins [list $name [get_property $port direction] [sta::get_port_pin $port]]
  }
}
set block_pins [lsort -dictionary -index 0 $block_pins]
puts "trial_timing: [llength $block_pins] boundary pins"
if {[llength $block_pins] == 0} {
  lappend failures "no boundary pin found"
}

# The search for the worst path through a pin is limited to the endpoints of its fanout, because
# -through alone visits every endpoint of the flat design (a second a pin). The fanout starts at
# the pin's loads inside the copy for an input and outside it for an output.
proc boundary_loads {pin direction} {
  if {[$pin is_top_level_port] && $direction eq "output"} {
    return [list $pin]
  }
  set copy [lindex [split [get_full_name $pin] /] 0]
  set loads {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {![$other is_load] || [$other is_hierarchical]} continue
    set inside [expr {[$pin is_top_level_port] || [string match $copy/* [get_full_name $other]]}]
    if {$inside == ($direction eq "input")} {
      lappend loads $other
    }
  }
  $iterator finish
  return $loads
}

proc fanout_ends {starts} {
  set queue {}
  foreach pin $starts {
    lappend queue {*}[$pin vertices]
  }
  array set seen {}
  set ends {}
  while {[llength $queue]} {
    set next {}
    foreach vertex $queue {
      set pin [$vertex pin]
      if {[info exists seen($pin)]} continue
      set seen($pin) 1
      set forward 0
      set iterator [$vertex out_edge_iterator]
      while {[$iterator has_next]} {
        set edge [$iterator next]
        if {[sta::timing_role_is_check [$edge role]]} continue
        incr forward
        lappend next [$edge to]
      }
      $iterator finish

      # an asynchronous reset pin has its recovery check and also arcs on to the register's output
      set checked 0
      set iterator [$vertex in_edge_iterator]
      while {[$iterator has_next]} {
        if {[sta::timing_role_is_check [[$iterator next] role]]} {
          set checked 1
        }
      }
      $iterator finish
      if {!$forward || $checked} {
        lappend ends $pin
      }
    }
    set queue $next
  }
  return $ends
}

proc clock_name {clock} {
  if {$clock eq "NULL" || $clock eq ""} {
    return "-"
  }
  return [get_name $clock]
}

proc is_constant {pin} {
  return [expr {[sta::pin_sim_logic_value $pin] in {0 1}}]
}

proc has_setup_check {pin} {
  foreach edge [get_timing_edges -to $pin] {
    if {[$edge role] eq "setup"} {
      return 1
    }
  }
  return 0
}

proc has_cell_arcs {pin} {
  foreach edge [concat [get_timing_edges -to $pin] [get_timing_edges -from $pin]] {
    if {[$edge role] ne "wire"} {
      return 1
    }
  }
  return 0
}

# Derates, read off the paths: each arc's increment against its own delay, and each check's margin
# against its check arc. The block's cells and nets carry 5% (10% on the SRAMs), as do the top's.
# The timing model's clock-to-output arcs are data arcs and take the block's 5%, while its setup
# and hold arcs already hold the block's derates and take none.
proc arc_class {from to} {
  set inside [expr {$::mode eq "block" || [regexp {^u_port[01]/.+/} [get_full_name $to]]}]
  if {[$from is_top_level_port] || [$to is_top_level_port]} {
    return [expr {$inside ? "block net" : "top net"}]
  }
  set instance [$to instance]
  if {[get_full_name [$from instance]] ne [get_full_name $instance]} {
    return [expr {$inside ? "block net" : "top net"}]
  }
  set cell [get_property $instance ref_name]
  if {$cell eq "peafowl_smbd"} {
    return "model data"
  }
  if {[string match fake* $cell]} {
    return "sram"
  }
  return [expr {$inside ? "block cell" : "top cell"}]
}

array set expected {
  max {"top cell" 1.05 "top net" 1.05 "block cell" 1.05 "block net" 1.05 sram 1.10 "model data" 1.05}
  min {"top cell" 0.95 "top net" 0.95 "block cell" 0.95 "block net" 0.95 sram 0.90 "model data" 0.95}
}
array set arcs_read {}
array set arcs_off {}

proc count_arc {class matched message} {
  global arcs_read arcs_off
  incr arcs_read($class)
  if {!$matched} {
    incr arcs_off($class)
    if {$arcs_off($class) <= 3} {
      puts "trial_timing: $class $message"
    }
  }
}

proc check_derates {path_end delay start_clock} {
  global expected

  # pins and arrivals first, because a later query can start a search that frees the path
  set steps {}
  foreach point [get_property $path_end points] {
    lappend steps [get_property $point pin] [get_property $point arrival]
  }
  set margin ""
  set clock_pin ""
  if {[$path_end is_check]} {
    set margin [expr {[$path_end margin] * 1e12}]
    set clock_pin [get_property $path_end endpoint_clock_pin]
  }

  # the data path begins behind the launching clock-to-output arc, which is added from its clock pin
  set first_pin [lindex $steps 0]
  foreach edge [get_timing_edges -to $first_pin] {
    set from [get_property $edge from_pin]
    if {[$edge role] eq "Reg Clk to Q" && $start_clock in [lmap clock [get_property $from clocks] {get_name $clock}]} {
      set steps [linsert $steps 0 $from [get_property $from arrival_${delay}_rise]]
      break
    }
  }

  foreach {from from_arrival} [lrange $steps 0 end-2] {to arrival} [lrange $steps 2 end] {
    set edges [get_timing_edges -from $from -to $to]
    if {![llength $edges]} continue
    set class [arc_class $from $to]
    set increment [expr {$arrival - $from_arrival}]
    set factor [dict get $expected($delay) $class]
    set matched [expr {abs($increment) < 0.05}]
    foreach edge $edges {
      foreach transition {rise fall} {
        if {abs($increment - $factor * [get_property $edge delay_${delay}_$transition]) < 0.02} {
          set matched 1
        }
      }
    }
    count_arc $class $matched "arc [get_full_name $from] -> [get_full_name $to] takes $increment ps,\
      not $factor times its delay"
  }

  # no check arc carries a derate, in the model or in the cells
  if {$margin ne "" && $clock_pin ne "NULL"} {
    set endpoint [lindex $steps end-1]
    set role [expr {$delay eq "max" ? "setup" : "hold"}]
    set class "[lindex [arc_class $clock_pin $endpoint] 0] check"
    set matched 0
    set found 0
    foreach edge [get_timing_edges -from $clock_pin -to $endpoint] {
      if {[$edge role] ne $role} continue
      incr found
      foreach transition {rise fall} {
        if {abs($margin - [get_property $edge delay_${delay}_$transition]) < 0.02} {
          set matched 1
        }
      }
    }
    if {$found} {
      count_arc $class $matched "$role check at [get_full_name $endpoint] takes $margin ps, not its arc's value"
    }
  }
}

# The model's clock tree path arcs are no edges of the timing graph, so no arc of the model is
# timed as a clock arc and its clock derate acts on nothing. An arc of any other kind would need
# a derate class of its own.
if {$mode eq "model"} {
  set roles [dict create]
  foreach copy $copies {
    foreach pin [get_pins $copy/*] {
      foreach edge [get_timing_edges -from $pin] {
        if {[$edge role] ne "wire"} {
          dict incr roles [$edge role]
        }
      }
    }
  }
  puts "trial_timing: model arcs by role: $roles"
  foreach role [dict keys $roles] {
    if {$role ni {"Reg Clk to Q" setup hold width period}} {
      lappend failures "model arcs of role $role, which the derate check does not read"
    }
  }
}

proc path_rows {check name direction path_ends} {
  set rows {}
  foreach path_end $path_ends {
    set constraint [expr {[$path_end is_path_delay] ? "max_delay" : [$path_end is_output_delay] ? "output_delay" : "check"}]
    lappend rows [list $check $name $direction \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
      [clock_name [get_property $path_end startpoint_clock]] [clock_name [get_property $path_end endpoint_clock]] \
      $constraint [format %.3f [get_property $path_end slack]] \
      [format %.3f [expr {[$path_end data_arrival_time] * 1e12}]] \
      [format %.3f [expr {[$path_end data_required_time] * 1e12}]] \
      [expr {[$path_end is_check] ? [format %.3f [expr {[$path_end margin] * 1e12}]] : "-"}]]
  }
  return $rows
}

# worst setup and hold path through each boundary pin
set table [open $out.csv w]
puts $table "# generated by scripts/trial_timing.tcl: $mode timing at $corner"
puts $table "check,pin,direction,startpoint,endpoint,start_clock,end_clock,constraint,slack_ps,arrival_ps,required_ps,margin_ps"
set untimed {}
set unconstrained {}
set excepted {}
set index 0
foreach entry $block_pins {
  lassign $entry name direction pin
  incr index
  set ends [fanout_ends [boundary_loads $pin $direction]]
  foreach {check delay} {setup max hold min} {
    set path_ends {}
    if {[llength $ends]} {
      set path_ends [find_timing_paths -through $pin -to $ends -path_delay $delay -sort_by_slack]
    }
    if {[llength $path_ends] == 0} {
      # a setup path that is unconstrained, other than from a constant, is a hole in the constraints
      set constraint untimed
      if {$check eq "setup" && [llength $ends]} {
        foreach path_end [find_timing_paths -unconstrained -through $pin -to $ends -path_delay max] {
          set source [get_full_name [get_property $path_end startpoint]]
          set sink [get_full_name [get_property $path_end endpoint]]
          # the model holds no arc for a pin that the block leaves unused or drives with a constant
          if {![$path_end is_unconstrained] || [is_constant [get_property $path_end startpoint]]
              || ($mode eq "model" && ![has_cell_arcs $pin])} continue
          # a clocked start and a checked end can only be parted by an exception of the constraints
          set start_clock [clock_name [get_property $path_end startpoint_clock]]
          if {$start_clock ne "-" && [has_setup_check [get_property $path_end endpoint]]} {
            lappend excepted "$name from $source ($start_clock) to $sink"
            continue
          }
          set constraint unconstrained
          lappend unconstrained "$name from $source to $sink"
        }
      }
      puts $table "$check,$name,$direction,-,-,-,-,$constraint,-,-,-,-"
      lappend untimed "$check $name"
      continue
    }
    if {$mode ne "block"} {
      set path_ends [lrange $path_ends 0 0]
    }
    set rows [path_rows $check $name $direction $path_ends]

    # the path end is freed by the next search, so derates are read at once, on every sixth pin
    if {$index % 6 == 1} {
      set path_end [lindex $path_ends 0]
      check_derates $path_end $delay [clock_name [get_property $path_end startpoint_clock]]
    }

    # The block alone keeps the worst path of each pair of launch and capture clocks, to find
    # the crossings. Path groups follow the capture clock, so an output is searched once more
    # from each launch clock.
    if {$mode eq "block" && $direction eq "output"} {
      foreach clock [all_clocks] {
        lappend rows {*}[path_rows $check $name $direction \
          [find_timing_paths -from $clock -through $pin -to $ends -path_delay $delay]]
      }
    }
    set pairs {}
    foreach row $rows {
      set pair [lrange $row 5 6]
      if {$pair in $pairs} continue
      lappend pairs $pair
      puts $table [join $row ,]
    }
  }
}
close $table

# full reports of chosen pins, to read a model path beside its flat path
if {[info exists ::env(TRIAL_REPORT_PINS)] && $::env(TRIAL_REPORT_PINS) ne ""} {
  file delete $out.paths.rpt
  foreach name $::env(TRIAL_REPORT_PINS) {
    set pin [get_pins $name]
    set ends [fanout_ends [boundary_loads $pin [get_property $pin direction]]]
    foreach delay {max min} {
      report_checks -through $pin -to $ends -path_delay $delay -format full_clock_expanded \
        -fields {slew cap input_pin fanout} -digits 2 >> $out.paths.rpt
    }
  }
}
puts "trial_timing: [llength $untimed] of [expr {2 * [llength $block_pins]}] pin checks untimed, in [elapsed]"
foreach path $excepted {
  puts "trial_timing: setup path cut by an exception through $path"
}
foreach path [lrange $unconstrained 0 19] {
  puts "trial_timing: unconstrained setup path through $path"
}
if {[llength $unconstrained]} {
  lappend failures "[llength $unconstrained] boundary pins with an unconstrained setup path"
}

foreach class [lsort [array names arcs_read]] {
  set off [expr {[info exists arcs_off($class)] ? $arcs_off($class) : 0}]
  puts "trial_timing: derates on $class arcs: $arcs_read($class) read, $off off"
  if {$off > 0} {
    lappend failures "$off $class arcs without the expected derate"
  }
}
set required(model) {"model data" "model check" "top cell" "top net" "top check"}
set required(flat) {"block cell" "block net" "block check" "top cell" "top net" "top check"}
set required(block) {"block cell" "block net" "block check"}
foreach class $required($mode) {
  if {![info exists arcs_read($class)]} {
    lappend failures "no $class arc read for the derate check"
  }
}

foreach failure $failures {
  puts "trial_timing: FAIL $failure"
}
puts "trial_timing: $mode at $corner done in [elapsed]"
if {[llength $failures]} {
  exit 1
}
