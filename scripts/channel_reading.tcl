set_thread_count $::env(READING_THREADS)
set database $::env(READING_ROUTE)/global_route.odb
if {![file exists $database]} {
  error "channel reading: missing $database"
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set out $::env(READING_OUT)

# the staging channel lies between the two columns of staging banks
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match {u_push_path.g_bank*u_macro} [$inst getName]]} {
    lappend banks [$inst getBBox]
  }
}
if {[llength $banks] != 8} {
  error "channel reading: [llength $banks] staging banks found, not 8"
}
set middle [expr {([tcl::mathfunc::min {*}[lmap box $banks {$box xMin}]] \
  + [tcl::mathfunc::max {*}[lmap box $banks {$box xMax}]]) / 2}]
set x0 [tcl::mathfunc::max {*}[lmap box $banks {expr {[$box xMax] < $middle ? [$box xMax] : -1}}]]
set x1 [tcl::mathfunc::min {*}[lmap box $banks {expr {[$box xMin] > $middle ? [$box xMin] : 1 << 30}}]]
set y0 [tcl::mathfunc::min {*}[lmap box $banks {$box yMin}]]
set y1 [tcl::mathfunc::max {*}[lmap box $banks {$box yMax}]]
puts [format "channel reading: staging channel (%.2f, %.2f) to (%.2f, %.2f) um" \
  [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]

# usage and capacity of every gcell of the channel, by layer
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set columns {}
for {set i 0} {$i < [llength $grid_x]} {incr i} {
  set left [lindex $grid_x $i]
  set right [expr {$i + 1 < [llength $grid_x] ? [lindex $grid_x [expr {$i + 1}]] : [[$block getDieArea] xMax]}]
  if {$right > $x0 && $left < $x1} {
    lappend columns [list $i $left $right]
  }
}
set rows {}
for {set j 0} {$j < [llength $grid_y]} {incr j} {
  set bottom [lindex $grid_y $j]
  set top [expr {$j + 1 < [llength $grid_y] ? [lindex $grid_y [expr {$j + 1}]] : [[$block getDieArea] yMax]}]
  if {$top > $y0 && $bottom < $y1} {
    lappend rows [list $j $bottom $top]
  }
}
set handle [open $out/channel_gcells.tsv w]
puts $handle "layer\tcolumn\trow\tx0\ty0\tx1\ty1\tcapacity\tusage"
foreach layer $::env(READING_LAYERS) {
  set tech_layer [$tech findLayer $layer]
  foreach column $columns {
    lassign $column i left right
    foreach row $rows {
      lassign $row j bottom top
      puts $handle "$layer\t$i\t$j\t$left\t$bottom\t$right\t$top\t[$grid getCapacity $tech_layer $i $j]\t[$grid getUsage $tech_layer $i $j]"
    }
  }
}
close $handle

# guides inside the channel, and every such net's pins
set handle [open $out/channel_guides.tsv w]
set pins_handle [open $out/channel_nets.tsv w]
puts $handle "net\tlayer\tx0\ty0\tx1\ty1"
puts $pins_handle "net\tdriver\tdriver_master\tsinks"
foreach net [$block getNets] {
  set inside 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
    puts $handle "[$net getName]\t[[$guide getLayer] getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
    set inside 1
  }
  if {!$inside} continue
  set driver "-"
  set master "-"
  set sinks {}
  foreach iterm [$net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      set driver $name
      set master [[[$iterm getInst] getMaster] getName]
    } else {
      lappend sinks $name
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver "port [$bterm getName]"
      set master port
    } else {
      lappend sinks "port [$bterm getName]"
    }
  }
  puts $pins_handle "[$net getName]\t$driver\t$master\t[join $sinks { }]"
}
close $handle
close $pins_handle
