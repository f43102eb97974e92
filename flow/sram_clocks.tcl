set block [ord::get_db_block]
set sram_clock_pins {clk rclk wclk}

proc is_sram {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] && [string match fake* [$master getName]]}
}

# first call, before the tree: each SRAM clock pin leaves its net, so that the tree builder
# does not give the macros a tree of their own
if {![info exists ::sram_clock_nets]} {
  set ::sram_clock_nets {}
  foreach inst [$block getInsts] {
    if {![is_sram $inst]} continue
    foreach pin $sram_clock_pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      lappend ::sram_clock_nets [list [$inst getName] $pin [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
  puts "sram clocks: [llength $::sram_clock_nets] pins taken off the clock net"
  return
}

# second call, after the tree: each SRAM gets a leaf buffer of its own beside the leaf buffer of
# the nearest register whose clock comes from the same net through buffers alone, fed from the
# same branch. A clock pin of 25 fF hung on a register leaf took it to 85 ps of slew.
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

set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set sram_nets [dict create]
foreach entry $::sram_clock_nets {
  lassign $entry inst_name pin net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  if {![dict exists $leaves $net_name]} {
    error "sram clocks: no register leaf under $net_name for $inst_name/$pin"
  }
  lassign [$iterm getAvgXY] found x y

  # one buffer for each macro, which drives all its clock pins
  if {![dict exists $sram_nets $inst_name]} {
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
    set index [dict size $sram_nets]
    set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
    set sram_net [odb::dbNet_create $block "sram_clock_$index"]
    $sram_net setSigType CLOCK
    [$buffer findITerm A] connect $branch
    [$buffer findITerm Y] connect $sram_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set sram_nets $inst_name $sram_net
    puts [format "sram clocks: %s on %s, beside %s, whose registers lie %.1f um away" $inst_name \
      [$sram_net getName] [$leaf_driver getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }
  $iterm connect [dict get $sram_nets $inst_name]
}
global_connect
unset ::sram_clock_nets
