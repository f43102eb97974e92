set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set pin_length [expr {round(0.5 * $dbu)}]
set die [$block getDieArea]

proc block_pin {iterm} {
  set inst [$iterm getInst]
  lassign [$inst getLocation] origin_x origin_y
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      return [list [$shape getTechLayer] [expr {$origin_x + [$shape xMin]}] [expr {$origin_y + [$shape yMin]}] \
        [expr {$origin_x + [$shape xMax]}] [expr {$origin_y + [$shape yMax]}]]
    }
  }
  error "pins: [$inst getName]/[[$iterm getMTerm] getName] has no shape"
}

proc add_pin {bterm layer x1 y1 x2 y2} {
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
  $bpin setPlacementStatus FIRM
}

# each top port is served by a pin of copy 0 or copy 1, the clocks by both
set channel_pins {}
set placed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set target ""
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {$name eq "u_port0" || ($name eq "u_port1" && $target eq "")} {
      set target $iterm
    }
  }
  if {$target eq ""} {
    error "pins: [$bterm getName] reaches no copy"
  }
  lassign [block_pin $target] layer x1 y1 x2 y2
  set box [[$target getInst] getBBox]
  set copy [string index [[$target getInst] getName] end]

  if {$x1 == [$box xMin]} {
    # west ports in line with the block pin
    add_pin $bterm $layer [$die xMin] $y1 [expr {[$die xMin] + $pin_length}] $y2
  } elseif {$y1 == [$box yMin] && $copy == 0} {
    # copy 0's south ports, and the clocks, below the block pin
    add_pin $bterm $layer $x1 [$die yMin] $x2 [expr {[$die yMin] + $pin_length}]
  } elseif {$y1 == [$box yMin]} {
    lappend channel_pins [list $x1 $bterm]
    continue
  } else {
    error "pins: [$bterm getName] is served by a pin on neither the west nor the south edge"
  }
  incr placed
}

# Copy 1's south ports leave through the channel between the copies and end on the west edge. The
# westmost block pin takes the northmost top pin, so that the routes need not cross.
set channel_low [[[$block findInst u_port0] getBBox] yMax]
set channel_high [[[$block findInst u_port1] getBBox] yMin]
set keepout [expr {round(1.0 * $dbu)}]
set first [expr {$channel_high - $keepout}]
set last [expr {$channel_low + $keepout}]
set count [llength $channel_pins]
set step [expr {($first - $last) / double($count - 1)}]
array set track_offset [list M4 [expr {round(0.012 * $dbu)}] M6 [expr {round(0.016 * $dbu)}]]
array set track_pitch [list M4 [expr {round(0.048 * $dbu)}] M6 [expr {round(0.064 * $dbu)}]]
array set pin_width [list M4 [expr {round(0.024 * $dbu)}] M6 [expr {round(0.032 * $dbu)}]]
set index 0
foreach entry [lsort -integer -index 0 $channel_pins] {
  set bterm [lindex $entry 1]
  set layer_name [expr {$index % 2 ? "M6" : "M4"}]
  set layer [$tech findLayer $layer_name]
  set y [expr {$first - $index * $step}]
  set y [expr {$track_offset($layer_name) + round(($y - $track_offset($layer_name)) / $track_pitch($layer_name)) * $track_pitch($layer_name)}]
  set half [expr {$pin_width($layer_name) / 2}]
  add_pin $bterm $layer [$die xMin] [expr {$y - $half}] [expr {[$die xMin] + $pin_length}] [expr {$y + $half}]
  incr index
  incr placed
}
puts [format "pins: %d placed, %d of copy 1's south ports on the west edge from y = %.3f to %.3f um" $placed $count \
  [expr {$last / double($dbu)}] [expr {$first / double($dbu)}]]
