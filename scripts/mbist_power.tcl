# a Tcl file of pin activities (MBIST_POWER_ACTIVITY) can stand in for the VCD, to compare with
# another run's activity on the same netlist
package require json

set out $::env(MBIST_POWER_OUT)
set label $::env(MBIST_POWER_LABEL)
file mkdir $out

foreach lib $::env(MBIST_POWER_LIBS) { read_liberty $lib }
read_verilog $::env(MBIST_POWER_NETLIST)
link_design $::env(DESIGN)
set ::clock_tree_built 1
read_sdc $::env(MBIST_POWER_SDC)
read_spef $::env(MBIST_POWER_SPEF)

# activity
if {[info exists ::env(MBIST_POWER_VCD)]} {
  read_vcd -scope $::env(MBIST_POWER_SCOPE) $::env(MBIST_POWER_VCD)
  set source vcd
} elseif {[info exists ::env(MBIST_POWER_ACTIVITY)]} {
  source $::env(MBIST_POWER_ACTIVITY)
  set source activity
} else {
  set source vectorless
}

# reports
report_activity_annotation > $out/annotation.txt
report_power -digits 6 > $out/power.txt
report_power -format json -digits 6 > $out/power.json
set macros [get_cells -hierarchical -filter "ref_name =~ fake*"]
report_power -instances $macros -digits 6 > $out/macros.txt

# annotated pins, every origin that is not unannotated
set annotated 0
set pins 0
set channel [open $out/annotation.txt]
foreach line [split [read $channel] "\n"] {
  if {[llength $line] != 2 || ![string is integer [lindex $line 1]]} continue
  lassign $line origin count
  incr pins $count
  if {$origin ne "unannotated"} {
    incr annotated $count
  }
}
close $channel
if {$pins == 0} {
  puts "$label: no pin counts in $out/annotation.txt"
  exit 1
}

# design groups, watts to milliwatts
set channel [open $out/power.json]
set design [json::json2dict [read $channel]]
close $channel
foreach key {internal switching leakage total} {
  set design_mw($key) [expr {1e3 * [dict get $design Total $key]}]
}
foreach group {Sequential Combinational Clock Macro} {
  set group_mw($group) [expr {1e3 * [dict get $design $group total]}]
}

# macro instances by type from Liberty, and the fixed power for each instance that sign-off's
# limits add on top of the Liberty figure
foreach cell $macros {
  dict set macro_type [string map {\\ {}} [get_full_name $cell]] [get_property $cell ref_name]
}
set macro_count [llength $macros]
set macro_add_mw 0.0
set type_mw [dict create]
set type_count [dict create]
set channel [open $out/macros.txt]
foreach line [split [read $channel] "\n"] {
  if {[llength $line] != 5 || ![string is double [lindex $line 3]]} continue
  set name [string map {\\ {}} [lindex $line 4]]
  set type [dict get $macro_type $name]
  dict incr type_count $type
  if {![dict exists $type_mw $type]} {
    dict set type_mw $type 0.0
  }
  dict set type_mw $type [expr {[dict get $type_mw $type] + 1e3 * [lindex $line 3]}]
}
close $channel
set listed [tcl::mathop::+ 0 {*}[dict values $type_count]]
if {$listed != $macro_count} {
  puts "$label: $listed of $macro_count macro instances read back from $out/macros.txt"
  exit 1
}
dict for {type count} $type_count {
  if {![dict exists $::env(MBIST_POWER_MACRO_MW) $type]} {
    puts "$label: no fixed macro power given for $type"
    exit 1
  }
  set macro_add_mw [expr {$macro_add_mw + $count * [dict get $::env(MBIST_POWER_MACRO_MW) $type]}]
}
dict for {type mw} $type_mw {
  puts [format "%s_macros %s count %d liberty_mw %.3f share_pct %.1f" $label $type [dict get $type_count $type] \
    $mw [expr {100.0 * $mw / $design_mw(total)}]]
}

set line [format "%s total_mw %.3f internal_mw %.3f switching_mw %.3f leakage_mw %.3f macro_liberty_mw %.3f" \
  $label $design_mw(total) $design_mw(internal) $design_mw(switching) $design_mw(leakage) $group_mw(Macro)]
append line [format " sequential_mw %.3f combinational_mw %.3f clock_mw %.3f" \
  $group_mw(Sequential) $group_mw(Combinational) $group_mw(Clock)]
append line [format " macro_add_mw %.1f total_with_macro_add_mw %.3f" $macro_add_mw [expr {$design_mw(total) + $macro_add_mw}]]
append line [format " annotated_pins %d of %d activity %s" $annotated $pins $source]
if {[info exists ::env(MBIST_POWER_WINDOW_NS)]} {
  set window_ns $::env(MBIST_POWER_WINDOW_NS)
  append line [format " window_ns %.3f energy_nj %.3f" $window_ns [expr {$design_mw(total) * $window_ns * 1e-3}]]
}
puts $line

# a VCD that misses pins leaves them at the vectorless defaults
if {$source ne "vectorless" && $annotated < 0.95 * $pins} {
  puts [format "%s: FAIL, %d of %d pins annotated (%.1f%%), fewer than 95%%" $label $annotated $pins \
    [expr {100.0 * $annotated / $pins}]]
  exit 1
}
