# constraints of the trial top in functional mode, for its layout and for timing with the
# blocks as timing models or flat; ::trial_corner names the corner (SS, TT or FF)
if {![info exists ::trial_corner]} {
  set ::trial_corner SS
}

# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# hclk
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode
set_case_analysis 0 [get_ports {p0_scan_en p1_scan_en}]

# derates of the top's cells and nets, and of the blocks' own cells when they are read flat
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram_cells [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_128x64}]
if {[llength $sram_cells]} {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells
}


# drivers and loads outside the top
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets of the west and south edges count from the top's clock at the neighbours' latency.
# The NIC clocks those registers with the block's own port registers, so that latency is the mean
# arrival at the copy's clock pin plus the block's mean port-register latency at the corner, from
# its views. Each budget takes the buffer that drives the copy's clock pin as its reference pin, so
# that it follows the tree at every corner. OpenSTA takes that pin's late arrival in setup checks
# and its early one in hold checks, with no reconvergence credit against the copy's own clock path,
# so half the spread between the two is taken back in each budget.
proc block_port_latency {clock} {
  set file [open $::env(TRIAL_VIEWS)/reports/port_latency_$::trial_corner.txt]
  set text [read $file]
  close $file
  if {![regexp -line [format {^%s\s+\d+\s+\S+\s+(\S+)\s} $clock] $text -> mean]} {
    error "trial.sdc: no $clock row in the port latency report of $::trial_corner"
  }
  return $mean
}

proc clock_driver {pin} {
  set drivers {}
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] {
    if {![get_property $driver is_hierarchical]} {
      lappend drivers $driver
    }
  }
  if {[llength $drivers] != 1} {
    error "trial.sdc: [llength $drivers] drivers of $pin"
  }
  return [lindex $drivers 0]
}

# {early late} rising arrival of a clock at a pin, in the session's corner
proc clock_arrival {pin clock} {
  set scene {}
  if {[llength [sta::scenes]] > 1} {
    set scene [list -scene $::trial_corner]
  }
  sta::with_output_to_variable text [list report_arrival {*}$scene -digits 3 $pin]
  if {![regexp [format {\(%s \^\) r (\S+):(\S+)} $clock] $text -> early late]
      || ![string is double -strict $early] || ![string is double -strict $late]} {
    error "trial.sdc: no rising $clock arrival at [get_full_name $pin]\n$text"
  }
  list $early $late
}

# {-clock ... -reference_pin ...} and the latency and half spread that a budget takes, in ps.
# Before the tree every register is clocked at the source.
proc port_clock {copy clock} {
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return [list [list -clock $clock] 0.0 0.0]
  }
  set driver [clock_driver u_port$copy/$clock]
  lassign [clock_arrival $driver $clock] early late
  list [list -clock $clock -reference_pin $driver] [block_port_latency $clock] [expr {($late - $early) / 2.0}]
}

proc port_budgets {copy clock inputs outputs budget} {
  lassign [port_clock $copy $clock] start latency half
  if {[llength $inputs]} {
    set_input_delay {*}$start -max [expr {$budget + $latency - $half}] $inputs
    set_input_delay {*}$start -min [expr {$latency + $half}] $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$start -max [expr {$budget - $latency + $half}] $outputs
    set_output_delay {*}$start -min [expr {-$latency - $half}] $outputs
  }
}

foreach copy {0 1} {
  # west edge
  set west_inputs [get_ports "p${copy}_smb_req_valid p${copy}_smb_req_data[*] p${copy}_smb_req_last
    p${copy}_stor_tvalid p${copy}_stor_tdata[*] p${copy}_stor_tkeep[*] p${copy}_stor_tlast
    p${copy}_stor_tuser p${copy}_host_cpl_ready"]
  set west_outputs [get_ports "p${copy}_smb_req_ready p${copy}_stor_tready p${copy}_host_cpl_valid
    p${copy}_host_cpl_data[*]"]
  port_budgets $copy core_clk $west_inputs $west_outputs 550
  set_load 8 $west_outputs

  # scan
  port_budgets $copy core_clk [get_ports "p${copy}_scan_in[*]"] [get_ports "p${copy}_scan_out[*]"] 400

  # AHB-Lite
  set ahb_inputs [get_ports "p${copy}_ahb_hsel p${copy}_ahb_haddr[*] p${copy}_ahb_htrans[*]
    p${copy}_ahb_hwrite p${copy}_ahb_hsize[*] p${copy}_ahb_hwdata[*] p${copy}_ahb_hready"]
  set ahb_outputs [get_ports "p${copy}_ahb_hreadyout p${copy}_ahb_hresp p${copy}_ahb_hrdata[*]"]
  port_budgets $copy hclk $ahb_inputs $ahb_outputs 1000
  port_budgets $copy hclk [get_ports p${copy}_hresetn] {} 800

  # The reset is asynchronous and reaches only the block's reset synchronizer, which takes the
  # release within the block's own 1.0 ns bound. The bound runs through the copy's pin, so that
  # the views' bound to a model's pin, which ends there, outranks it.
  set_max_delay 1000 -ignore_clock_latency -through [get_pins u_port${copy}/core_rst_n]
  set_false_path -hold -from [get_ports p${copy}_core_rst_n]
}

# the crossings between the clocks inside each copy, as the block constrains them
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# what the block's views ask of a top level for each copy
source $::env(TRIAL_VIEWS)/peafowl_smbd_top.sdc
