# constraints that a top level adds for each peafowl_smbd timing model, functional mode

# The models' clock-to-output arcs hold no derate, while their setup and hold arcs already hold
# the block's. The top derates the data arcs as the block's own cells, and leaves the clock tree
# path arcs and the checks as written.
set peafowl_models [get_lib_cells -quiet */peafowl_smbd]
if {[llength $peafowl_models]} {
  set_timing_derate -data -cell_delay -early 0.95 $peafowl_models
  set_timing_derate -data -cell_delay -late 1.05 $peafowl_models
  set_timing_derate -clock -cell_delay -early 1.0 $peafowl_models
  set_timing_derate -clock -cell_delay -late 1.0 $peafowl_models
  set_timing_derate -cell_check -early 1.0 $peafowl_models
  set_timing_derate -cell_check -late 1.0 $peafowl_models
}

# scan_in[0] enters the first scan flop of chain 0, an hclk register, at its scan input. In
# functional mode scan_en is 0 and that input is never selected, but the scan flop's check has no
# condition on it, so the path is timed from core_clk to hclk unless it is cut here.
foreach peafowl_instance [get_cells -quiet -hierarchical -filter "ref_name == peafowl_smbd"] {
  set_false_path -from [get_clocks core_clk] -through [get_pins [get_full_name $peafowl_instance]/scan_in[0]] \
    -to [get_clocks hclk]
}

# core_rst_n
if {![info exists peafowl_reset_budgets]} {
  error "peafowl_smbd_top.sdc: no table peafowl_reset_budgets ahead of the constraints"
}

# budget in ps at a rising slew in ps, straight between the table's points and beyond its ends
proc peafowl_reset_budget {table slew} {
  set points [lsort -real -index 0 [lmap {at budget} $table {list $at $budget}]]
  set index 0
  while {$index < [llength $points] - 2 && $slew > [lindex $points $index+1 0]} {
    incr index
  }
  lassign [lindex $points $index] slew0 budget0
  lassign [lindex $points $index+1] slew1 budget1
  expr {$budget0 + ($budget1 - $budget0) * ($slew - $slew0) / ($slew1 - $slew0)}
}

# The block bounds core_rst_n to its reset synchronizer by 1.0 ns with clock latency ignored. A
# model holds the synchronizer's recovery check as a setup arc on core_rst_n with the block's clock
# latency already taken off, which no bound at the top can put back. The top's own part of the path,
# to the copy's pin, is therefore held to what the block's path leaves of the 1.0 ns at the pin's
# rising slew (the table, from the block's timing at each corner), and the model's arc is cancelled
# by adding its value at the pin's slews to the bound. With several models' corners loaded, the
# least budget binds. Only the release is bounded, as only it has the recovery check. The assertion
# is asynchronous.
set reset_tables [lmap model $peafowl_models {
  set library [get_name [get_property $model library]]
  if {![dict exists $peafowl_reset_budgets $library]} {
    error "peafowl_smbd_top.sdc: no reset budget for the model library $library"
  }
  dict get $peafowl_reset_budgets $library
}]
foreach peafowl_instance [get_cells -quiet -hierarchical -filter "ref_name == peafowl_smbd"] {
  if {[get_property $peafowl_instance is_hierarchical]} continue
  set reset_pin [get_pins [get_full_name $peafowl_instance]/core_rst_n]
  set reset_slew [get_property $reset_pin slew_max_rise]
  set reset_arcs {}
  foreach edge [get_timing_edges -from [get_pins [get_full_name $peafowl_instance]/core_clk] -to $reset_pin] {
    if {[$edge role] eq "setup"} {
      lappend reset_arcs [get_property $edge delay_max_rise]
    }
  }
  if {![string is double -strict $reset_slew] || abs($reset_slew) > 1e6 || [llength $reset_arcs] != 1} {
    error "peafowl_smbd_top.sdc: no rising slew or no single setup arc at [get_full_name $reset_pin]"
  }
  set reset_budget [tcl::mathfunc::min {*}[lmap table $reset_tables {peafowl_reset_budget $table $reset_slew}]]
  set_max_delay [format %.2f [expr {$reset_budget + [lindex $reset_arcs 0]}]] -ignore_clock_latency -rise_to $reset_pin
}
