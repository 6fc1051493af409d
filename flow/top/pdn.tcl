add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# straps over the cell rows, cut at the tiles
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 21.6 -offset 0.3
# The M6 pairs in the spine stand 8.8 um from the south tile row and 8.7 um from the north one, clear of the
# bands where the tile wires turn off their pins. The offset keeps the straps' place on the M6 tracks.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.049

# straps over the whole die
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4

# The vias above M6 keep the cut pitches that the kit's spacing rules ask for (V6 and V7 0.078 um,
# V8 0.114 um), because pdngen's default arrays stand the cuts too close.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles, joined from their M6 straps to the M7 straps
define_pdn_grid -name tiles -macro -cells {^vnle_tile$} -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAMs, M5 straps across their M4 supply pins
define_pdn_grid -name srams -macro -cells {^fakeregfile_} -voltage_domains CORE -halo 0.54
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen
