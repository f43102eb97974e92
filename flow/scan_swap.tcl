# plain flops become scan flops of the same drive and flavour; the ASAP7 scan flops have only QN,
# as the plain ones do, so D, CLK and QN carry over unchanged
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set kept [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    if {[$master isSequential] && ![$master isBlock]} {
      dict lappend kept [$master getName] [$inst getName]
    }
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
  if {$scan_master eq "NULL"} {
    error "scan swap: no SDFHx${drive}_ASAP7_75t_${flavour} in the libraries"
  }

  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_scan_q"]
  }
  odb::dbInst_destroy $inst

  # SI loops back to the flop's own output until the chains are stitched after placement
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm QN] connect $output
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $output
  incr swapped
}

puts "scan swap: $swapped flops replaced"
dict for {name instances} $kept {
  puts "scan swap: [llength $instances] of $name left out of the chains, such as [lindex $instances 0]"
}
