add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# straps over the cell rows, cut at the tiles and their pin-edge bands
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.3
# One M6 pair stands on the middle of the spine and the others at the pitch around it, so the outermost pairs lie
# 9 um inside the rows. The rows beside the pin-edge bands carry most of the horizontal wiring into the tiles, and a
# pair there took every M6 track of its gcell row.
set m6_pitch 10.8
set m6_pair [expr {2 * 0.288 + 0.096}]
set m6_offset [expr {fmod($tile_height + $spine / 2 - $m6_pair / 2 - $row_height, $m6_pitch)}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset

# straps over the whole die
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.7

# The vias above M6 keep the cut pitches that the kit's spacing rules ask for, because pdngen's default arrays
# stand the cuts too close.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles, joined from their M6 straps to the M7 straps
# The halo keeps the core straps below M7 out of the band in front of each pin edge, and as far out of the
# channels as the rows beside the tiles allow.
define_pdn_grid -name tiles -macro -cells {^vnle_tile$} -voltage_domains CORE \
    -halo [list $::env(MACRO_HALO_X) $::env(PIN_EDGE_BAND)]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs, M5 straps across their M4 supply pins and straps up to M7 over them
# The drop analysis draws each SRAM's 12 mA from one of its supply pins, so the straps over the SRAMs are as dense
# as their signal pins allow.
define_pdn_grid -name srams -macro -cells {^fakeregfile_} -voltage_domains CORE -halo 0.54
add_pdn_stripe -grid srams -layer M5 -width 0.216 -spacing 0.072 -pitch 1.08 -offset 0.6
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch 1.08 -offset 0.5
add_pdn_stripe -grid srams -layer M7 -width 0.544 -spacing 0.256 -pitch 2.16 -offset 0.5
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid srams -layers {M7 M8} -cut_pitch 0.078

pdngen
