read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
    read_lef $lef
}
read_def $::env(DEF_FILE)
if {[info exists ::env(SPARE_MAP)]} {
    source [file join [file dirname [info script]] .. spare_map.tcl]
}

save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)
