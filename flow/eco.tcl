set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(START_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(STAGE_DIR)

proc base_function {master_name} {
  regsub {(x[0-9]+(p[0-9]+)?f?|xp[0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name {} base
  return $base
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the frozen cells as they stand, to count and lock against
remove_fillers
set frozen [dict create]
foreach inst [$block getInsts] {
  dict set frozen [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# edit list
set cells [dict create]
set order {}
set connections {}
set sinks {}
set ports {}
set registers {}
set removed {}
set dead {}
set edits [open $::env(EDIT_LIST)]
while {[gets $edits line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set words [split $line " "]
  switch -- [lindex $words 0] {
    cell {
      lassign $words - name master function
      dict set cells $name [list $master $function]
      lappend order $name
    }
    input - output {
      lappend connections [lrange $words 0 end]
    }
    sink {
      lappend sinks [lrange $words 1 end]
    }
    port {
      lappend ports [lrange $words 1 end]
    }
    register {
      lassign $words - name master sibling
      lappend registers [list $name $master $sibling]
    }
    remove {
      lappend removed [lindex $words 1]
    }
    dead {
      lappend dead [lindex $words 1]
    }
    default {
      error "eco: edit list line not understood: $line"
    }
  }
}
close $edits

# nets named by the edit list: new ones by name, frozen ones by their driver, since repair renamed
# many nets of the synthesized netlist; of the frozen alternatives the first found in the database
# serves, behind a new inverter where it carries the complement
set new_nets [dict create]
set inverter_of [dict create]
set added [dict create]
proc new_net {name} {
  global block new_nets
  if {![dict exists $new_nets $name]} {
    dict set new_nets $name [odb::dbNet_create $block $name]
  }
  return [dict get $new_nets $name]
}

proc frozen_net {kind argument pin} {
  global block
  if {$kind eq "port"} {
    set bterm [$block findBTerm $argument]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      return "NULL"
    }
    set net [$bterm getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 1 && [string match port_* [[[lindex $loads 0] getInst] getName]]} {
      foreach iterm [[[lindex $loads 0] getInst] getITerms] {
        if {[$iterm isOutputSignal]} {
          return [$iterm getNet]
        }
      }
    }
    return $net
  }
  set inst [$block findInst $argument]
  if {$inst eq "NULL"} {
    return "NULL"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return "NULL"
  }
  return [$iterm getNet]
}

proc edit_net {words} {
  global block db new_nets inverter_of added
  set kind [lindex $words 0]
  if {$kind eq "new"} {
    return [new_net [lindex $words 1]]
  }
  if {$kind eq "tie"} {
    set value [lindex $words 1]
    set master [$db findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
    set name "eco_tie_[dict size $new_nets]"
    set tie [odb::dbInst_create $block $master $name]
    dict set added $name 1
    set net [new_net ${name}_net]
    [$tie findITerm [expr {$value ? "H" : "L"}]] connect $net
    return $net
  }
  set index 0
  while {$index < [llength $words]} {
    set kind [lindex $words $index]
    set argument [lindex $words [expr {$index + 1}]]
    set pin ""
    if {[string match *driver $kind]} {
      set pin [lindex $words [expr {$index + 2}]]
      incr index 3
    } elseif {[string match *port $kind]} {
      incr index 2
    } else {
      error "eco: reference $words not understood"
    }
    set net [frozen_net [string map {invert_ ""} $kind] $argument $pin]
    if {$net eq "NULL"} continue
    if {![string match invert_* $kind]} {
      return $net
    }
    set source [$net getName]
    if {![dict exists $inverter_of $source]} {
      set name "eco_inverse_[dict size $inverter_of]"
      set inst [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] $name]
      if {$pin ne ""} {
        $inst setLocation {*}[[$block findInst $argument] getLocation]
      } else {
        set box [[lindex [[$block findBTerm $argument] getBPins] 0] getBBox]
        $inst setLocation [$box xMin] [$box yMin]
      }
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect [new_net ${name}_y]
      dict set inverter_of $source ${name}_y
      dict set added $name 1
    }
    return [new_net [dict get $inverter_of $source]]
  }
  error "eco: none of $words is in the database"
}

# wanted place of each new cell: the mean of the frozen cells it connects to, then of its new
# neighbours for the cells that touch only new ones
set anchors [dict create]
set neighbours [dict create]
set loads_of [dict create]
foreach sink $sinks {
  lassign $sink inst_name pin kind name
  if {$kind eq "new"} {
    dict lappend loads_of $name [centre [$block findInst $inst_name]]
  }
}
foreach connection $connections {
  lassign $connection direction name pin kind reference
  if {[string match *driver $kind]} {
    set inst [$block findInst $reference]
    if {$inst ne "NULL"} {
      dict lappend anchors $name [centre $inst]
    }
  } elseif {$kind eq "new"} {
    dict lappend neighbours $name $reference
    if {$direction eq "output" && [dict exists $loads_of $reference]} {
      foreach point [dict get $loads_of $reference] {
        dict lappend anchors $name $point
      }
    }
  }
}
set place [dict create]
foreach name $order {
  if {[dict exists $anchors $name]} {
    set sum_x 0
    set sum_y 0
    set points [dict get $anchors $name]
    foreach point $points {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    dict set place $name [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  }
}
for {set round 0} {$round < 20} {incr round} {
  foreach name $order {
    if {[dict exists $anchors $name] || ![dict exists $neighbours $name]} continue
    set points {}
    foreach net_name [dict get $neighbours $name] {
      foreach connection $connections {
        if {[lindex $connection 4] ne $net_name} continue
        set other [lindex $connection 1]
        if {$other ne $name && [dict exists $place $other]} {
          lappend points [dict get $place $other]
        }
      }
    }
    if {[llength $points]} {
      set sum_x 0
      set sum_y 0
      foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
      }
      dict set place $name [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    }
  }
}
foreach name $order {
  if {![dict exists $place $name]} {
    error "eco: no place found for $name, which connects to nothing placed"
  }
}

# free spares of the cluster beside the credit check, by function: a spare is free while its output
# drives nothing; the array's spare_g* cells are left for metal-only changes
set spares [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_cc_* $name] || [string match spare_cc_tie_* $name]} continue
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set free 0
    }
  }
  if {$free} {
    dict lappend spares [base_function [[$inst getMaster] getName]] $inst
  }
}
# the spares stand in a block of about 14 by 7 um beside the credit check
set spare_radius [expr {25 * $dbu}]

# each new cell onto the nearest free spare of its function within reach, else a new cell in place
set instance_of [dict create]
set mapped [dict create]
foreach name $order {
  lassign [dict get $cells $name] master_name function
  lassign [dict get $place $name] x y
  set best ""
  set best_distance $spare_radius
  if {[dict exists $spares $function]} {
    foreach spare [dict get $spares $function] {
      lassign [centre $spare] spare_x spare_y
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      if {$distance <= $best_distance} {
        set best $spare
        set best_distance $distance
      }
    }
  }
  if {$best ne ""} {
    dict set spares $function [lsearch -all -inline -not -exact [dict get $spares $function] $best]
    $best setDoNotTouch 0
    foreach iterm [$best getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
      }
    }
    dict set instance_of $name $best
    dict set mapped [$best getName] 1
    continue
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  dict set instance_of $name $inst
  dict set added $name 1
}

# new registers, on a spare flop where one is free, clocked from a leaf of the same clock
foreach register $registers {
  lassign $register name master_name sibling
  set sibling_inst [$block findInst $sibling]
  if {$sibling_inst eq "NULL"} {
    error "eco: register $sibling is not in the database"
  }
  set clock_net [[$sibling_inst findITerm CLK] getNet]
  lassign [centre $sibling_inst] x y
  set inst ""
  if {[dict exists $spares DFFHQN] && [llength [dict get $spares DFFHQN]]} {
    set inst [lindex [dict get $spares DFFHQN] 0]
    dict set spares DFFHQN [lrange [dict get $spares DFFHQN] 1 end]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
      }
    }
    dict set mapped [$inst getName] 1
  } else {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master "eco_[regsub -all {[^A-Za-z0-9_.]} $name _]"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set added [$inst getName] 1
  }
  [$inst findITerm CLK] connect $clock_net
  dict set instance_of $name $inst
}

# connections of the new and mapped cells
set touched [dict create]
foreach connection $connections {
  lassign $connection direction name pin
  set inst [dict get $instance_of $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [[$inst getMaster] getName] has no pin $pin"
  }
  set net [edit_net [lrange $connection 3 end]]
  $iterm connect $net
  dict set touched [$net getName] 1
}

# changed register inputs and output ports; the nets they leave are swept below
set left {}
foreach sink $sinks {
  lassign $sink inst_name pin
  set inst [expr {[dict exists $instance_of $inst_name] ? [dict get $instance_of $inst_name] : [$block findInst $inst_name]}]
  if {$inst eq "NULL"} {
    error "eco: $inst_name is not in the database"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set net [edit_net [lrange $sink 2 end]]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend left [$old getName]
    dict set touched [$old getName] 1
  }
  $iterm connect $net
  dict set touched [$net getName] 1
}
foreach port $ports {
  set bterm [$block findBTerm [lindex $port 0]]
  set net [edit_net [lrange $port 1 end]]
  set old [$bterm getNet]
  set target $bterm
  foreach iterm [$old getITerms] {
    if {[string match port_* [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
      set target $iterm
    }
  }
  set old [$target getNet]
  $target disconnect
  $target connect $net
  lappend left [$old getName]
  dict set touched [$old getName] 1
  dict set touched [$net getName] 1
}
foreach name $removed {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend left [[$iterm getNet] getName]
    }
  }
  odb::dbInst_destroy $inst
}

# sweep: a frozen cell whose outputs feed nothing any more goes, and so on back along its inputs;
# this takes the buffers that repair put on the old cones as well
set swept {}
while {[llength $left]} {
  set net [$block findNet [lindex $left end]]
  set left [lrange $left 0 end-1]
  if {$net eq "NULL"} continue
  set driver ""
  set loaded 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      set loaded 1
    }
  }
  if {$loaded || [llength [$net getBTerms]] || $driver eq ""} continue
  set master [$driver getMaster]
  if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]] || [string match spare_* [$driver getName]]
      || [string match port_* [$driver getName]] || [$driver isDoNotTouch]} continue
  set outputs_free 1
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      set outputs_free 0
    }
  }
  if {!$outputs_free} continue
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set input_net [$iterm getNet]
      if {[$input_net getSigType] eq "SIGNAL"} {
        lappend left [$input_net getName]
        dict set touched [$input_net getName] 1
      }
    }
  }
  lappend swept [$driver getName]
  odb::dbInst_destroy $driver
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}
set unswept [lmap name $dead {expr {[$block findInst $name] ne "NULL" ? $name : [continue]}}]
puts "eco: [dict size $mapped] cells on spares, [dict size $added] cells added, [llength $swept] cells swept\
  ([llength $dead] listed dead, [llength $unswept] of them still driving)"
