set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $::env(DESIGN_OUTPUT).lef
} else {
    write_timing_model -scene $::env(VIEW) -library_name [file tail $::env(DESIGN_OUTPUT)]_$::env(VIEW) \
        $::env(DESIGN_OUTPUT)_$::env(VIEW).lib

    source [file join [file dirname [info script]] .. liberty_outline.tcl]
}
