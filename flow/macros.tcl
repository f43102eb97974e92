# slots come from floorplan.py in the order that instances sorted by name fill them
set block [ord::get_db_block]
set groups [dict create]
foreach slot $macro_slots {
  lassign $slot master unit x y orientation
  dict lappend groups [list $master $unit] [list $x $y $orientation]
}

set dbu [$block getDbUnitsPerMicron]
dict for {group places} $groups {
  lassign $group master unit
  set instances {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "${unit}\[./\]*" [$inst getName]]} {
      lappend instances [list [$inst getName] $inst]
    }
  }
  set instances [lmap pair [lsort -dictionary -index 0 $instances] {lindex $pair 1}]
  if {[llength $instances] != [llength $places]} {
    error "macros: $unit has [llength $instances] of $master, the floorplan has [llength $places] slots"
  }
  foreach inst $instances place $places {
    lassign $place x y orientation
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macro %-48s %-20s %8.3f %8.3f %s" [$inst getName] $master \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
  }
}

# every macro of the netlist must have found a slot
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
    error "macros: [$inst getName] ([[$inst getMaster] getName]) has no slot"
  }
}
