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

# late: new cells where no spare of the credit check's cluster is near; metal: the array's and the
# cluster's spares only, and no placed cell, fill or tap changes
set metal [expr {[info exists ::env(ECO_MODE)] && $::env(ECO_MODE) eq "metal"}]

proc base_function {master_name} {
  regsub {(x[0-9]+(p[0-9]+)?f?|xp[0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name {} base
  return $base
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc um {value} {
  format %.2f [expr {$value / double($::dbu)}]
}

# tie nets and the spare gates on them are dont_touch in the spare array
proc reconnect {iterm net} {
  set old [$iterm getNet]
  set held {}
  foreach item [list $old $net [$iterm getInst]] {
    if {$item ne "NULL" && $item ne "" && [$item isDoNotTouch]} {
      $item setDoNotTouch 0
      lappend held $item
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne ""} {
    $iterm connect $net
  }
  foreach item $held {
    $item setDoNotTouch 1
  }
}

# the clock port at the root of a clock net, through the tree's buffers and gates
proc clock_root {net} {
  for {set step 0} {$step < 100 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

# the frozen cells as they stand, to count and lock against
if {!$metal} {
  remove_fillers
}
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
      lassign $words - name master function origin cone
      dict set cells $name [list $master $function $origin $cone]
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
      lassign $words - name master sibling domain
      lappend registers [list $name $master $sibling $domain]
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

# metal: 0 from the TIELO net of the nearest spare group, 1 from the nearest TIEHI spare, which
# then serves every later load as well
set spare_lows {}
set tiehi_nets [dict create]
proc spare_tie {value near} {
  global spares spare_lows tiehi_nets mapped reach
  lassign [expr {$near eq "" ? {0 0} : [centre $near]}] x y
  set best ""
  set best_distance ""
  set candidates $spare_lows
  if {$value} {
    set candidates [dict keys $tiehi_nets]
    if {[dict exists $spares TIEHI]} {
      lappend candidates {*}[dict get $spares TIEHI]
    }
  }
  foreach tie $candidates {
    lassign [centre $tie] tie_x tie_y
    set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $tie
      set best_distance $distance
    }
  }
  if {$best eq "" || ($value && $best_distance > $reach)} {
    puts "eco: stop: no spare TIE[expr {$value ? "HI" : "LO"}] within [um $reach] um of [$near getName]"
    exit 1
  }
  if {!$value} {
    return [[$best findITerm L] getNet]
  }
  if {![dict exists $tiehi_nets $best]} {
    take_spare $best
    set net [new_net "eco_tiehi_[$best getName]"]
    [$best findITerm H] connect $net
    dict set tiehi_nets $best $net
    dict set mapped [$best getName] 1
  }
  return [dict get $tiehi_nets $best]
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

proc edit_net {words {near ""}} {
  global block db new_nets inverter_of added metal
  set kind [lindex $words 0]
  if {$kind eq "new"} {
    return [new_net [lindex $words 1]]
  }
  if {$kind eq "tie" && $metal} {
    return [spare_tie [lindex $words 1] $near]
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
    if {$metal} {
      error "eco: an inverted reference in a metal-only edit list: $words"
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
  if {$kind eq "new" && [$block findInst $inst_name] ne "NULL"} {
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

# free spares by function: a spare is free while its output drives nothing; the late change takes
# only the cluster beside the credit check, so that the array stays whole for metal-only changes
set spares [dict create]
set spare_pattern [expr {$metal ? "spare_*" : "spare_cc_*"}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$metal && [string match spare_* $name] && [base_function [[$inst getMaster] getName]] eq "TIELO"} {
    lappend spare_lows $inst
  }
  if {![string match $spare_pattern $name] || [string match spare_cc_tie_* $name]} continue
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

set instance_of [dict create]
set mapped [dict create]
proc take_spare {spare} {
  global spares
  set function [base_function [[$spare getMaster] getName]]
  dict set spares $function [lsearch -all -inline -not -exact [dict get $spares $function] $spare]
  $spare setDoNotTouch 0
}

proc nearest_spare {function x y {domain ""}} {
  global spares
  set best ""
  set best_distance ""
  if {![dict exists $spares $function]} {
    return {}
  }
  foreach spare [dict get $spares $function] {
    if {$domain ne "" && [clock_root [[$spare findITerm CLK] getNet]] ne $domain} continue
    lassign [centre $spare] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $spare
      set best_distance $distance
    }
  }
  return [expr {$best eq "" ? {} : [list $best $best_distance]}]
}

proc nearest_text {found} {
  if {![llength $found]} {
    return "none free"
  }
  return "nearest free [[lindex $found 0] getName] at [um [lindex $found 1]] um"
}

proc group_of {name} {
  regexp {^(spare_g[0-9]+|spare_cc)_} $name - group
  return $group
}

# metal: each cell onto the nearest free spare of its kind within ECO_SPARE_REACH of its wanted
# place, new registers onto the nearest free spare flop of their clock domain, whose clock pin keeps
# its leaf of the built tree; a cell with none stops the change
set stops {}
set taken {}
set released {}
if {$metal} {
  set reach [expr {round($::env(ECO_SPARE_REACH) * $dbu)}]
  foreach name $order {
    lassign [dict get $cells $name] master_name function origin cone
    lassign [dict get $place $name] x y
    set found [nearest_spare $function $x $y]
    if {![llength $found] || [lindex $found 1] > $reach} {
      lappend stops "eco: stop: cone $cone: no free $function within [um $reach] um of $name, for $origin\
        ([nearest_text $found])"
      continue
    }
    lassign $found spare distance
    take_spare $spare
    foreach iterm [$spare getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend released [[$iterm getNet] getName]
        reconnect $iterm ""
      }
    }
    dict set instance_of $name $spare
    dict set mapped [$spare getName] 1
    lappend taken [list $name $function $origin $cone [$spare getName] [um $distance]]
  }

  foreach register $registers {
    lassign $register name master_name sibling
    set sibling_inst [$block findInst $sibling]
    if {$sibling_inst eq "NULL"} {
      error "eco: register $sibling is not in the database"
    }
    set domain [clock_root [[$sibling_inst findITerm CLK] getNet]]
    if {$domain eq ""} {
      error "eco: the clock of $sibling leads to no clock port"
    }

    # wanted place: the spares of the cells on its data input and output, else its sibling
    set points {}
    set outputs {}
    set inputs {}
    foreach connection $connections {
      if {[lindex $connection 0] eq "output" && [lindex $connection 1] eq $name} {
        lappend outputs [lindex $connection 4]
      }
    }
    foreach sink $sinks {
      if {[lindex $sink 0] eq $name} {
        lappend inputs [lindex $sink 3]
      }
    }
    foreach connection $connections {
      lassign $connection direction cell pin kind reference
      if {[dict exists $instance_of $cell] && (($direction eq "input" && $reference in $outputs) ||
          ($direction eq "output" && $reference in $inputs))} {
        lappend points [centre [dict get $instance_of $cell]]
      }
    }
    foreach sink $sinks {
      lassign $sink inst_name pin kind reference
      if {$inst_name eq $name && [string match *driver $kind] && [$block findInst $reference] ne "NULL"} {
        lappend points [centre [$block findInst $reference]]
      }
    }
    if {![llength $points]} {
      lappend points [centre $sibling_inst]
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
    set found [nearest_spare DFFHQN $x $y $domain]
    if {![llength $found] || [lindex $found 1] > $reach} {
      lappend stops "eco: stop: cone $name: no free DFFHQN on $domain within [um $reach] um\
        ([nearest_text $found])"
      continue
    }
    lassign $found spare distance
    take_spare $spare
    dict set instance_of $name $spare
    dict set mapped [$spare getName] 1
    set leaf [[[$spare findITerm CLK] getNet] getName]
    lappend taken [list $name DFFHQN "register on $domain, clock leaf $leaf" $name [$spare getName] [um $distance]]
  }

  if {[llength $stops]} {
    foreach line $stops {
      puts $line
    }
    puts "eco: stop: [llength $stops] cells of the change have no spare within reach; nothing is written"
    exit 1
  }
}

# late: each new cell onto the nearest free spare of its function within reach, else a new cell in place
foreach name [expr {$metal ? {} : $order}] {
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
foreach register [expr {$metal ? {} : $registers}] {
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
foreach name $released {
  dict set touched $name 1
}
foreach connection $connections {
  lassign $connection direction name pin
  set inst [dict get $instance_of $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [[$inst getMaster] getName] has no pin $pin"
  }
  set net [edit_net [lrange $connection 3 end] $inst]
  if {$metal} {
    reconnect $iterm $net
  } else {
    $iterm connect $net
  }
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
  set net [edit_net [lrange $sink 2 end] $inst]
  if {$metal} {
    if {$old ne "NULL"} {
      lappend left [$old getName]
      dict set touched [$old getName] 1
    }
    reconnect $iterm $net
    dict set touched [$net getName] 1
    continue
  }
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
  set net [edit_net [lrange $port 1 end] ""]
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
foreach name [expr {$metal ? {} : $removed}] {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend left [[$iterm getNet] getName]
    }
  }
  odb::dbInst_destroy $inst
}

# metal: dead cells stay in place, and a net that is left with no load loses its driver's pin
set opened {}
if {$metal} {
  foreach name [lsort -unique $left] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    if {[llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]]} continue
    foreach iterm [$net getITerms] {
      lappend opened [[$iterm getInst] getName]
      reconnect $iterm ""
    }
    dict unset touched $name
    odb::dbNet_destroy $net
  }
  set left {}
  puts "eco: [dict size $mapped] spares taken, no cell added or removed; [llength $dead] cells listed dead\
    and left in place, [llength $opened] cells with their output taken off an unloaded net"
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
if {!$metal} {
  set unswept [lmap name $dead {expr {[$block findInst $name] ne "NULL" ? $name : [continue]}}]
  puts "eco: [dict size $mapped] cells on spares, [dict size $added] cells added, [llength $swept] cells swept\
    ([llength $dead] listed dead, [llength $unswept] of them still driving)"
  foreach name [lrange $unswept 0 9] {
    puts "eco: listed dead but still driving: $name"
  }
  global_connect
}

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

# metal: only the touched nets lose their wires
set rerouted {}
if {$metal} {
  foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    lappend rerouted $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
} else {
  place_and_unroute $frozen edits
}
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair on the global routes, as the route stage does, when the new logic misses either check
if {!$metal && ([sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0)} {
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

if {!$metal} {
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1
}

# An ECO's detailed route can stop with DRT-1231 on a pin without an access point, on a net that
# was not touched: that net loses its wires too, and the router runs again.
for {set round 0} {$metal && $round < 4} {incr round} {
  if {![catch {detailed_route -output_drc $reports/route_drc.rpt -verbose 1} message]} break
  if {![string match *1231* $message] || $round == 3} {
    error $message
  }
  set nets [dict create]
  foreach word [regexp -all -inline {[^ \t\n,()'"]+} $message] {
    foreach name [list $word [regsub {[/:][^/:]*$} $word ""]] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          dict set nets [[$iterm getNet] getName] [$iterm getNet]
        }
      }
    }
  }
  if {![dict size $nets]} {
    error $message
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
  }
  puts "eco: DRT-1231, wires of [dict size $nets] more nets taken off, routing again"
}

# fillers and the final database
if {!$metal} {
  filler_placement $::env(FILL_CELLS)
  global_connect
}
check_placement -verbose
write_db $reports/$::env(DESIGN).odb
write_def $reports/$::env(DESIGN).def
write_verilog -remove_cells $::env(FILL_CELLS) $reports/$::env(DESIGN).v

# metal: what the run record quotes
if {$metal} {
  set groups [dict create]
  foreach item $taken {
    lassign $item name function origin cone spare distance
    puts "eco: $spare ($function) at $distance um takes $name, for $origin in cone $cone"
    dict set groups [group_of $spare] 1
  }
  set rerouted [lsort -unique $rerouted]
  set created [llength [lmap name $rerouted {expr {[dict exists $new_nets $name] ? $name : [continue]}}]]
  puts "eco: [llength $rerouted] nets rerouted, $created of them new"

  foreach group [lsort [dict keys $groups]] {
    set free [dict create]
    set total 0
    foreach inst [$block getInsts] {
      if {![string match ${group}_* [$inst getName]] || [string match *tie* [$inst getName]]} continue
      set kind [base_function [[$inst getMaster] getName]]
      incr total
      if {![llength [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? 1 : [continue]}}]]} {
        dict incr free $kind
      }
    }
    set left_free [tcl::mathop::+ 0 {*}[dict values $free]]
    puts "eco: group $group: $left_free of $total spares free ([join [lmap {kind count} $free {format "%s %d" $kind $count}] {, }])"
  }

  set markers 0
  set on_rerouted 0
  set report [open $reports/route_drc.rpt]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr markers
    } elseif {[regexp {net:(\S+)} $line - name] && [lsearch -sorted -exact $rerouted $name] >= 0} {
      incr on_rerouted
    }
  }
  close $report
  puts "eco: $markers router markers, $on_rerouted of them on rerouted nets"

  set counts [dict create added 0 removed 0 resized 0 moved 0]
  set present [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $frozen $name]} {
      dict incr counts added
      continue
    }
    lassign [dict get $frozen $name] master location
    if {[[$inst getMaster] getName] ne $master} {
      dict incr counts resized
    }
    if {[$inst getLocation] ne $location} {
      dict incr counts moved
    }
  }
  dict for {name value} $frozen {
    if {![dict exists $present $name]} {
      dict incr counts removed
    }
  }
  puts "eco: against the start, fill and taps included: [join [lmap {label count} $counts {format "%s %d" $label $count}] {, }]"
}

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
