set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {ss ff}}]

# libraries
define_corners {*}$corners
foreach corner $corners {
    set files [dict get [dict create ss $::env(SLOW_LIB_FILES) tt $::env(TYPICAL_LIB_FILES) ff $::env(FAST_LIB_FILES)] $corner]
    foreach file $files {
        read_liberty -corner $corner $file
    }
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)

# design
if {[string match *.odb $::env(DESIGN_INPUT)]} {
    read_db $::env(DESIGN_INPUT)
} else {
    read_verilog $::env(DESIGN_INPUT)
    link_design $::env(DESIGN_NAME)
}

# constraints and wires
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
