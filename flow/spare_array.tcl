# Spare-cell array for metal-only changes (doc/floorplan.rst, Spare cells).
#
# Groups stand on an offset lattice: x pitch SPARE_PITCH, lattice rows half a pitch apart, every
# other one shifted by half a pitch. Even lattice rows hold full groups, odd ones light groups.
# A point moves to the nearest free span within a quarter pitch and half a lattice row, in one
# piece or, in narrow channels, up to four pieces on nearby rows, else it is dropped. Row sites
# then left beyond SPARE_REACH of a group, or SPARE_FLOP_REACH of a full one, get a group of
# their own. Groups are FIXED before global placement and added after the scan swap, so their
# flops stay off the chains. Names: spare_gNNN_KIND_K; tie nets spare_gNNN_low_K.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

set pitch [um $::env(SPARE_PITCH)]
set step [expr {$pitch / 2}]
lassign $::env(SPARE_HCLK_REGION) hx0 hy0 hx1 hy1
set hclk_region [list [um $hx0] [um $hy0] [um $hx1] [um $hy1]]

# kind, master, count in a full group, count in a light group, count added in the hclk region
set kinds {
  inv   INVx2_ASAP7_75t_R    2 2 0
  buf   BUFx2_ASAP7_75t_R    1 0 0
  nand2 NAND2x1_ASAP7_75t_R  2 2 0
  nor2  NOR2x1_ASAP7_75t_R   2 2 0
  aoi21 AOI21x1_ASAP7_75t_R  1 1 0
  oai21 OAI21x1_ASAP7_75t_R  1 1 0
  ao22  AO22x1_ASAP7_75t_R   1 1 0
  xor2  XOR2x1_ASAP7_75t_R   1 0 0
  dff   DFFHQNx1_ASAP7_75t_R 2 0 0
  dffh  DFFHQNx1_ASAP7_75t_R 0 0 2
  tiehi TIEHIx1_ASAP7_75t_R  1 0 0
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

# Row slivers between a macro's halo and the core edge hold a cell or two between their end
# caps, far from any channel that a group can stand in, so nothing is placed there.
set slivers 0
foreach row $rows {
  lassign $row rx0 ry rx1
  if {$rx1 - $rx0 >= [um $::env(SPARE_MIN_ROW)]} continue
  # the sliver between its end caps
  set x0 $rx0
  set x1 $rx1
  if {[dict exists $occupied $ry]} {
    foreach span [dict get $occupied $ry] {
      lassign $span a b
      if {$b <= $rx0 || $a >= $rx1} continue
      if {$a <= $x0} {
        set x0 [expr {max($x0, $b)}]
      } else {
        set x1 [expr {min($x1, $a)}]
      }
    }
  }
  if {$x1 > $x0} {
    odb::dbBlockage_create $block $x0 $ry $x1 [expr {$ry + [um 0.27]}]
    incr slivers
  }
}
set rows [lmap row $rows {expr {[lindex $row 2] - [lindex $row 0] < [um $::env(SPARE_MIN_ROW)] ? [continue] : $row}}]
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

# one group: its cells side by side from the span's origin, inputs on its own TIELO
proc group_members {full in_hclk} {
  global kinds db tie_master loads_per_tie
  set members {}
  set inputs 0
  foreach {kind master_name n_full n_light n_hclk} $kinds {
    set count [expr {$full ? $n_full : $n_light}]
    if {$in_hclk} {
      incr count $n_hclk
    }
    set master [$db findMaster $master_name]
    for {set k 0} {$k < $count} {incr k} {
      lappend members [list $kind $k $master]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne "CLK"} {
          incr inputs
        }
      }
    }
  }
  for {set k 0} {$k < ($inputs + $loads_per_tie - 1) / $loads_per_tie} {incr k} {
    lappend members [list tielo $k $tie_master]
  }
  return $members
}

