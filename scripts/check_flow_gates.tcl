set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/libraries.tcl
read_def $::env(DEF_FILE)

set failures 0
set mode $::env(MODE)
set reports $::env(REPORT_DIR)
file mkdir $reports

proc result {name ok text} {
  puts "[expr {$ok ? "pass" : "FAIL"}]  $name: $text"
  if {!$ok} {
    incr ::failures
  }
}

proc first {items {count 5}} {
  if {[llength $items] == 0} {
    return "none"
  }
  set shown [lrange $items 0 [expr {$count - 1}]]
  if {[llength $items] > $count} {
    lappend shown "and [expr {[llength $items] - $count}] more"
  }
  return [join $shown ", "]
}

# constraints of the mode, read with their messages captured
sta::redirect_string_begin
set read_failed [catch {read_sdc $::env(SDC_FILE)} read_error]
set messages [split [string trim [sta::redirect_string_end]] "\n"]
set messages [lsearch -all -inline -not -exact $messages ""]
if {$read_failed} {
  lappend messages $read_error
}
result "sdc $mode" [expr {[llength $messages] == 0}] \
  "[llength $messages] messages reading [file tail $::env(SDC_FILE)]: [first $messages 3]"

# the placement session's own reading of the constraints
if {[info exists ::env(PLACE_LOG)]} {
  if {[catch {open $::env(PLACE_LOG)} log]} {
    result "sdc placement log" 0 $log
  } else {
    set unmatched {}
    while {[gets $log line] >= 0} {
      if {[regexp {STA-\d+\].*(not found|does nothing|matches nothing)} $line]} {
        lappend unmatched [string trim $line]
      }
    }
    close $log
    result "sdc placement log" [expr {[llength $unmatched] == 0}] \
      "[llength $unmatched] objects not found in [file tail $::env(PLACE_LOG)]: [first $unmatched 3]"
  }
}

# every endpoint clocked and constrained, every port with a delay
sta::redirect_string_begin
check_setup -verbose
set setup [split [string trim [sta::redirect_string_end]] "\n"]
set warnings {}
set objects {}
foreach line $setup {
  if {$line eq ""} continue
  if {[regexp {^Warning: (.*?)\.?$} $line -> text]} {
    lappend warnings $text
    lappend objects {}
  } elseif {[regexp {^\s+(\S.*)$} $line -> object] && [llength $warnings]} {
    lset objects end [concat [lindex $objects end] [list [string trim $object]]]
  } else {
    lappend warnings "unparsed: $line"
    lappend objects {}
  }
}
# the asynchronous reset has no input delay by design: it is bounded by set_max_delay instead,
# which the check confirms from a timed path before it lets the port go
set asynchronous_inputs {core_rst_n}
set kept_warnings {}
set kept_objects {}
foreach warning $warnings names $objects {
  if {[string match "*missing set_input_delay*" $warning]} {
    set unbounded {}
    foreach name $names {
      set bounded 0
      if {$name in $asynchronous_inputs} {
        sta::redirect_string_begin
        report_checks -from [get_ports $name] -path_delay max -format full
        set path [sta::redirect_string_end]
        set bounded [regexp {max_delay} $path]
      }
      if {!$bounded} {
        lappend unbounded $name
      }
    }
    if {[llength $unbounded] == 0} continue
    set names $unbounded
  }
  lappend kept_warnings $warning
  lappend kept_objects $names
}
set warnings [lmap warning $kept_warnings names $kept_objects {
  expr {[llength $names] ? "$warning ([first $names 3])" : $warning}
}]
set report [open $reports/check_setup_$mode.rpt w]
puts $report [join $setup "\n"]
close $report
result "constrained $mode" [expr {[llength $warnings] == 0}] \
  "check_setup gives [llength $warnings] warnings: [first $warnings 3]"

if {![info exists ::env(LAYOUT_CHECKS)]} {
  puts "$failures failed"
  exit [expr {$failures ? 1 : 0}]
}

set block [ord::get_db_block]

# legal placement
set placement_failed [catch {check_placement -verbose -report_file_name $reports/placement.rpt} placement_error]
result "placement" [expr {!$placement_failed}] [expr {$placement_failed ? $placement_error : "check_placement is clean"}]

