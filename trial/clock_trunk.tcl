# Trunks of core_clk and hclk from their pins on the south edge round the east side of the lower
# copy. The tree builder takes the copies for their size, which leaves out the east part of the L,
# and its wires across that part found no way round in global routing. Every trunk buffer is
# placed here, and the tree is built below one root in each notch.
source $::env(TRIAL_DIR)/outline.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set copy0 [$block findInst u_port0]
set copy1 [$block findInst u_port1]

proc outline_box {inst} {
  lassign [block_outline $inst] lower upper
  list [lindex $lower 0] [lindex $lower 1] [lindex $lower 2] [lindex $upper 3]
}

proc pin_x {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

lassign [outline_box $copy0] box0_x1 box0_y1 box0_x2 box0_y2
lassign [outline_box $copy1] box1_x1 box1_y1 box1_x2 box1_y2
set south_y [expr {([$core yMin] + $box0_y1) / 2}]
set east_x [expr {($box0_x2 + [$core xMax]) / 2}]
set channel_y [expr {($box0_y2 + $box1_y1) / 2}]
set notch0_y [expr {[lindex [block_notch $copy0] 1] + round(3.0 * $dbu)}]
set notch1_y [expr {[lindex [block_notch $copy1] 1] + round(3.0 * $dbu)}]
set step [expr {round(2.0 * $dbu)}]

# stand-in roots at the middle of each copy's stand-ins
proc stand_ins {copy} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match "p${copy}_launch_*" $name] || [string match "p${copy}_cap_*" $name]} {
      lappend pins $inst
    }
  }
  return $pins
}
foreach copy {0 1} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [stand_ins $copy] {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  set root_at($copy) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# {name x y loads}, leaves first, so that every load is on the clock's own net when its buffer goes
# in; the buffer step appends a number to each name, so ::trunk maps the names given to those made
proc trunk {clock nodes} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach node $nodes {
    lassign $node name x y loads
    set pins {}
    foreach load $loads {
      if {[string match */* $load]} {
        lappend pins $load
      } else {
        lappend pins $::trunk($load)/A
      }
    }
    set inst [insert_buffer -buffer_cell $::env(CTS_BUFFERS) -load_pins [get_pins $pins] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name ${name}_out]
    set ::trunk($name) [get_full_name $inst]
  }
  puts "clock trunk: [llength $nodes] buffers on $clock"
}

set stand_in_pins(0) [lmap inst [stand_ins 0] {string cat [$inst getName] /CLK}]
set stand_in_pins(1) [lmap inst [stand_ins 1] {string cat [$inst getName] /CLK}]
set pin0_x [pin_x $copy0 core_clk]
set pin1_x [pin_x $copy1 core_clk]
set middle_x [expr {($pin0_x + $east_x) / 2}]
set lower_y [expr {($south_y + $notch0_y) / 2}]
set upper_y [expr {($channel_y + $notch1_y) / 2}]
set half_y [expr {($notch0_y + $channel_y) / 2}]

# core_clk: one root per notch, both copies' pins from the trunk
trunk core_clk [list \
  [list p0_clock_root {*}$root_at(0) $stand_in_pins(0)] \
  [list p1_clock_root {*}$root_at(1) $stand_in_pins(1)] \
  [list p1_clock_pin_1 $pin1_x [expr {$channel_y - $step}] u_port1/core_clk] \
  [list p1_clock_pin_0 [expr {($pin1_x + $east_x) / 2}] [expr {$channel_y - $step}] p1_clock_pin_1] \
  [list clock_trunk_7 $east_x $notch1_y p1_clock_root] \
  [list clock_trunk_6 $east_x $upper_y clock_trunk_7] \
  [list clock_trunk_5 $east_x $channel_y [list clock_trunk_6 p1_clock_pin_0]] \
  [list clock_trunk_4 $east_x $half_y clock_trunk_5] \
  [list clock_trunk_3 $east_x $notch0_y [list clock_trunk_4 p0_clock_root]] \
  [list clock_trunk_2 $east_x $lower_y clock_trunk_3] \
  [list clock_trunk_1 $east_x $south_y clock_trunk_2] \
  [list clock_trunk_0 $middle_x $south_y clock_trunk_1] \
  [list p0_clock_pin $pin0_x $south_y [list u_port0/core_clk clock_trunk_0]]]

# hclk: a buffered net to both copies' pins, beside the core_clk trunk
set hpin0_x [pin_x $copy0 hclk]
set hpin1_x [pin_x $copy1 hclk]
trunk hclk [list \
  [list p1_hclk_pin_1 $hpin1_x [expr {$channel_y + $step}] u_port1/hclk] \
  [list p1_hclk_pin_0 [expr {($hpin1_x + $east_x) / 2}] [expr {$channel_y + $step}] p1_hclk_pin_1] \
  [list hclk_trunk_4 $east_x [expr {$channel_y + $step}] p1_hclk_pin_0] \
  [list hclk_trunk_3 $east_x [expr {$half_y + $step}] hclk_trunk_4] \
  [list hclk_trunk_2 $east_x [expr {$notch0_y + $step}] hclk_trunk_3] \
  [list hclk_trunk_1 $east_x [expr {$lower_y + $step}] hclk_trunk_2] \
  [list hclk_trunk_0 $east_x [expr {$south_y - $step}] hclk_trunk_1] \
  [list hclk_trunk_middle [expr {($hpin0_x + $east_x) / 2}] [expr {$south_y - $step}] hclk_trunk_0] \
  [list p0_hclk_pin $hpin0_x [expr {$south_y - $step}] [list u_port0/hclk hclk_trunk_middle]]]
detailed_placement
