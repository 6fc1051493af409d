set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
source [file join [file dirname [info script]] setup.tcl]

# netlist for the simulator, without physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP ENDCAP} || [$master isFiller]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUTPUT)