proc in_hclk_region {x y} {
  global hclk_region
  lassign $hclk_region x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

set groups {}
proc add_group {x y full dx_max dy_max} {
  global block occupied groups core_clock fabric_clock loads_per_tie
  set in_hclk [in_hclk_region $x $y]
  set members [group_members $full $in_hclk]
  set width 0
  foreach member $members {
    incr width [[lindex $member 2] getWidth]
  }

  # one span, or where the channels are narrower than the group, pieces on nearby rows
  set saved $occupied
  set pieces {}
  foreach count {1 2 3 4} {
    set pieces {}
    set piece {}
    set piece_width 0
    foreach member $members {
      set member_width [[lindex $member 2] getWidth]
      if {[llength $piece] && $piece_width + $member_width > ($width + $count - 1) / $count} {
        lappend pieces [list $piece $piece_width]
        set piece {}
        set piece_width 0
      }
      lappend piece $member
      incr piece_width $member_width
    }
    lappend pieces [list $piece $piece_width]
    set spans {}
    foreach piece $pieces {
      lassign $piece piece_members piece_width
      set place [find_span $x [expr {$y - [um 0.135]}] $piece_width $dx_max $dy_max]
      if {$place eq ""} break
      lassign $place px py
      dict lappend occupied $py [list $px [expr {$px + $piece_width}]]
      lappend spans $place
    }
    if {[llength $spans] == [llength $pieces]} break
    set occupied $saved
    set spans {}
  }
  if {![llength $spans]} {
    return 0
  }
  set name_base [format "spare_g%03d" [llength $groups]]
  set tie_nets {}
  foreach member $members {
    if {[lindex $member 0] eq "tielo"} {
      lappend tie_nets [odb::dbNet_create $block "${name_base}_low_[lindex $member 1]"]
    }
  }
  set load 0
  set sum_x 0
  set sum_y 0
  foreach piece $pieces span $spans {
    lassign $span px py orient
    foreach member [lindex $piece 0] {
      lassign $member kind k master
      set inst [odb::dbInst_create $block $master "${name_base}_${kind}_$k"]
      $inst setOrient $orient
      $inst setLocation $px $py
      $inst setPlacementStatus LOCKED
      set px [expr {$px + [$master getWidth]}]
      if {$kind eq "tielo"} {
        [$inst findITerm L] connect [lindex $tie_nets $k]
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
    incr sum_x [expr {[lindex $span 0] + [lindex $piece 1] / 2}]
    incr sum_y [expr {[lindex $span 1] + [um 0.135]}]
  }
  set pieces_count [llength $spans]
  lappend groups [list [expr {$sum_x / $pieces_count}] [expr {$sum_y / $pieces_count}] $full $in_hclk [llength $members]]
  return 1
}

# lattice points, each on the nearest free span near it, else a wider search
lassign [[$block getCoreArea] ll] core_x0 core_y0
lassign [[$block getCoreArea] ur] core_x1 core_y1
set dropped 0
set lattice_row 0
for {set y [expr {$core_y0 + $step / 2}]} {$y < $core_y1} {incr y $step} {
  set full [expr {$lattice_row % 2 == 0}]
  set shift [expr {$lattice_row % 2 ? $pitch / 2 : 0}]
  for {set x [expr {$core_x0 + $pitch / 4 + $shift}]} {$x < $core_x1} {incr x $pitch} {
    if {![add_group $x $y $full [expr {$pitch / 4}] [expr {$step / 2}]]} {
      incr dropped
    }
  }
  incr lattice_row
}
set lattice_groups [llength $groups]

# Points that fell on macros, the notch or halos leave holes in the channels and strips. Row
# samples farther than the reach from any group, or from a group with flops, get a group of
# their own at the nearest free span, worst sample first.
set reach [um $::env(SPARE_REACH)]
set flop_reach [um $::env(SPARE_FLOP_REACH)]
# every other row and every 1.08 um, each row's last site too, against the reach less the
# sampling's own error
set samples {}
foreach row $rows {
  lassign $row rx0 ry rx1
  if {($ry / [um 0.27]) % 2} continue
  for {set sx [expr {$rx0 + [um 0.027]}]} {$sx < $rx1} {incr sx [um 1.08]} {
    lappend samples [list $sx [expr {$ry + [um 0.135]}]]
  }
  lappend samples [list [expr {$rx1 - [um 0.027]}] [expr {$ry + [um 0.135]}]]
}
set reach [expr {$reach - [um 0.9]}]
set flop_reach [expr {$flop_reach - [um 0.9]}]

proc worst_sample {need_full} {
  global samples groups
  set worst {}
  set worst_distance -1
  foreach sample $samples {
    lassign $sample sx sy
    set nearest {}
    foreach group $groups {
      lassign $group gx gy full
      if {$need_full && !$full} continue
      set distance [expr {abs($gx - $sx) + abs($gy - $sy)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst_distance} {
      set worst_distance $nearest
      set worst $sample
    }
  }
  return [list $worst $worst_distance]
}

set filled 0
foreach {need_full limit} [list 1 $flop_reach 0 $reach] {
  while {1} {
    lassign [worst_sample $need_full] sample distance
    if {$distance <= $limit} break
    lassign $sample sx sy
    set placed 0
    foreach window {0.25 0.5 1.0} {
      if {[add_group $sx $sy $need_full [expr {round($limit * $window)}] [expr {round($limit * $window)}]]} {
        set placed 1
        break
      }
    }
    if {!$placed} {
      puts [format "spare array: no free span within %.2f um of (%.2f, %.2f)" \
        [expr {$limit / double($dbu)}] [expr {$sx / double($dbu)}] [expr {$sy / double($dbu)}]]
      set samples [lsearch -all -inline -not -exact $samples $sample]
      continue
    }
    incr filled
  }
}

set cells 0
set full_groups 0
set hclk_groups 0
foreach group $groups {
  lassign $group gx gy full in_hclk count
  incr cells $count
  incr full_groups $full
  incr hclk_groups [expr {$full && $in_hclk}]
}
lassign [worst_sample 0] sample distance
lassign [worst_sample 1] flop_sample flop_distance
puts "spare array: $slivers row slivers blocked"
puts [format "spare array: %d groups (%d on the lattice, %d lattice points dropped, %d added for reach),\
  %d cells, %d full groups; worst reach %.2f um to any group, %.2f um to one with flops" \
  [llength $groups] $lattice_groups $dropped $filled $cells $full_groups \
  [expr {$distance / double($dbu)}] [expr {$flop_distance / double($dbu)}]]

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
