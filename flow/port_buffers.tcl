set block [ord::get_db_block]

proc is_buffer {inst} {
  string match {BUF*} [[$inst getMaster] getName]
}

# every switching port gets a buffer between its pin and the logic; registers and buffers that
# repair put there already serve, clocks and scan_en (a constant in both modes) are left out
set skipped {core_clk hclk scan_en}
set count 0
set far 0
set dbu [$block getDbUnitsPerMicron]
set reach $::env(PORT_BUFFER_REACH)
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $skipped} continue
  set direction [$bterm getIoType]
  set cells {}
  foreach iterm [$net getITerms] {
    if {($direction eq "INPUT" && [$iterm isInputSignal]) || ($direction eq "OUTPUT" && [$iterm isOutputSignal])} {
      lappend cells [$iterm getInst]
    }
  }
  if {[llength $cells] == 0} continue

  # a repair buffer farther than PORT_BUFFER_REACH from its pin leaves a wire that a timing model
  # lumps into the pin, so the port gets its own buffer at the pin
  set location {}
  if {[llength $cells] == 1 && [is_buffer [lindex $cells 0]]} {
    if {$reach eq ""} continue
    set pin [$bterm getBBox]
    set cell [[lindex $cells 0] getLocation]
    set pin_x [$pin xCenter]
    set pin_y [$pin yCenter]
    if {abs([lindex $cell 0] - $pin_x) + abs([lindex $cell 1] - $pin_y) <= $reach * $dbu} continue
    set location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
    incr far
  }

  set name [regsub -all {[][]} [$bterm getName] _]
  insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_nets [$net getName]] \
    -buffer_name port_$name -net_name port_${name}_net {*}[expr {$location eq "" ? "" : [list -location $location]}]
  incr count
}

# repair would otherwise take them out again
if {$count} {
  set_dont_touch [get_cells port_*]
}
puts "port buffers: $count inserted, $far of them at pins whose repair buffer lay beyond the reach"
