set report_file $::env(CLOCK_REPORT)
set label "mode $::env(MODE), corner [join $::env(CORNERS) {, }]"
file mkdir [file dirname $report_file]

# clock slew limits from the constraints
set constraints [file rootname $report_file].sdc
write_sdc $constraints
set limits [dict create]
set stream [open $constraints]
foreach line [split [read $stream] \n] {
    if {[regexp {^set_max_transition (.*-clock_path.* )?([-0-9.eE]+) \[get_clocks \{?([^\]\}]+)\}?\]} $line -> flags value names]} {
        foreach name $names {
            dict set limits $name $value
        }
    }
}
close $stream
file delete $constraints

proc pin_kind {pin} {
    set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    if {[get_property $cell is_clock_gate]} {
        return gate
    } elseif {[get_property $cell is_buffer]} {
        return buffer
    } elseif {[get_property $cell is_inverter]} {
        return inverter
    } elseif {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        return macro
    }
    return register
}

set lines {}
set failures {}
foreach clock [all_clocks] {
    if {[get_property $clock is_virtual]} {
        continue
    }
    set name [get_name $clock]
    set limit [expr {[dict exists $limits $name] ? [dict get $limits $name] : ""}]

    # walk the tree from the source through buffers and gates
    set front {}
    foreach source [get_property $clock sources] {
        lappend front [get_nets -of_objects $source]
    }
    set seen [dict create]
    set rows {}
    set sinks {}
    while {[llength $front]} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        if {[dict exists $seen [get_full_name $net]]} {
            continue
        }
        dict set seen [get_full_name $net] 1
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set kind [pin_kind $pin]
            set slew [get_property $pin slew_max]
            lappend rows [list $slew $kind [get_full_name $pin]]
            if {$kind in {register macro}} {
                lappend sinks [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
                    [get_full_name $pin]]
            } else {
                foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
                    lappend front [get_nets -of_objects $output]
                }
            }
        }
    }
    if {![llength $sinks]} {
        lappend failures "$name reaches no register"
        continue
    }

    # insertion delay and skew over the sinks
    set late [lmap sink $sinks { lindex $sink 0 }]
    set early [lmap sink $sinks { lindex $sink 1 }]
    set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    set skew [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]
    set rows [lsort -real -decreasing -index 0 $rows]
    lassign [lindex $rows 0] worst worst_kind worst_pin
    lappend lines [format "%s, %s: %d pins, %d sinks" $name $label [llength $rows] [llength $sinks]]
    lappend lines [format "  insertion delay late %.1f to %.1f, mean %.1f, early from %.1f" \
        [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] $mean [tcl::mathfunc::min {*}$early]]
    lappend lines [format "  skew %.1f" $skew]
    lappend lines [format "  worst slew %.1f at %s (%s), limit %s" $worst $worst_pin $worst_kind \
        [expr {$limit eq "" ? "none" : $limit}]]
    foreach row $rows {
        lassign $row slew kind pin
        lappend lines [format "  %8.1f  %-8s  %s" $slew $kind $pin]
        if {$limit ne "" && $slew > $limit} {
            lappend failures [format "%s: slew %.1f at %s is over the limit %s" $name $slew $pin $limit]
        }
    }
}

set stream [open $report_file w]
puts $stream [join [concat $failures $lines] \n]
close $stream
foreach line [lrange $lines 0 3] {
    puts $line
}
if {[llength $failures]} {
    error "clock report, $label: [llength $failures] failures, first: [lindex $failures 0]"
}
