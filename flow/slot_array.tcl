# Slot array region (doc/floorplan.rst, Derivative at 32 read slots).
#
# The read-slot unit's named cells (SLOT_ARRAY_CELLS: the slots' field registers and clock gates,
# the slot state, fill order and issue registers), the gates that feed the field registers' data
# pins (SLOT_ARRAY_REGISTERS) and the logic that reads those registers up to the next registers
# (issue multiplexer, completion length multiplexer, identifier compares, report multiplexer) are
# kept inside SLOT_ARRAY_REGION, a list of boxes in um (x0 y0 x1 y1 ...), so that each slot's gated
# clock tree spans the array, not the die. The placer still lays the array out by bit inside the
# boxes. Empty: no region.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set boxes $::env(SLOT_ARRAY_REGION)
if {[llength $boxes] % 4 != 0} {
  error "slot array: SLOT_ARRAY_REGION needs four numbers a box, got '$boxes'"
}

proc slot_array_sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isSequential]}]
}

# the unit's named cells, and the field registers among them
set members [dict create]
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $::env(SLOT_ARRAY_CELLS) $name]} continue
  dict set members $name $inst
  if {[[$inst getMaster] isSequential] && [string match $::env(SLOT_ARRAY_REGISTERS) $name]} {
    lappend registers $inst
  }
}
if {[llength $registers] == 0} {
  error "slot array: no register matches '$::env(SLOT_ARRAY_REGISTERS)'"
}
set named [dict size $members]

# readers: the combinational cone from the registers' outputs up to the next registers
set front $registers
set readers 0
while {[llength $front] > 0} {
  set next {}
  foreach inst $front {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} continue
        set load [$sink getInst]
        if {[slot_array_sequential $load]} continue
        set name [$load getName]
        if {[dict exists $members $name]} continue
        dict set members $name $load
        lappend next $load
        incr readers
      }
    }
  }
  set front $next
}

# writers: the gates that drive the registers' data pins
set writers 0
foreach inst $registers {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "CLOCK"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach source [$net getITerms] {
      if {![$source isOutputSignal]} continue
      set driver [$source getInst]
      if {[slot_array_sequential $driver]} continue
      set name [$driver getName]
      if {[dict exists $members $name]} continue
      dict set members $name $driver
      incr writers
    }
  }
}

set region [odb::dbRegion_create $block slot_array]
set region_area 0.0
foreach {x0 y0 x1 y1} $boxes {
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set region_area [expr {$region_area + ($x1 - $x0) * ($y1 - $y0)}]
}
set cell_area 0.0
dict for {name inst} $members {
  $region addInst $inst
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "slot array: %d cells (%d named, %d field registers, %d readers, %d writers), %.1f um2 in %.1f um2 of boxes (%.1f%%)" \
  [dict size $members] $named [llength $registers] $readers $writers \
  $cell_area $region_area [expr {100.0 * $cell_area / $region_area}]]
