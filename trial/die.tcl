# Outline: both copies R0, the second 250.176 um above the first. The M4 and M6 pins of both are
# on the top's tracks only at a multiple of 0.192 um. At 249.984 um, the global router's 0.57 um
# gcells left one copy's notch-floor pins in gcells closed by the block, so the copies stand where
# both floors lie 0.35 and 0.30 um into their gcells.
set origin_x 6.912
set origin_y 9.024
set copy_pitch 250.176
set die_width 362.88
set die_height 495.72
set core_margin 1.08

# The core ends at the upper copy's north edge, so that the margin there carries only the pins'
# wires. With rows, the grid generator joined their rails by M8 pieces too close to the copy.
set block_height 230.04
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] \
    [expr {$origin_y + $copy_pitch + $block_height}]] -site $::env(SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# copies
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach copy {0 1} {
  set y [expr {$origin_y + $copy * $copy_pitch}]
  place_macro -macro_name u_port$copy -location [list $origin_x $y] -orientation R0 -exact
  set inst [$block findInst u_port$copy]
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] x y
  puts [format "copy u_port%d at %.3f %.3f %s" $copy [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
}
