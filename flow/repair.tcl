# library cells of these names in every corner's libraries
proc lib_cells_named {names} {
    return [get_lib_cells [lmap name $names { string cat */ $name }]]
}

# hold repair with the kit's delay cells, which stay barred for every other step
proc repair_hold_to {margin args} {
    set delay_cells [lib_cells_named $::env(HOLD_CELLS)]
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $margin {*}$args
    set_dont_use $delay_cells
}

proc repair_hold {args} {
    repair_hold_to $::env(HOLD_MARGIN) {*}$args
}

# cells that only setup repair may take, such as a faster threshold, less those barred for every step
proc setup_only_cells {} {
    if {![info exists ::env(SETUP_CELLS)] || $::env(SETUP_CELLS) eq ""} {
        return {}
    }
    set cells {}
    foreach cell [get_lib_cells [lmap pattern $::env(SETUP_CELLS) { string cat */ $pattern }]] {
        set name [get_name $cell]
        set barred 0
        foreach pattern $::env(DONT_USE_CELLS) {
            if {$pattern ni $::env(SETUP_CELLS) && [string match $pattern $name]} {
                set barred 1
                break
            }
        }
        if {!$barred} {
            lappend cells $cell
        }
    }
    return $cells
}

proc repair_setup_to {margin args} {
    set freed [setup_only_cells]
    if {$freed ne ""} {
        unset_dont_use $freed
    }
    repair_timing -setup -setup_margin $margin {*}$args
    if {$freed ne ""} {
        set_dont_use $freed
    }
}

# setup repair only where an end misses the margin (ps), and only on the cells of failing paths
# Logic is kept as it stands (no pin swaps, rebuilt cones or gate copies), so that a near-met block is not reworked.
proc repair_setup_misses {margin} {
    set worst [sta::worst_slack -max]
    if {$worst >= $margin} {
        puts "setup repair: worst slack $worst meets the margin of $margin"
        return
    }
    repair_setup_to $margin -skip_pin_swap -skip_gate_cloning {*}$::repair_setup_focus
}
