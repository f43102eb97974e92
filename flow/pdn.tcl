add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails on M1 and M2, straps on M5 and M6, a mesh on M8 and M9 for the bumps
define_pdn_grid -name core -voltage_domains CORE -pins {M9} -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M6 and M8 run the same way, so sparse M7 straps carry the current between them
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch $::env(M7_STRAP_PITCH) -offset 2.7
set top_width $::env(TOP_STRAP_WIDTH)
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing [expr {$::env(M8_STRAP_PITCH) / 2 - $top_width}] \
  -pitch $::env(M8_STRAP_PITCH) -offset [expr {$::env(M8_STRAP_PITCH) / 4}]
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing [expr {$::env(BUMP_PITCH) / 2 - $top_width}] \
  -pitch $::env(BUMP_PITCH) -offset [expr {$::env(BUMP_PITCH) / 4}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# default via arrays break the V6 and V8 spacing rules of the kit
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: straps on M5 over each macro join its M4 supply pins to the core's M6
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram.*} \
  -halo "$::env(SRAM_GRID_HALO) $::env(SRAM_GRID_HALO)" -grid_over_boundary
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

# the register files are 8.36 um wide, so that pitch gave them three straps a rail and a fifth of
# a 256x128's vias, and they read 2.5 times the other macros' drop: their straps are three times denser
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells {fakeregfile.*} \
  -halo "$::env(SRAM_GRID_HALO) $::env(SRAM_GRID_HALO)" -grid_over_boundary
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch 0.9 -offset 0.45
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}

pdngen
