read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
    read_lef $lef
}
foreach file $::env(MACRO_LEFS) {
    read_lef $file
}
read_def $::env(DEF_FILE)
if {[info exists ::env(SPARE_MAP)]} {
    source [file join [file dirname [info script]] .. spare_map.tcl]
}

save_image -resolution $::env(IMAGE_RESOLUTION) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(IMAGE_FILE)
