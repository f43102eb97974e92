# Rows under the part of each copy's L that lies outside its size are removed here, with the
# same halo that the tap step keeps around the copy, since the placer sees only the size.
source $::env(TRIAL_DIR)/outline.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]

set cuts {}
foreach copy {0 1} {
  set inst [$block findInst u_port$copy]
  set size [$inst getBBox]
  foreach rect [block_outline $inst] {
    lassign $rect x1 y1 x2 y2
    if {$x2 > [$size xMax]} {
      lappend cuts [list [expr {max($x1, [$size xMax]) - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
    }
  }
}

set removed 0
foreach cut $cuts {
  lassign $cut cut_x1 cut_y1 cut_x2 cut_y2
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $cut_y1 || [$box yMin] >= $cut_y2 || [$box xMax] <= $cut_x1 || [$box xMin] >= $cut_x2} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set pieces {}
    if {[$box xMin] < $cut_x1} {
      lappend pieces [list [$box xMin] [expr {([$box xMin] + ($cut_x1 - [$box xMin]) / $site_width * $site_width)}]]
    }
    if {[$box xMax] > $cut_x2} {
      set start [expr {[$box xMin] + (($cut_x2 - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
      lappend pieces [list $start [$box xMax]]
    }
    odb::dbRow_destroy $row
    incr removed
    set index 0
    foreach piece $pieces {
      lassign $piece start end
      set sites [expr {($end - $start) / $site_width}]
      if {$sites < 1} continue
      odb::dbRow_create $block ${name}_l$index $site $start [$box yMin] $orient HORIZONTAL $sites $site_width
      incr index
    }
  }
}
puts "rows: $removed rows cut under the L outside the copies' size"
