set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. classes.tcl]

# netlist for the simulator, without physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[physical_only $master]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUTPUT)
