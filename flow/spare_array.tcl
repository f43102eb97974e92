# Spare-cell array for metal-only changes (doc/floorplan.rst, Spare cells).
#
# Groups stand on an offset lattice over the L's rows: x pitch SPARE_PITCH, lattice rows
# SPARE_PITCH / 2 apart, every other lattice row shifted by half a pitch. Lattice rows of even
# index hold full groups (flip-flops and XOR2 too), odd ones light groups. Each lattice point
# is moved to the nearest free span of a row within half a lattice row and a quarter pitch,
# else dropped and reported. Groups are FIXED before global placement, so the placer works round
# them; they are added after the scan swap, so their plain flops stay off the chains.
#
# Names: spare_gNNN_KIND_K. Gate inputs and flop data pins are tied low through the group's
# own TIELO cell (32 loads at most); outputs stay open; flop clock pins are on core_clk, and
# in groups inside SPARE_HCLK_REGION also on hclk, before the clock tree is built.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# not yet sourced by the flow: a first trial (runs/spare_array_trial.rst) left coverage holes
foreach {name value} {SPARE_PITCH 27.54 SPARE_HCLK_REGION {100 5 165 100}} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
set pitch [um $::env(SPARE_PITCH)]
set step [expr {$pitch / 2}]
lassign $::env(SPARE_HCLK_REGION) hx0 hy0 hx1 hy1
set hclk_region [list [um $hx0] [um $hy0] [um $hx1] [um $hy1]]

# kind, master, count in a full group, count in a light group, count added in the hclk region
set kinds {
  inv   INVx2_ASAP7_75t_R    2 2 0
  buf   BUFx2_ASAP7_75t_R    1 1 0
  nand2 NAND2x1_ASAP7_75t_R  2 2 0
  nor2  NOR2x1_ASAP7_75t_R   2 2 0
  aoi21 AOI21x1_ASAP7_75t_R  1 1 0
  oai21 OAI21x1_ASAP7_75t_R  1 1 0
  ao22  AO22x1_ASAP7_75t_R   2 1 0
  xor2  XOR2x1_ASAP7_75t_R   1 0 0
  dff   DFFHQNx1_ASAP7_75t_R 2 0 0
  dffh  DFFHQNx1_ASAP7_75t_R 0 0 2
  tiehi TIEHIx1_ASAP7_75t_R  1 1 0
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set loads_per_tie 32
set core_clock [[$block findBTerm core_clk] getNet]
set fabric_clock [[$block findBTerm hclk] getNet]
foreach {kind master_name full light hclk} $kinds {
  if {[$db findMaster $master_name] eq "NULL"} {
    error "spare array: no master $master_name"
  }
}

# occupied spans of each row: taps, end caps and anything else placed so far
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient]]
}
set site_width [expr {round(0.054 * $dbu)}]

proc span_free {y x0 x1} {
  global occupied
  if {![dict exists $occupied $y]} {
    return 1
  }
  foreach span [dict get $occupied $y] {
    lassign $span a b
    if {$x0 < $b && $a < $x1} {
      return 0
    }
  }
  return 1
}

# the nearest free span of width w to (x, y) within the search window, or {}
proc find_span {x y w dx_max dy_max} {
  global rows site_width
  set best {}
  set best_cost {}
  foreach row $rows {
    lassign $row rx0 ry rx1 orient
    set dy [expr {abs($ry - $y)}]
    if {$dy > $dy_max || $rx1 - $rx0 < $w} continue
    # candidate origins on the site grid, outward from x
    set base [expr {$rx0 + (($x - $w / 2 - $rx0) / $site_width) * $site_width}]
    for {set k 0} {$k <= 2 * $dx_max / $site_width} {incr k} {
      set offset [expr {($k + 1) / 2 * $site_width * ($k % 2 ? 1 : -1)}]
      if {abs($offset) > $dx_max} break
      set cx [expr {$base + $offset}]
      if {$cx < $rx0 || $cx + $w > $rx1} continue
      if {![span_free $ry $cx [expr {$cx + $w}]]} continue
      set cost [expr {abs($offset) + $dy}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best [list $cx $ry $orient]
        set best_cost $cost
      }
      break
    }
  }
  return $best
}

lassign [[$block getCoreArea] ll] core_x0 core_y0
lassign [[$block getCoreArea] ur] core_x1 core_y1
set group 0
set dropped 0
set cells 0
set ties 0
set lattice_row 0
for {set y [expr {$core_y0 + $step / 2}]} {$y < $core_y1} {incr y $step} {
  set full [expr {$lattice_row % 2 == 0}]
  set shift [expr {$lattice_row % 2 ? $pitch / 2 : 0}]
  for {set x [expr {$core_x0 + $pitch / 4 + $shift}]} {$x < $core_x1} {incr x $pitch} {
    set in_hclk [expr {$x >= [lindex $hclk_region 0] && $x <= [lindex $hclk_region 2] \
      && $y >= [lindex $hclk_region 1] && $y <= [lindex $hclk_region 3]}]
    # the group's cells, and its width with the ties
    set members {}
    set inputs 0
    foreach {kind master_name n_full n_light n_hclk} $kinds {
      set count [expr {$full ? $n_full : $n_light}]
      if {$in_hclk} {
        incr count $n_hclk
      }
      for {set k 0} {$k < $count} {incr k} {
        set master [$db findMaster $master_name]
        lappend members [list $kind $k $master]
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne "CLK"} {
            incr inputs
          }
        }
      }
    }
    set tie_count [expr {($inputs + $loads_per_tie - 1) / $loads_per_tie}]
    for {set k 0} {$k < $tie_count} {incr k} {
      lappend members [list tielo $k $tie_master]
    }
    set width 0
    foreach member $members {
      incr width [[lindex $member 2] getWidth]
    }
    set place [find_span $x [expr {$y - [um 0.135]}] $width [expr {$pitch / 4}] [expr {$step / 2}]]
    if {$place eq ""} {
      # nothing free near the point: a macro or its halo, or outside the L
      incr dropped
      continue
    }
    lassign $place px py orient
    set name_base [format "spare_g%03d" $group]
    set tie_nets {}
    for {set k 0} {$k < $tie_count} {incr k} {
      lappend tie_nets [odb::dbNet_create $block "${name_base}_low_$k"]
    }
    set load 0
    foreach member $members {
      lassign $member kind k master
      set inst [odb::dbInst_create $block $master "${name_base}_${kind}_$k"]
      $inst setOrient $orient
      $inst setLocation $px $py
      $inst setPlacementStatus LOCKED
      set px [expr {$px + [$master getWidth]}]
      incr cells
      if {$kind eq "tielo"} {
        [$inst findITerm L] connect [lindex $tie_nets $k]
        incr ties
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect [expr {$kind eq "dffh" ? $fabric_clock : $core_clock}]
          continue
        }
        $iterm connect [lindex $tie_nets [expr {$load / $loads_per_tie}]]
        incr load
      }
    }
    dict lappend occupied $py [list [lindex $place 0] $px]
    incr group
  }
  incr lattice_row
}

# fixed for the placer; gates and ties untouched by repair, flops left free for the tree builder
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_g* $name]} continue
  if {![regexp {_dffh?_\d+$} $name]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_g*_low_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "spare array: $group groups, $cells cells ($ties ties), $dropped lattice points dropped"
