# chains are cut from the placed flops by location: flops sorted by x make one band for each
# chain, and each band runs up its west half and down its east half, so both ends sit low
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)

# clock port behind a clock pin, through buffers and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

# scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    error "scan stitch: no clock port found behind [$inst getName]"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $x $y $inst]
}
dict for {root flops} $domains {
  puts "scan stitch: [llength $flops] flops on $root"
}
set core_flops [expr {[dict exists $domains core_clk] ? [dict get $domains core_clk] : {}}]
set fabric_flops [expr {[dict exists $domains hclk] ? [lsort -real -index 1 [lsort -real -index 0 [dict get $domains hclk]]] : {}}]
if {[dict size $domains] > 2 || [llength $core_flops] == 0} {
  error "scan stitch: expected flops on core_clk and hclk only, found [dict keys $domains]"
}

# Flops named by the SCAN_GATE_GROUPS pattern (the read slots' in the derivative; empty: none)
# follow the other flops of their clock net (the root's, or one clock gate's) in a band: a group
# goes in where its first flop stands in the band's order, and every other group runs backwards, so
# that a scan hop leaves a gated tree once for each group, not once for each flop where the slots'
# copies of one bit sit side by side behind different gates (runs/r32_fix.rst). Other flops keep
# the band's order.
proc gate_groups {path} {
  set groups [dict create]
  foreach flop $path {
    set inst [lindex $flop 2]
    if {[string match $::env(SCAN_GATE_GROUPS) [$inst getName]]} {
      dict lappend groups [[$inst findITerm CLK] getNet] $flop
    }
  }
  set ordered {}
  set done [dict create]
  set backwards 0
  foreach flop $path {
    set inst [lindex $flop 2]
    if {![string match $::env(SCAN_GATE_GROUPS) [$inst getName]]} {
      lappend ordered $flop
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {[dict exists $done $net]} continue
    dict set done $net 1
    set members [dict get $groups $net]
    lappend ordered {*}[expr {$backwards ? [lreverse $members] : $members}]
    set backwards [expr {!$backwards}]
  }
  return $ordered
}

# equal lengths: the first chains take one flop more where the count does not divide
set total [expr {[llength $core_flops] + [llength $fabric_flops]}]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
}

# hclk flops come first, so that one lockup latch serves each chain that holds both clocks
set core_flops [lsort -real -index 0 $core_flops]
set chains {}
set fabric_left $fabric_flops
set core_next 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [lindex $lengths $chain]
  set fabric_part [lrange $fabric_left 0 [expr {$length - 1}]]
  set fabric_left [lrange $fabric_left $length end]
  set core_take [expr {$length - [llength $fabric_part]}]
  set band [lrange $core_flops $core_next [expr {$core_next + $core_take - 1}]]
  incr core_next $core_take

  set half [expr {[llength $band] / 2}]
  set up [lsort -real -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set down [lsort -real -decreasing -index 1 [lrange $band $half end]]
  set path [concat $up $down]
  if {$::env(SCAN_GATE_GROUPS) ne ""} {
    set path [gate_groups $path]
  }
  lappend chains [list $fabric_part $path]
}

# a synchronizer's first stage never ends a chain
proc first_stage {inst} {
  string match "*.stage1*" [$inst getName]
}

set latch_master [$db findMaster $::env(LOCKUP_LATCH)]
set report {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [lindex $chains $chain] fabric_part core_part
  # nor feeds the lockup latch, whose data input is not a scan input that scan_en cuts off
  if {[llength $fabric_part] > 1 && [llength $core_part] && [first_stage [lindex $fabric_part end 2]]} {
    set fabric_part [concat [lrange $fabric_part 0 end-2] [list [lindex $fabric_part end] [lindex $fabric_part end-1]]]
  }
  set order [lmap flop [concat $fabric_part $core_part] {lindex $flop 2}]
  if {[first_stage [lindex $order end]]} {
    set last [lindex $order end]
    set order [lreplace $order end end]
    set order [linsert $order end-1 $last]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $net
  }

  set latches 0
  set previous_root ""
  foreach inst $order {
    set clock_net [[$inst findITerm CLK] getNet]
    set root [clock_root $clock_net]
    if {$previous_root eq "hclk" && $root ne "hclk"} {
      # lockup latch: transparent while hclk is low, so the last hclk flop's data holds past the core_clk edge
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect $previous_clock
      set net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
      [$latch findITerm Q] connect $net
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      incr latches
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
    set previous $inst
    set previous_clock $clock_net
    set previous_root $root
  }

  # scan_out is tied low in the netlist until now
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads [lmap iterm [$old getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 0} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  lappend report [list $chain [llength $order] [llength $fabric_part] $latches [[lindex $order 0] getName] [[lindex $order end] getName]]
}

set out [open $::env(STAGE_DIR)/scan_chains.txt w]
puts $out "chain length hclk_flops lockup_latches first last"
foreach row $report {
  puts $out [join $row " "]
}
close $out
puts "scan stitch: $chain_count chains of [lindex $lengths end] to [lindex $lengths 0] flops"
