set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# centre of the credit check, stage C3 and its result registers
set sum_x 0
set sum_y 0
set count 0
foreach inst [$block getInsts] {
  if {![string match {u_credit_unit.c3_*} [$inst getName]] && ![string match {u_credit_unit.result_*} [$inst getName]]} continue
  lassign [$inst getLocation] x y
  incr sum_x $x
  incr sum_y $y
  incr count
}
if {$count == 0} {
  error "spares: no credit-check register found in u_credit_unit"
}
set centre_x [expr {$sum_x / $count}]
set centre_y [expr {$sum_y / $count}]
puts [format "spares: credit check centred at (%.2f, %.2f) um over %d registers" \
  [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}] $count]

# spare gates and flops; there is no two-input multiplexer in the library, so AO22 stands in for one
set kinds {
  nand2 NAND2x1_ASAP7_75t_R 8
  nor2 NOR2x1_ASAP7_75t_R 8
  inv INVx2_ASAP7_75t_R 8
  aoi21 AOI21x1_ASAP7_75t_R 4
  oai21 OAI21x1_ASAP7_75t_R 4
  xor2 XOR2x1_ASAP7_75t_R 4
  mux2 AO22x1_ASAP7_75t_R 4
  flop DFFHQNx1_ASAP7_75t_R 6
}
set ties_per_cell 8
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set clock_net [[$block findBTerm core_clk] getNet]

# a square block of slots around the centre, filled row by row, which legalisation then spreads
set pitch [expr {round(2.0 * $dbu)}]
set row_height [expr {round(0.27 * $dbu)}]
set total 0
foreach {kind master_name number} $kinds {
  incr total $number
}
set side [expr {int(ceil(sqrt($total)))}]

set slot 0
set tie_net "NULL"
set tie_loads $ties_per_cell
set ties 0
foreach {kind master_name number} $kinds {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  for {set index 0} {$index < $number} {incr index} {
    set inst [odb::dbInst_create $block $master "spare_cc_${kind}_$index"]
    set x [expr {$centre_x + ($slot % $side - $side / 2) * $pitch}]
    set y [expr {$centre_y + ($slot / $side - $side / 2) * 4 * $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr slot

    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $clock_net
        continue
      }
      if {$tie_loads == $ties_per_cell} {
        set tie [odb::dbInst_create $block $tie_master "spare_cc_tie_$ties"]
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        set tie_net [odb::dbNet_create $block "spare_cc_tie_${ties}_low"]
        [$tie findITerm L] connect $tie_net
        incr ties
        set tie_loads 0
      }
      $iterm connect $tie_net
      incr tie_loads
    }
  }
}

# gates and ties stay as they are; a dont_touch flop would stop the clock tree builder
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_cc_* $name] && ![string match spare_cc_flop_* $name]} {
    set_dont_touch [get_cells $name]
  }
}
global_connect
puts "spares: $total cells and $ties ties"
