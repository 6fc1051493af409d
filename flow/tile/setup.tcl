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
foreach lef $::env(SC_LEF) {
    read_lef $lef
}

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
source $::env(PNR_OPTIONS)
source [file join [file dirname [info script]] .. repair.tcl]

# The tile's cells after scan swap are held to the outline's utilization band, 57% to 59% of the released core
# (doc/floorplan.rst, "Tile"). Each stage reports its cell area against that budget. Later stages add the clock tree
# and repair, which the band does not count, so only the floorplan stage, right after the swap, must lie inside it.
proc report_cell_budget {stage} {
    set block [ord::get_db_block]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set core 0.0
    foreach row [$block getRows] {
        set site [$row getSite]
        set core [expr {$core + [$row getSiteCount] * [$site getWidth] * [$site getHeight] / $micron / $micron}]
    }
    set cells 0.0
    set spares 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_WELLTAP" || [$master getType] eq "ENDCAP" || [$master isFiller]} {
            continue
        }
        set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
        if {[string match spare_c* [$inst getName]]} {
            set spares [expr {$spares + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    lassign $::env(UTILIZATION_BAND) low high
    set inside [expr {$cells >= $core * $low / 100.0 && $cells <= $core * $high / 100.0}]
    puts [format "cell budget, %s: %.1f um2 of cells, %.2f%% of the %.1f um2 core; budget after scan swap %.1f to %.1f um2 (%g%% to %g%%)%s; spare cells %.1f um2, %.2f%% with them" \
        $stage $cells [expr {100.0 * $cells / $core}] $core [expr {$core * $low / 100.0}] [expr {$core * $high / 100.0}] \
        $low $high [expr {$inside ? "" : ", outside the band"}] $spares [expr {100.0 * ($cells + $spares) / $core}]]
    return $inside
}