foreach name [lrange $unswept 0 9] {
  puts "eco: listed dead but still driving: $name"
}

global_connect

# only the cells that are new or were resized move: the others are locked while the rows are
# legalised; then every net on a cell that changed, and every net whose pins changed, loses its wires
proc place_and_unroute {before label} {
  global block mapped touched
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    if {[[$inst getMaster] getName] ne [lindex [dict get $before $name] 0]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && ![dict exists $mapped $name]} {
      lassign [dict get $before $name] master location
      if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location} continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] 1
      }
    }
  }
  set unrouted 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unrouted
    }
  }
  puts "eco: $label: $changed cells new, mapped, moved or resized; wires of $unrouted nets taken off"
}

place_and_unroute $frozen edits
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair on the global routes, as the route stage does, when the new logic misses either check
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0} {
  set touched [dict create]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental

  # repair may change the new and mapped cells and the registers they feed, never another frozen
  # cell: on global routes the signed-off paths read slower than extracted, and repair took them
  # on too, which changed over a thousand cells across the die; dont_touch alone still let it
  # shift cells beside the new logic by a site or two, so they are locked as well
  set held {}
  set held_placed {}
  set sink_names [dict create]
  foreach sink $sinks {
    dict set sink_names [lindex $sink 0] 1
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $frozen $name] || [dict exists $mapped $name] || [dict exists $sink_names $name]} continue
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held_placed $inst
    }
  }
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) {*}$::env(ECO_SETUP_REPAIR_ARGS)
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(ECO_HOLD_REPAIR_ARGS)
  set_dont_use $::env(HOLD_CELLS)
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  foreach inst $held_placed {
    $inst setPlacementStatus PLACED
  }
  place_and_unroute $before repair
  global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# fillers and the final database
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $reports/$::env(DESIGN).odb
write_def $reports/$::env(DESIGN).def
write_verilog -remove_cells $::env(FILL_CELLS) $reports/$::env(DESIGN).v

# routed timing at both corners, on extracted parasitics
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$::env(EXTRACT_ARGS)
write_spef $reports/$::env(DESIGN).spef
read_spef $reports/$::env(DESIGN).spef
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
