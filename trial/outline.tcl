# the L of a copy in the top's coordinates, from the rectangles that close M1 over it, since the
# run-time abstract gives only the west part of the L as the block's size
proc block_outline {inst} {
  lassign [$inst getLocation] origin_x origin_y
  set rects {}
  foreach shape [[$inst getMaster] getObstructions] {
    if {[[$shape getTechLayer] getName] ne "M1"} continue
    lappend rects [list [expr {$origin_x + [$shape xMin]}] [expr {$origin_y + [$shape yMin]}] \
      [expr {$origin_x + [$shape xMax]}] [expr {$origin_y + [$shape yMax]}]]
  }
  if {[llength $rects] != 2 || [$inst getOrient] ne "R0"} {
    error "outline: [$inst getName] is not an L placed R0"
  }
  lsort -integer -index 1 $rects
}

# the notch: north of the lower rectangle and east of the upper one
proc block_notch {inst} {
  lassign [block_outline $inst] lower upper
  list [lindex $upper 2] [lindex $lower 3] [lindex $lower 2] [lindex $upper 3]
}
