set block [ord::get_db_block]

proc is_buffer {inst} {
  string match {BUF*} [[$inst getMaster] getName]
}

# every switching port gets a buffer between its pin and the logic; registers and buffers that
# repair put there already serve, clocks and scan_en (a constant in both modes) are left out
set skipped {core_clk hclk scan_en}
set count 0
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
  if {[llength $cells] == 1 && [is_buffer [lindex $cells 0]]} continue
  if {[llength $cells] == 0} continue

  set name [regsub -all {[][]} [$bterm getName] _]
  insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_nets [$net getName]] \
    -buffer_name port_$name -net_name port_${name}_net
  incr count
}

# repair would otherwise take them out again
if {$count} {
  set_dont_touch [get_cells port_*]
}
puts "port buffers: $count inserted"
