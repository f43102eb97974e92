# hclk's tree is a sixth of core_clk's and reaches its registers about 190 ps sooner. Shift mode
# clocks both in phase, and the scan flops' D timing arcs stay live with scan_en high, so every
# hclk to core_clk path would take that much hold delay on its data, where core_clk paths that
# share the endpoint pay for it. The root of hclk takes the difference as buffers instead.
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set root [$block findInst clkbuf_0_hclk]
if {$root eq "NULL"} {
  error "clock balance: no root buffer clkbuf_0_hclk"
}
lassign [$root getLocation] root_x root_y
set gap [expr {[mean_clock_arrival core_clk SS] - [mean_clock_arrival hclk SS]}]
set added 0
while {$gap > $::env(CLOCK_BALANCE_TOLERANCE) && $added < 16} {
  insert_buffer -buffer_cell $::env(CLOCK_BALANCE_BUFFER) -load_pins [get_pins clkbuf_0_hclk/A] \
    -location [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]] \
    -buffer_name hclk_delay_$added -net_name hclk_delay_$added
  incr added
  estimate_parasitics -placement
  set gap [expr {[mean_clock_arrival core_clk SS] - [mean_clock_arrival hclk SS]}]
}
puts [format "clock balance: %d buffers ahead of the hclk root, core_clk arrives %.1f ps after hclk" $added $gap]
