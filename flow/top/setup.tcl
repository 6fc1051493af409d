set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {ss ff}}]

# libraries
define_corners {*}$corners
foreach corner $corners {
    switch $corner {
        ff { set files [concat $::env(FAST_LIB_FILES) $::env(MACRO_FAST_LIBS)] }
        tt { set files [concat $::env(TYPICAL_LIB_FILES) $::env(MACRO_TYPICAL_LIBS)] }
        default { set files [concat $::env(SLOW_LIB_FILES) $::env(MACRO_SLOW_LIBS)] }
    }
    foreach file $files {
        read_liberty -corner $corner $file
    }
}
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
    read_lef $lef
}
foreach file $::env(MACRO_LEFS) {
    read_lef $file
}

# design
if {[string match *.odb $::env(DESIGN_INPUT)]} {
    read_db $::env(DESIGN_INPUT)
} else {
    read_verilog $::env(DESIGN_INPUT)
    link_design $::env(DESIGN_NAME)
}

# the tool's own commands and options
source $::env(PNR_OPTIONS)

# constraints and wires
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_wire_rc -signal -resistance $::env(SIGNAL_WIRE_RES) -capacitance $::env(SIGNAL_WIRE_CAP)
set_dont_use $::env(DONT_USE_CELLS)
