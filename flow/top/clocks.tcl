set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
if {[info exists ::env(SPEF_FILE)]} {
    read_spef $::env(SPEF_FILE)
    read_sdc $::env(SDC_FILE)
    read_spef $::env(SPEF_FILE)
} else {
    set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
    estimate_parasitics -placement
    read_sdc $::env(SDC_FILE)
}
source [file join [file dirname [info script]] .. clock_report.tcl]
