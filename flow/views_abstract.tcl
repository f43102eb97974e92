set_thread_count $::env(THREADS)
read_db $::env(VIEWS_DB)/$::env(DESIGN).odb
set out $::env(VIEWS_DIR)
set lef $out/$::env(DESIGN).lef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

write_verilog -remove_cells $::env(FILL_CELLS) $out/$::env(DESIGN).v

# every layer is closed over the block, and the top reaches the pins from the edges
write_abstract_lef -bloat_occupied_layers $lef.full

# Pad holds nothing of the block, but the writer closes it too. It is left open because the
# chip's bumps stand there over the M9 supply pins. M9 holds only the supply straps, which are
# the VDD and VSS pins and start 2.151 um inside the edge, so an obstruction there would keep
# the top's own M9 straps from reaching them; it is left open as well.
set open_layers {Pad M9}

# The writer closes the whole bounding box, the notch included, since it ignores a polygon die.
# The obstructions are cut back to the L here so that the notch is free on every layer. The
# kit's technology LEF has no OVERLAP layer, so SIZE still gives the bounding box.
set outline [[$block getDieAreaPolygon] getPoints]

proc inside {outline x y} {
  set crossings 0
  foreach a $outline b [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
    lassign $a x1 y1
    lassign $b x2 y2
    if {($y1 > $y) != ($y2 > $y) && $x < $x1 + ($y - $y1) * ($x2 - $x1) / double($y2 - $y1)} {
      incr crossings
    }
  }
  expr {$crossings % 2}
}

# rectangles of the bounding box outside the outline, on the grid of the outline's coordinates
set xs [lsort -integer -unique [lmap point $outline {lindex $point 0}]]
set ys [lsort -integer -unique [lmap point $outline {lindex $point 1}]]
set cutouts {}
foreach x1 [lrange $xs 0 end-1] x2 [lrange $xs 1 end] {
  foreach y1 [lrange $ys 0 end-1] y2 [lrange $ys 1 end] {
    if {![inside $outline [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]} {
      lappend cutouts [list $x1 $y1 $x2 $y2]
    }
  }
}

proc subtract {rect cut} {
  lassign $rect x1 y1 x2 y2
  lassign $cut cx1 cy1 cx2 cy2
  if {$cx1 >= $x2 || $cx2 <= $x1 || $cy1 >= $y2 || $cy2 <= $y1} {
    return [list $rect]
  }
  set pieces {}
  set low [expr {max($y1, $cy1)}]
  set high [expr {min($y2, $cy2)}]
  if {$y1 < $cy1} {lappend pieces [list $x1 $y1 $x2 $cy1]}
  if {$cy2 < $y2} {lappend pieces [list $x1 $cy2 $x2 $y2]}
  if {$x1 < $cx1} {lappend pieces [list $x1 $low $cx1 $high]}
  if {$cx2 < $x2} {lappend pieces [list $cx2 $low $x2 $high]}
  return $pieces
}

set number {(-?[0-9.]+)}
set input [open $lef.full]
set output [open $lef w]
set section ""
set held_layer ""
set skip_layer 0
while {[gets $input line] >= 0} {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    set section pin
  } elseif {[regexp {^\s*OBS\s*$} $line]} {
    set section obs
  } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
    set section ""
  }

  if {[regexp "^(\\s*)RECT\\s+$number\\s+$number\\s+$number\\s+$number\\s*;" $line -> indent x1 y1 x2 y2]} {
    set rect [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
    set pieces [list $rect]
    foreach cut $cutouts {
      set pieces [concat {*}[lmap piece $pieces {subtract $piece $cut}]]
    }
    if {$section eq "obs" && $skip_layer} {
      continue
    }
    if {$section eq "pin"} {
      if {$pieces ne [list $rect]} {
        error "views: pin $pin has a shape outside the outline ($line)"
      }
      puts $output $line
      continue
    }
    if {[llength $pieces] && $held_layer ne ""} {
      puts $output $held_layer
      set held_layer ""
    }
    foreach piece $pieces {
      puts $output "$indent[join [concat RECT [lmap value $piece {format %.3f [expr {$value / double($dbu)}]}]] { }] ;"
    }
  } elseif {$section eq "obs" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set held_layer [expr {$layer in $open_layers ? "" : $line}]
    set skip_layer [expr {$layer in $open_layers}]
  } elseif {$section eq "obs" && [regexp {^\s*(POLYGON|VIA)\s} $line]} {
    error "views: the abstract has a $line obstruction, which is not cut to the outline"
  } else {
    puts $output $line
  }
}
close $input
close $output
file delete $lef.full
