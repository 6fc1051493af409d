# coefficient broadcast held to the tiles' input budget
# The tiles compare each coefficient input with its register ahead of a clock-gate enable, and their own constraints
# take those inputs COEFFICIENT_BUDGET ps after the mean clock arrival. A path delay to a block pin counts the pin's
# setup as well, so the budget can't be written as an exception in the constraints. For each setup repair, every
# coefficient pin gets a max delay of the earlier of its clock requirement and the budget, plus its own setup, and the
# exceptions are taken off again after the repair.
proc coefficient_pins {} {
    return [get_pins $::env(COEFFICIENT_PINS)]
}

# required time of each pin, the earlier of rise and fall
proc coefficient_required {pins} {
    return [lmap pin $pins {
        expr {min([get_property $pin slack_max_rise] + [get_property $pin arrival_max_rise],
            [get_property $pin slack_max_fall] + [get_property $pin arrival_max_fall])}
    }]
}

proc hold_coefficient_budget {} {
    set pins [coefficient_pins]
    set mean [get_property [lindex $::clk_outside 3] arrival_max_rise]
    set limit [expr {$mean + $::env(COEFFICIENT_BUDGET)}]
    set clock_required [coefficient_required $pins]

    # A max delay of 0 leaves minus the pin's setup as its required time.
    set_max_delay 0 -to $pins
    set setups [lmap required [coefficient_required $pins] { expr {-$required} }]
    unset_path_exceptions -to $pins

    set held 0
    foreach pin $pins required $clock_required setup $setups {
        if {$limit < $required} {
            incr held
        }
        set_max_delay [expr {min($required, $limit) + $setup}] -to $pin
    }
    puts [format "coefficient budget: %d pins, %d held to %.1f ps after the mean clock arrival of %.1f ps" \
        [llength $pins] $held $::env(COEFFICIENT_BUDGET) $mean]
}

proc release_coefficient_budget {} {
    unset_path_exceptions -to [coefficient_pins]
}
