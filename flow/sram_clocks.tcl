set block [ord::get_db_block]
set sram_clock_pins {clk rclk wclk}

proc is_sram {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] && [string match fake* [$master getName]]}
}

# first call, before the tree: each SRAM clock pin is driven by a clock gate of its own, whose clock
# input leaves the net, so that the tree builder does not give the gates and macros a tree of their own
if {![info exists ::sram_clock_gates]} {
  set ::sram_clock_gates {}
  foreach inst [$block getInsts] {
    if {![is_sram $inst]} continue
    foreach pin $sram_clock_pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set gate ""
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} { set gate [$driver getInst] }
      }
      if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "sram clocks: [$inst getName]/$pin is not driven by a clock gate"
      }
      set clock [$gate findITerm CLK]
      lappend ::sram_clock_gates [list [$gate getName] [[$clock getNet] getName]]
      $clock disconnect
    }
  }
  puts "sram clocks: [llength $::sram_clock_gates] macro clock gates taken off the clock net"
  return
}

# second call, after the tree: each macro clock gate stands in for a leaf buffer, fed from the branch
# that feeds the leaf buffer of the nearest register under the same root, so that the macro is clocked
# with the registers. A macro clock pin of 25 fF hung on a register leaf took it to 85 ps of slew.
proc tree_root {net} {
  set inversions 0
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list [$net getName] $inversions]
    }
    set master [[$driver getInst] getMaster]
    set name [$master getName]
    if {![string match BUF* $name] && ![string match INV* $name] && ![string match CKINV* $name]} {
      return [list [$net getName] $inversions]
    }
    if {![string match BUF* $name]} {
      incr inversions
    }
    set next "NULL"
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "NULL"} {
      return [list "" $inversions]
    }
    set net $next
  }
  return [list "" $inversions]
}

# leaf nets by root, each with the registers that it clocks
set leaves [dict create]
foreach inst [$block getInsts] {
  if {[is_sram $inst]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  if {![string match *DFF* [[$inst getMaster] getName]] && ![string match SDF* [[$inst getMaster] getName]]} continue
  set net [$clock getNet]
  lassign [tree_root $net] root inversions
  if {$root eq "" || $inversions % 2} continue
  lassign [$inst getLocation] x y
  dict lappend leaves $root [list $x $y $net]
}

set gate_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_GATE)]
foreach entry $::sram_clock_gates {
  lassign $entry gate_name net_name
  set gate [$block findInst $gate_name]
  if {![dict exists $leaves $net_name]} {
    error "sram clocks: no register leaf under $net_name for $gate_name"
  }
  lassign [$gate getLocation] x y

  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves $net_name] {
    lassign $leaf leaf_x leaf_y leaf_net
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf_net
      set best_distance $distance
    }
  }
  set leaf_driver ""
  foreach leaf_iterm [$best getITerms] {
    if {[$leaf_iterm isOutputSignal]} {
      set leaf_driver [$leaf_iterm getInst]
    }
  }
  set branch [[$leaf_driver findITerm A] getNet]
  $gate swapMaster $gate_master
  [$gate findITerm CLK] connect $branch
  puts [format "sram clocks: %s on %s, beside %s, whose registers lie %.1f um away" $gate_name \
    [$branch getName] [$leaf_driver getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
global_connect
unset ::sram_clock_gates
