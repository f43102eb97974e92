# rows and stand-ins inside each copy's notch
source $::env(TRIAL_DIR)/outline.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach copy {0 1} {
  lassign [block_notch [$block findInst u_port$copy]] notch_x1 notch_y1 notch_x2 notch_y2

  set row_area 0.0
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    set x1 [expr {max([$rbox xMin], $notch_x1)}]
    set x2 [expr {min([$rbox xMax], $notch_x2)}]
    set y1 [expr {max([$rbox yMin], $notch_y1)}]
    set y2 [expr {min([$rbox yMax], $notch_y2)}]
    if {$x2 > $x1 && $y2 > $y1} {
      set row_area [expr {$row_area + ($x2 - $x1) * double($y2 - $y1) / ($dbu * $dbu)}]
    }
  }
  set notch_area [expr {($notch_x2 - $notch_x1) * double($notch_y2 - $notch_y1) / ($dbu * $dbu)}]

  set inside 0
  set outside 0
  set unplaced 0
  set distances {}
  foreach stand_in [$block getInsts] {
    if {![string match "p${copy}_launch_*" [$stand_in getName]] && ![string match "p${copy}_cap_*" [$stand_in getName]]} continue
    if {![$stand_in isPlaced]} {
      incr unplaced
      continue
    }
    set sbox [$stand_in getBBox]
    if {[$sbox xMin] >= $notch_x1 && [$sbox xMax] <= $notch_x2 && [$sbox yMin] >= $notch_y1 && [$sbox yMax] <= $notch_y2} {
      incr inside
    } else {
      incr outside
    }
    # distance to the block pin that the stand-in serves
    foreach iterm [$stand_in getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        if {[[$other getInst] getName] ne "u_port$copy"} continue
        set pbox [$other getBBox]
        lappend distances [expr {(abs(([$pbox xMin] + [$pbox xMax]) / 2 - ([$sbox xMin] + [$sbox xMax]) / 2) +
          abs(([$pbox yMin] + [$pbox yMax]) / 2 - ([$sbox yMin] + [$sbox yMax]) / 2)) / double($dbu)}]
      }
    }
  }
  set mean_distance [expr {[llength $distances] ? [tcl::mathop::+ {*}$distances] / [llength $distances] : 0.0}]
  set max_distance [expr {[llength $distances] ? [tcl::mathfunc::max {*}$distances] : 0.0}]
  puts [format "notch u_port%d: rows %.1f of %.1f um2, stand-ins %d inside, %d outside, %d unplaced, pin distance mean %.1f max %.1f um" \
    $copy $row_area $notch_area $inside $outside $unplaced $mean_distance $max_distance]
}
