# static drop of one supply net with some layers' resistance cut to nearly nothing
read_db $::env(IR_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set net [$block findNet $::env(IR_NET)]

foreach {layer ohms} $::env(IR_OHMS) {
  if {[lsearch -exact $::env(IR_SHORT) $layer] >= 0} { set ohms 1e-4 }
  [$tech findLayer $layer] setResistance $ohms
}
foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage $::env(IR_VOLTS) }
  if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}

set instances [dict create]
foreach inst [$block getInsts] { dict set instances [string map {\\ {}} [$inst getName]] $inst }
set allowance [dict create {*}$::env(IR_MACRO_WATTS)]

set powers [open $::env(IR_POWER)]
gets $powers
while {[gets $powers line] >= 0} {
  lassign [split $line "\t"] name cell internal switching leakage total
  if {[dict exists $allowance $cell]} { set total [expr {$total + [dict get $allowance $cell]}] }
  if {$total == 0.0} continue
  if {![dict exists $instances $name]} { error "ir_layers: no instance $name in the database" }
  psm::set_inst_power [dict get $instances $name] [sta::cmd_scene] $total
}
close $powers

# the bumps become the net's only pin, so the solver feeds it there and nowhere else
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} { set port [odb::dbBTerm_create $net bumps] }
set pin [odb::dbBPin_create $port]
set half [expr {0.8 * $dbu}]
foreach {layer x y} $::env(IR_SOURCES) {
  set cx [expr {round($x * $dbu)}]
  set cy [expr {round($y * $dbu)}]
  odb::dbBox_create $pin [$tech findLayer $layer] [expr {round($cx - $half)}] [expr {round($cy - $half)}] \
    [expr {round($cx + $half)}] [expr {round($cy + $half)}]
}
$pin setPlacementStatus FIRM
analyze_power_grid -net $::env(IR_NET) -voltage_file $::env(IR_OUT)
