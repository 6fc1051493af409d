set started [clock milliseconds]

foreach name {DESIGN_INPUT SPEF_FILE SDC_FILE LEVEL_SETUP} {
    if {![file isfile $::env($name)] || ![file readable $::env($name)]} {
        error "reach: $name $::env($name) is not a readable file"
    }
}
if {$::env(CORNERS) ne "ss"} {
    error "reach: stage delays are read at ss alone, not at $::env(CORNERS)"
}

# level setup and extracted wires
# The constraints count the port budgets from the clock arrivals on these wires, so they are read after the
# parasitics, and the parasitics once more for the port loads that the constraints set.
set ::clock_tree_built 1
source $::env(LEVEL_SETUP)
read_spef $::env(SPEF_FILE)
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)
set micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]

# drivers without parasitics, in full or in part
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found [0-9]+ unannotated drivers} $annotation]
    || ![regexp {Found [0-9]+ partially unannotated drivers} $annotation]} {
    error "reach: unreadable annotation report: [string trim $annotation]"
}
set unannotated [dict create]
foreach line [split $annotation \n] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
        dict set unannotated $name 1
    }
}

proc location {pin} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
        error "reach: pin [get_full_name $pin] has no shape to take a location from"
    }
    return [list [expr {$x / $::micron}] [expr {$y / $::micron}]]
}

proc worst_delay {from to} {
    set edges [get_timing_edges -from $from -to $to]
    if {![llength $edges]} {
        return ""
    }
    set worst ""
    foreach edge $edges {
        foreach property {delay_max_rise delay_max_fall} {
            set delay [get_property $edge $property]
            if {[string is double -strict $delay] && ($worst eq "" || $delay > $worst)} {
                set worst $delay
            }
        }
    }
    return $worst
}

# The edge delays are checked against the calculator's own report of the worst arc, so that a change in what the
# edge properties hold cannot pass unseen. The calculator adds a delay for inputs that switch together to the
# table value of a multi-input arc, and the edge carries the sum.
proc reported_delay {from to} {
    with_output_to_variable text { report_dcalc -from $from -to $to -max -digits 4 }
    set arcs {}
    foreach line [split $text \n] {
        if {[regexp {^Delay = (-?[0-9.]+)} $line -> delay]} {
            lappend arcs $delay
        } elseif {[regexp {^Inputs that switch together: delay (-?[0-9.]+)} $line -> extra] && [llength $arcs]} {
            lset arcs end [expr {[lindex $arcs end] + $extra}]
        }
    }
    set worst ""
    foreach delay $arcs {
        if {$worst eq "" || $delay > $worst} {
            set worst $delay
        }
    }
    if {$worst eq ""} {
        error "reach: report_dcalc from [get_full_name $from] to [get_full_name $to] gives no delay"
    }
    return $worst
}

# drivers of the cluster kinds
# Nets with a port, a clock or no load are left out, and so are constant nets (scan enable in the functional
# mode), which carry no arrival and whose edges the timer leaves at zero. Each left-out net is counted by its reason.
file mkdir $::env(REPORTS_DIR)
set stream [open $::env(REPORTS_DIR)/stages.tsv w]
puts $stream [join {kind driver net fanout input input_slew cell_delay sink wire_delay distance} \t]
set skipped [dict create port 0 clock 0 constant 0 unloaded 0 unconnected 0]
set drivers 0
set rows 0
foreach kind $::env(REACH_DRIVERS) {
    set master [get_lib_cells -quiet */$kind]
    if {![llength $master]} {
        error "reach: no library cell $kind"
    }
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $kind"] {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        if {[llength $output] != 1} {
            error "reach: [get_full_name $cell] has [llength $output] outputs"
        }
        set net [get_nets -quiet -of_objects $output]
        if {$net in {"" NULL}} {
            dict incr skipped unconnected
            continue
        }
        if {[get_property $output is_clock] || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
            dict incr skipped clock
            continue
        }
        if {![string is double -strict [get_property $output arrival_max]]
            || [get_property $output arrival_max] < -1e20} {
            dict incr skipped constant
            continue
        }
        if {[llength [get_ports -quiet -of_objects $net]]} {
            dict incr skipped port
            continue
        }
        set sinks [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {![llength $sinks]} {
            dict incr skipped unloaded
            continue
        }
        if {[dict exists $unannotated [get_full_name $output]]} {
            error "reach: [get_full_name $net], driven by [get_full_name $output], has no parasitics from\
                $::env(SPEF_FILE)"
        }

        # worst arc through the cell
        set cell_delay ""
        set worst_input ""
        set input_slew ""
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
            set delay [worst_delay $input $output]
            if {$delay ne "" && ($cell_delay eq "" || $delay > $cell_delay)} {
                set cell_delay $delay
                set worst_input $input
                set input_slew [expr {max([get_property $input slew_max_rise], [get_property $input slew_max_fall])}]
            }
        }
        if {$cell_delay eq ""} {
            error "reach: no timed arc through [get_full_name $cell] ($kind)"
        }
        set reported [reported_delay $worst_input $output]
        if {abs($reported - $cell_delay) > 0.01} {
            error "reach: [get_full_name $worst_input] to [get_full_name $output]: edge delay $cell_delay ps,\
                report_dcalc $reported ps"
        }

        # wire to each sink
        lassign [location $output] x0 y0
        foreach sink $sinks {
            set wire_delay [worst_delay $output $sink]
            if {$wire_delay eq ""} {
                error "reach: no wire delay from [get_full_name $output] to [get_full_name $sink]"
            }
            lassign [location $sink] x1 y1
            set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            puts $stream [join [list $kind [get_full_name $cell] [get_full_name $net] [llength $sinks] \
                [get_name $worst_input] [format %.3f $input_slew] [format %.4f $cell_delay] [get_full_name $sink] \
                [format %.4f $wire_delay] [format %.3f $distance]] \t]
            incr rows
        }
        incr drivers
    }
}
close $stream

set seconds [expr {([clock milliseconds] - $started) / 1e3}]
puts [format "reach: %d drivers and %d sinks, each worst arc as report_dcalc gives it; left out: %s; %.1f s" \
    $drivers $rows [join [lmap {reason count} $skipped { string cat "$count $reason" }] ", "] $seconds]
if {!$drivers} {
    error "reach: no driver of the kinds $::env(REACH_DRIVERS)"
}
