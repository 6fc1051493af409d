set reports $::env(REPORTS_DIR)
file mkdir $reports
foreach name {DESIGN_INPUT SPEF_FILE SDC_FILE} {
    if {![file isfile $::env($name)]} {
        error "threshold trace: $name $::env($name) is not a file"
    }
}

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] parasitics.tcl]
source [file join [file dirname [info script]] path_classes.tcl]

# the class of a path, by the first class whose start, end and clock patterns all match
proc matches {patterns name} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc path_class {path} {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    set start_clock [expr {$start_clock eq "" ? "" : [get_name $start_clock]}]
    set end_clock [expr {$end_clock eq "" ? "" : [get_name $end_clock]}]
    regsub {/[^/]*$} $start {} start_cell
    foreach {name spec} $::path_classes {
        if {[dict exists $spec from] && ![matches [dict get $spec from] $start]
            && ![matches [dict get $spec from] $start_cell]} {
            continue
        }
        if {[dict exists $spec to] && ![matches [dict get $spec to] $end]} {
            continue
        }
        if {[dict exists $spec from_clock] && [dict get $spec from_clock] ne $start_clock} {
            continue
        }
        if {[dict exists $spec to_clock] && [dict get $spec to_clock] ne $end_clock} {
            continue
        }
        return $name
    }
    return other
}

# fast-threshold cells by role: the port clock tree and its gate are fast by choice, the rest came from repair
set counts {}
set slacks {}
set rows {}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match $::env(TRACE_PATTERN) $master] || [string match FILLER* $master]
        || [string match TAPCELL* $master]} {
        continue
    }
    incr total
    set name [$inst getName]
    set cell [sta::db_inst_to_sta $inst]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set clock_net 0
    foreach pin $outputs {
        if {[llength [get_property $pin clocks]]} {
            set clock_net 1
        }
    }
    if {$clock_net || [string match ICG* $master]} {
        dict incr counts "clock tree"
        lappend rows [list $name $master "clock tree" - - -]
        continue
    }
    set paths {}
    if {[llength $outputs]} {
        set paths [find_timing_paths -through $outputs -path_delay max -group_path_count 1]
    }
    if {![llength $paths]} {
        dict incr counts "untimed"
        lappend rows [list $name $master untimed - - -]
        continue
    }
    set path [lindex $paths 0]
    set class [path_class $path]
    set slack [format %.1f [get_property $path slack]]
    dict incr counts $class
    dict lappend slacks $class $slack
    lappend rows [list $name $master $class $slack [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}

set stream [open $reports/vt_cells.tsv w]
puts $stream [join {instance master class {worst setup slack (ps)} start end} \t]
foreach row $rows {
    puts $stream [join $row \t]
}
close $stream

set stream [open $reports/vt_classes.rpt w]
puts $stream "cells matching $::env(TRACE_PATTERN) in $::env(DESIGN_INPUT) by the class of their worst setup path at SS"
puts $stream "parasitics $::env(SPEF_FILE), written by flow/top/vt_trace.tcl\n"
puts $stream [format "%-40s %6s %10s %10s %10s" class cells {min (ps)} {median} {max (ps)}]
foreach class [lsort [dict keys $counts]] {
    set values [expr {[dict exists $slacks $class] ? [lsort -real [dict get $slacks $class]] : {}}]
    if {[llength $values]} {
        set line [format "%-40s %6d %10s %10s %10s" $class [dict get $counts $class] [lindex $values 0] \
            [lindex $values [expr {[llength $values] / 2}]] [lindex $values end]]
    } else {
        set line [format "%-40s %6d %10s %10s %10s" $class [dict get $counts $class] - - -]
    }
    puts $stream $line
}
puts $stream [format "%-40s %6d" total $total]
close $stream
puts "threshold trace: $total cells, report in $reports/vt_classes.rpt"