# macros: placed and fixed, inside the L, apart from each other
# the die outline is read from the DEF text, since not every build wraps the database's polygon for Tcl
set def [open $::env(DEF_FILE)]
set die {}
while {[gets $def line] >= 0} {
  if {[regexp {^\s*DIEAREA\s+(.*);} $line -> points]} {
    foreach {x y} [regsub -all {[()]} $points " "] {
      lappend die [list $x $y]
    }
    break
  }
}
close $def
if {[llength $die] == 2} {
  lassign $die lower upper
  set die [list $lower [list [lindex $upper 0] [lindex $lower 1]] $upper [list [lindex $lower 0] [lindex $upper 1]]]
}

proc point_inside {x y polygon} {
  set inside 0
  set count [llength $polygon]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $polygon $i] x1 y1
    lassign [lindex $polygon [expr {($i + 1) % $count}]] x2 y2
    if {($y1 > $y) != ($y2 > $y) && $x < $x1 + ($y - $y1) * ($x2 - $x1) / double($y2 - $y1)} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

# the die's edges are axis-parallel, so a box is inside when its corners are (taken half a unit
# inwards) and no edge of the die crosses it
proc box_inside {box polygon} {
  lassign $box xmin ymin xmax ymax
  foreach {x y} [list [expr {$xmin + 0.5}] [expr {$ymin + 0.5}] [expr {$xmax - 0.5}] [expr {$ymin + 0.5}] \
                   [expr {$xmax - 0.5}] [expr {$ymax - 0.5}] [expr {$xmin + 0.5}] [expr {$ymax - 0.5}]] {
    if {![point_inside $x $y $polygon]} {
      return 0
    }
  }
  set count [llength $polygon]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $polygon $i] x1 y1
    lassign [lindex $polygon [expr {($i + 1) % $count}]] x2 y2
    if {$y1 == $y2 && $ymin < $y1 && $y1 < $ymax && max($x1, $x2) > $xmin && min($x1, $x2) < $xmax} {
      return 0
    }
    if {$x1 == $x2 && $xmin < $x1 && $x1 < $xmax && max($y1, $y2) > $ymin && min($y1, $y2) < $ymax} {
      return 0
    }
  }
  return 1
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$inst getName] [$inst getPlacementStatus] \
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
}
set unfixed [lmap macro $macros {expr {[lindex $macro 1] in {FIRM LOCKED FIXED COVER} ? [continue] : [lindex $macro 0]}}]
set outside [lmap macro $macros {expr {[box_inside [lindex $macro 2] $die] ? [continue] : [lindex $macro 0]}}]
set overlaps {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  lassign [lindex $macros $i 2] ax1 ay1 ax2 ay2
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    lassign [lindex $macros $j 2] bx1 by1 bx2 by2
    if {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2} {
      lappend overlaps "[lindex $macros $i 0] and [lindex $macros $j 0]"
    }
  }
}
result "macros fixed" [expr {[llength $macros] > 0 && [llength $unfixed] == 0}] \
  "[llength $macros] macros, [llength $unfixed] not fixed: [first $unfixed 3]"
result "macros inside the die" [expr {[llength $outside] == 0}] \
  "[llength $outside] outside the L or in the notch: [first $outside 3]"
result "macro overlap" [expr {[llength $overlaps] == 0}] "[llength $overlaps] overlapping pairs: [first $overlaps 3]"

# supply pins: every one on the supply net of its kind
set open {}
set wrong {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {$net eq "NULL"} {
      lappend open $pin
    } elseif {![$net isSpecial] || [$net getSigType] ne $kind} {
      lappend wrong "$pin on [$net getName]"
    }
  }
}
set report [open $reports/supply_pins.rpt w]
puts $report [join [concat $open $wrong] "\n"]
close $report
result "supply pins" [expr {[llength $open] == 0 && [llength $wrong] == 0}] \
  "[llength $open] unconnected, [llength $wrong] on a net of the wrong kind: [first [concat $open $wrong] 3]"

# supply grid connected from end to end
foreach net_name {VDD VSS} {
  set grid_failed [catch {check_power_grid -net $net_name -error_file $reports/power_grid_$net_name.rpt} grid_error]
  if {!$grid_failed && $grid_error ne "1"} {
    set grid_failed 1
    set grid_error "check_power_grid returned '$grid_error'"
  }
  result "power grid $net_name" [expr {!$grid_failed}] [expr {$grid_failed ? $grid_error : "every shape is connected"}]
}

puts "$failures failed"
exit [expr {$failures ? 1 : 0}]
