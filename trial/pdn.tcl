add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The grid generator can't reach a copy's M9 pins, since it keeps its straps off the copies, and
# then stops on the pins it finds cut off (PDN-0179). The copies leave the supply nets while it
# runs, and the straps over their pins are drawn below.
set block [ord::get_db_block]
set copies [list [$block findInst u_port0] [$block findInst u_port1]]
foreach copy $copies {
  foreach name {VDD VSS} {
    [$copy findITerm $name] disconnect
  }
}

# The top's M9 straps stand on the x of the copies' own M9 supply pins (the block's VDD strap
# nearest its west edge gives the offset), so that they can meet.
set dbu [$block getDbUnitsPerMicron]
set copy [$block findInst u_port0]
lassign [$copy getLocation] copy_x copy_y
set first_vdd ""
foreach mpin [[[$copy getMaster] findMTerm VDD] getMPins] {
  foreach shape [$mpin getGeometry] {
    set center [expr {$copy_x + ([$shape xMin] + [$shape xMax]) / 2}]
    if {$first_vdd eq "" || $center < $first_vdd} {
      set first_vdd $center
    }
  }
}
set core_x [[$block getCoreArea] xMin]
set bump_pitch $::env(BUMP_PITCH)
set top_offset [expr {fmod(($first_vdd - $core_x) / double($dbu), $bump_pitch)}]

# core grid: rails on M1 and M2, straps on M5 and M6, a mesh on M8 and M9
define_pdn_grid -name core -voltage_domains CORE -pins {M9} -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# M6 straps stand half a pitch from the block's offset, which put a VSS strap 0.21 um above the
# upper copy's notch floor, against the pins' access wires
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 3.213
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch $::env(M7_STRAP_PITCH) -offset 2.7
set top_width $::env(TOP_STRAP_WIDTH)
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing [expr {$::env(M8_STRAP_PITCH) / 2 - $top_width}] \
  -pitch $::env(M8_STRAP_PITCH) -offset [expr {$::env(M8_STRAP_PITCH) / 4}]
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing [expr {$bump_pitch / 2 - $top_width}] \
  -pitch $bump_pitch -offset $top_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# default via arrays break the V6 and V8 spacing rules of the kit
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

pdngen

# The generator joins the rails of the strip west of the copies by M9 straps of its own, 0.52 um
# apart against the kit's wide-metal spacing. They are removed: the strip's M5 straps reach M9
# through the channel and the south margin, which check_power_grid confirms below.
set repairs 0
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9" && [$box getDX] < round($top_width * $dbu)} {
        odb::dbSBox_destroy $box
        incr repairs
      }
    }
  }
}
foreach name {VDD VSS} {
  foreach bterm [[$block findNet $name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M9" && [$box getDX] < round($top_width * $dbu)} {
          odb::dbBox_destroy $box
        }
      }
    }
  }
}
puts "pdn: $repairs narrow M9 straps of the generator removed, with their pins"

# M9 over the copies: one strap of the top on each x where a copy has a supply pin, over the
# whole core, so that it joins the generator's straps in the margins, channel and notches
set tech [[ord::get_db] getTech]
set m9 [$tech findLayer M9]
set core [$block getCoreArea]
set drawn {}
foreach copy $copies {
  lassign [$copy getLocation] copy_x copy_y
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach mpin [[[$copy getMaster] findMTerm $name] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "M9"} continue
        set x1 [expr {$copy_x + [$shape xMin]}]
        set x2 [expr {$copy_x + [$shape xMax]}]
        if {[dict exists $drawn "$name $x1 $x2"]} continue
        set wire [odb::dbSWire_create $net ROUTED]
        odb::dbSBox_create $wire $m9 $x1 [$core yMin] $x2 [$core yMax] STRIPE
        dict set drawn "$name $x1 $x2" 1
      }
    }
  }
}
puts "pdn: [dict size $drawn] M9 straps drawn over the copies' supply pins"
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
