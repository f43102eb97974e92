foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# display controls need the GUI, which can't write an image here, so the supply wires are dropped
# from this session's copy to let the cells show
set block [ord::get_db_block]
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    odb::dbSWire_destroy $wire
  }
}
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.25}]
save_image -resolution $resolution $::env(IMAGE)
