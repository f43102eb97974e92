# worst setup slack of each unit's endpoints at one corner, for the spare array's pitch derivation
foreach lib $::env(UNIT_LIBS) { read_liberty $lib }
read_verilog $::env(UNIT_NETLIST)
link_design $::env(DESIGN)
set ::clock_tree_built 1
read_sdc $::env(UNIT_SDC)
read_spef $::env(UNIT_SPEF)

foreach unit {u_ahb_regs u_core_reset u_cpl_unit u_credit_unit u_desc_unit u_push_path u_read_slots u_req_ingress u_req_table u_wr_sched} {
  # functional data inputs only: the scan inputs are timed in shift
  set pins {}
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet ${unit}.*] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ni {SI SE}} {
      lappend pins $pin
    }
  }
  set worst ""
  foreach path [find_timing_paths -path_delay max -to $pins -group_path_count 1 -sort_by_slack] {
    if {$worst eq "" || [$path slack] < [$worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    puts "unit_slack: $unit no constrained endpoint"
    continue
  }
  puts [format "unit_slack: %s %.1f ps from %s to %s" $unit [expr {[$worst slack] * 1e12}] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}
