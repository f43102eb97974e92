# every M9 supply pin shape of both copies must lie under a top M9 shape of its own net
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set missed 0
set covered 0
foreach name {u_port0 u_port1} {
  set copy [$block findInst $name]
  lassign [$copy getLocation] copy_x copy_y
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {[[$copy findITerm $net_name] getNet] ne $net} {
      puts "supply: FAIL $name/$net_name is not on net $net_name"
      incr missed
      continue
    }
    set straps {}
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach mpin [[[$copy getMaster] findMTerm $net_name] getMPins] {
      foreach shape [$mpin getGeometry] {
        set x1 [expr {$copy_x + [$shape xMin]}]
        set y1 [expr {$copy_y + [$shape yMin]}]
        set x2 [expr {$copy_x + [$shape xMax]}]
        set y2 [expr {$copy_y + [$shape yMax]}]
        set found ""
        foreach strap $straps {
          lassign $strap sx1 sy1 sx2 sy2
          if {$sx1 <= $x1 && $sx2 >= $x2 && $sy1 <= $y1 && $sy2 >= $y2} {
            set found $strap
            break
          }
        }
        set pin [format "%s/%s M9 (%.3f %.3f) (%.3f %.3f)" $name $net_name [expr {$x1 / double($dbu)}] \
          [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
        if {$found eq ""} {
          puts "supply: FAIL $pin has no top M9 shape of its net over it"
          incr missed
        } else {
          lassign $found sx1 sy1 sx2 sy2
          puts [format "supply: pass %s under the top strap (%.3f %.3f) (%.3f %.3f)" $pin [expr {$sx1 / double($dbu)}] \
            [expr {$sy1 / double($dbu)}] [expr {$sx2 / double($dbu)}] [expr {$sy2 / double($dbu)}]]
          incr covered
        }
      }
    }
  }
}
puts "supply: $covered pin shapes covered, $missed missed"
if {$missed || !$covered} {
  error "supply: the top's M9 does not cover every supply pin of the copies"
}
