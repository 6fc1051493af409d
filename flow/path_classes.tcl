set started [clock milliseconds]
set reports $::env(REPORTS_DIR)
set margin $::env(PATHS_MARGIN)
set path_limit 10000000
if {![string is double -strict $margin]} {
    error "path classes: the margin $margin is no number of ps"
}

foreach name {DESIGN_INPUT SPEF_FILE SDC_FILE PATH_CLASSES} {
    if {![file isfile $::env($name)] || ![file readable $::env($name)]} {
        error "path classes: $name $::env($name) is not a readable file"
    }
}
if {$::env(CORNERS) ne "ss"} {
    error "path classes: setup is read at ss alone, not at $::env(CORNERS)"
}

# the level's setup, beside its class table
# A final layout carries its clock trees, from which the constraints count the port budgets.
set ::clock_tree_built 1
source [file join [file dirname $::env(PATH_CLASSES)] setup.tcl]
file mkdir $reports

# parasitics and constraints
# The port budgets count from the clock arrivals on these wires, so the constraints are read again after them,
# and the parasitics once more for the port loads that the constraints set.
read_spef $::env(SPEF_FILE)
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

# annotation
# Drivers without a load, such as unused full-adder outputs and tie cells, have no net in the parasitics and are
# counted apart.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
    error "path classes: unreadable annotation report: [string trim $annotation]"
}
set unloaded 0
set missing {}
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
        set driver [get_ports -quiet $name]
    }
    # The timer names the missing net of an unconnected pin NULL.
    set net [expr {$driver eq "" ? "" : [get_nets -quiet -of_objects $driver]}]
    set loads {}
    if {$net ni {"" NULL}} {
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
            [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {[llength $loads]} {
        lappend missing $name
    } else {
        incr unloaded
    }
}
if {$unloaded + [llength $missing] != $unannotated} {
    error "path classes: the annotation report lists [expr {$unloaded + [llength $missing]}] drivers, not $unannotated"
}
set annotation_note "[llength $missing] loaded nets without parasitics, $partial in part, $unloaded drivers without a load"
puts "path classes: $annotation_note"
if {[llength $missing] || $partial} {
    error "path classes: $::env(SPEF_FILE) leaves [llength $missing] loaded nets and $partial in part without\
        parasitics: [join [lrange $missing 0 9] {, }]"
}

# class table of the level
source $::env(PATH_CLASSES)

# start points: input ports, registers, and the output pins of macros
# The timer counts a macro with a clocked output among the registers, so the macros are taken out of them.
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
set start_kinds {}
set start_names {}
set start_objects {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_sources} {
        lappend start_kinds port
        lappend start_names [get_full_name $port]
        lappend start_objects $port
    }
}
set macros {}
set macro_of {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set cell [sta::db_inst_to_sta $inst]
        dict set macros [get_full_name $cell] 1
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            lappend start_kinds pin
            lappend start_names [get_full_name $pin]
            lappend start_objects $pin
            dict set macro_of [get_full_name $pin] $cell
        }
    }
}
foreach cell [all_registers -cells] {
    if {![dict exists $macros [get_full_name $cell]]} {
        lappend start_kinds cell
        lappend start_names [get_full_name $cell]
        lappend start_objects $cell
    }
}
set start_count [llength $start_names]
set start_index {}
foreach name $start_names {
    dict set start_index $name [dict size $start_index]
}

# registers by clock
set clocked {}
foreach clock [all_clocks] {
    foreach cell [all_registers -cells -clock $clock] {
        dict set clocked [get_name $clock] [get_full_name $cell] 1
    }
}

proc instance_of {end} {
    set slash [string last / $end]
    return [expr {$slash < 0 ? "" : [string range $end 0 [expr {$slash - 1}]]}]
}

# The start of each path must be one of the start points asked for, or of all of them.
proc merge_worst {found paths starts} {
    foreach path $paths {
        set start [get_full_name [get_property $path startpoint]]
        if {![dict exists $::start_index $start]} {
            set start [instance_of $start]
        }
        if {![dict exists $::start_index $start]} {
            error "path classes: a path starts at [get_full_name [get_property $path startpoint]], which is no start point"
        }
        if {$starts ne "all" && ![dict exists $starts [dict get $::start_index $start]]} {
            error "path classes: a path from $start is outside the start points asked for"
        }
        set end [get_full_name [get_property $path endpoint]]
        if {![dict exists $found $end] || [get_property $path slack] < [get_property [dict get $found $end] slack]} {
            dict set found $end $path
        }
    }
    return $found
}

# worst path to each end point from a set of start indices: start indices or all, end points or all
# A macro's output pin is reached from the macro through that pin, so each pin is asked for on its own path set.
proc worst_paths {starts ends} {
    set options [list -path_delay max -group_path_count $::path_limit -endpoint_path_count 1]
    if {$ends ne "all"} {
        lappend options -to $ends
    }
    if {$starts eq "all"} {
        return [merge_worst {} [find_timing_paths {*}$options] all]
    }
    set plain {}
    set through {}
    set asked {}
    foreach index $starts {
        dict set asked $index 1
        if {[lindex $::start_kinds $index] eq "pin"} {
            set pin [lindex $::start_objects $index]
            dict lappend through [get_full_name [dict get $::macro_of [get_full_name $pin]]] $pin
        } else {
            lappend plain [lindex $::start_objects $index]
        }
    }
    set found {}
    if {[llength $plain]} {
        set found [merge_worst $found [find_timing_paths -from $plain {*}$options] $asked]
    }
    dict for {macro pins} $through {
        set found [merge_worst $found [find_timing_paths -from [get_cells $macro] -through $pins {*}$options] $asked]
    }
    return $found
}

# every timed end point with its worst path
set all_worst [worst_paths all all]
set end_objects {}
foreach path [dict values $all_worst] {
    dict set end_objects [get_full_name [get_property $path endpoint]] [get_property $path endpoint]
}
puts "path classes: [dict size $all_worst] timed end points, $start_count start points"

# start and end sets of each class
# A class names its start points by from, or from_clock for the registers of a clock, and its end points by to and
# to_clock, each as name patterns and all points where not given. Every pattern must match, so that a renamed
# register fails here instead of moving its paths to other. A class with optional, which gives the reason, may time
# no path.
set classes {}
foreach {name spec} $path_classes {
    set from [expr {[dict exists $spec from] ? [dict get $spec from] : "*"}]
    set to [expr {[dict exists $spec to] ? [dict get $spec to] : "*"}]
    set from_clock [expr {[dict exists $spec from_clock] ? [dict get $spec from_clock] : ""}]
    set to_clock [expr {[dict exists $spec to_clock] ? [dict get $spec to_clock] : ""}]
    foreach clock [concat $from_clock $to_clock] {
        if {![dict exists $clocked $clock]} {
            error "path classes: class '$name' names clock $clock, which clocks no register"
        }
    }
    set starts all
    if {$from ne "*" || $from_clock ne ""} {
        set starts {}
        set used {}
        for {set index 0} {$index < $start_count} {incr index} {
            set start [lindex $start_names $index]
            if {$from_clock ne "" && ([lindex $start_kinds $index] ne "cell"
                || ![dict exists $clocked $from_clock $start])} {
                continue
            }
            foreach pattern $from {
                if {[string match $pattern $start]} {
                    lappend starts $index
                    dict set used $pattern 1
                    break
                }
            }
        }
        foreach pattern $from {
            if {![dict exists $used $pattern]} {
                error "path classes: start pattern '$pattern' of class '$name' matches no start point"
            }
        }
    }
    set ends {}
    set used {}
    foreach end [dict keys $end_objects] {
        if {$to_clock ne "" && ![dict exists $clocked $to_clock [instance_of $end]]} {
            continue
        }
        foreach pattern $to {
            if {[string match $pattern $end]} {
                dict set ends $end 1
                dict set used $pattern 1
                break
            }
        }
    }
    foreach pattern $to {
        if {![dict exists $used $pattern]} {
            error "path classes: end pattern '$pattern' of class '$name' matches no timed end point"
        }
    }
    lappend classes [dict create name $name starts $starts ends $ends \
        optional [expr {[dict exists $spec optional] ? [dict get $spec optional] : ""}]]
}

# worst path of each end point in each class
set results {}
foreach class $classes {
    set ends [lmap end [dict keys [dict get $class ends]] { dict get $end_objects $end }]
    set found [expr {[llength $ends] ? [worst_paths [dict get $class starts] $ends] : {}}]
    lappend results $found
    if {![dict size $found] && [dict get $class optional] eq ""} {
        error "path classes: class '[dict get $class name]' has no timed path"
    }
}

# other: for each end point, the start points that no class of the end point takes
set signatures {}
dict for {end object} $end_objects {
    set signature {}
    foreach class $classes {
        lappend signature [dict exists [dict get $class ends] $end]
    }
    dict lappend signatures $signature $end
}
set other {}
dict for {signature ends} $signatures {
    set taken {}
    set everything 0
    foreach class $classes member $signature {
        if {!$member} {
            continue
        }
        if {[dict get $class starts] eq "all"} {
            set everything 1
            break
        }
        foreach index [dict get $class starts] {
            dict set taken $index 1
        }
    }
    if {$everything} {
        continue
    }
    set rest {}
    for {set index 0} {$index < $start_count} {incr index} {
        if {![dict exists $taken $index]} {
            lappend rest $index
        }
    }
    if {[llength $rest]} {
        set other [dict merge $other [worst_paths $rest [lmap end $ends { dict get $end_objects $end }]]]
    }
}
lappend classes [dict create name other starts {} ends {} optional {every path is in a named class}]
lappend results $other

# every end point's worst path must lie in a class
set unclassed {}
set misread {}
dict for {end path} $all_worst {
    set best {}
    foreach found $results {
        if {[dict exists $found $end]} {
            set slack [get_property [dict get $found $end] slack]
            if {$best eq "" || $slack < $best} {
                set best $slack
            }
        }
    }
    if {$best eq ""} {
        lappend unclassed $end
    } elseif {abs($best - [get_property $path slack]) > 0.01} {
        lappend misread "$end ([get_full_name [get_property $path startpoint]], [format %.2f [get_property $path slack]] ps)"
    }
}
if {[llength $unclassed]} {
    error "path classes: [llength $unclassed] timed end points are in no class: [join [lrange $unclassed 0 9] {, }]"
}
if {[llength $misread]} {
    error "path classes: the worst path of [llength $misread] end points is in no class:\
        [join [lrange $misread 0 9] {, }]"
}

# launch edge, then launch and capture clock arrivals relative to their edges, from a path's report
# A port launches at the clock arrival that its external delay counts from.
proc clock_arrivals {text start} {
    set section launch
    set edge {}
    set clock_time {}
    set launch_edge 0.0
    set launch -
    set capture -
    set found 0
    foreach line [split $text \n] {
        if {[regexp {data arrival time} $line]} {
            set section capture
            set edge {}
            set clock_time {}
            continue
        }
        if {[regexp {data required time} $line]} {
            break
        }
        if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:([\^v])\s+)?(.*)$} $line -> delay time mark description]} {
            continue
        }
        if {[regexp {^clock \S+ \((rise|fall) edge\)} $description]} {
            set edge $time
        } elseif {$section eq "launch" && !$found && $mark ne "" && [string first "$start " $description] == 0} {
            set found 1
            if {$edge ne ""} {
                set launch_edge $edge
            }
            if {$edge ne "" && $clock_time ne ""} {
                set launch [expr {$clock_time - $edge}]
            }
        } elseif {$mark ne "" && ![regexp {external delay} $description]} {
            set clock_time $time
        }
    }
    if {!$found} {
        error "path classes: no start point $start in the report of its path"
    }
    if {$edge ne "" && $clock_time ne ""} {
        set capture [expr {$clock_time - $edge}]
    }
    return [list $launch_edge $launch $capture]
}

set lib_properties {}
proc passes_through {cell} {
    set lib_cell [get_lib_cells -of_objects $cell]
    set master [get_name $lib_cell]
    if {![dict exists $::lib_properties $master]} {
        dict set ::lib_properties $master [expr {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]}]
    }
    return [dict get $::lib_properties $master]
}

proc ps {value} {
    return [expr {$value eq "-" ? "-" : [format %.1f $value]}]
}

# worst path of each class: logic depth, cell and wire delay, clock skew
# Depth counts the cells between the start and end points, buffers and inverters apart. Cell delay runs from the
# launch clock arrival, so it holds the clock-to-output delay, and a port's external delay is kept apart.
set header {class endpoints failing {worst slack (ps)} depth {cell (ps)} {wire (ps)} {skew (ps)} start end}
set detail_header {class {launch clock (ps)} {external (ps)} {cell (ps)} {wire (ps)} {arrival (ps)}
    {capture clock (ps)} {required (ps)} {slack (ps)}}
set rows {}
set detail_rows {}
set path_stream [open $reports/worst_paths.rpt w]
foreach class $classes found $results {
    set name [dict get $class name]
    if {![dict size $found]} {
        lappend rows [list $name 0 0 - - - - - "none: [dict get $class optional]" -]
        lappend detail_rows [list $name - - - - - - - -]
        continue
    }
    set failing 0
    set worst {}
    dict for {end path} $found {
        if {[get_property $path slack] < $margin} {
            incr failing
        }
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    set start_pin [get_property $worst startpoint]
    set end_pin [get_property $worst endpoint]
    set start [get_full_name $start_pin]
    set end [get_full_name $end_pin]
    set arrival [get_property $worst arrival]

    # the path's own report, from its start cell through its output pin
    set from [expr {[instance_of $start] eq "" ? [list -from $start_pin] \
        : [list -from [get_cells -of_objects $start_pin] -through $start_pin]}]
    with_output_to_variable text {
        report_checks {*}$from -to $end_pin -path_delay max -format full_clock_expanded -digits 3
    }
    puts $path_stream "class $name\n\n[string trim $text]\n"
    lassign [clock_arrivals $text $start] launch_edge launch capture

    # delays along the data path, whose points count from the launch edge
    set points [get_property $worst points]
    set start_arrival [get_property [lindex $points 0] arrival]
    set external 0.0
    set cell_delay 0.0
    if {[instance_of $start] eq ""} {
        set external [expr {$start_arrival - ($launch eq "-" ? 0.0 : $launch)}]
    } elseif {$launch ne "-"} {
        set cell_delay [expr {$start_arrival - $launch}]
    } else {
        error "path classes: the worst path of '$name' starts at $start without a launch clock"
    }
    set wire_delay 0.0
    set logic 0
    set buffers 0
    set previous_instance [instance_of $start]
    set end_instance [instance_of $end]
    set previous_arrival $start_arrival
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        set time [get_property $point arrival]
        set instance [instance_of [get_full_name $pin]]
        if {$instance eq "" || [get_property $pin direction] eq "input"} {
            set wire_delay [expr {$wire_delay + $time - $previous_arrival}]
        } else {
            set cell_delay [expr {$cell_delay + $time - $previous_arrival}]
        }
        set previous_arrival $time
        if {$instance ne "" && $instance ne $previous_instance && $instance ne $end_instance} {
            if {[passes_through [get_cells -of_objects $pin]]} {
                incr buffers
            } else {
                incr logic
            }
        }
        set previous_instance $instance
    }
    if {abs($launch_edge + $previous_arrival - $arrival) > 0.01} {
        error "path classes: the points of the worst path of '$name' end at $previous_arrival ps after the edge at\
            $launch_edge ps, not at $arrival ps"
    }

    set slack [get_property $worst slack]
    set skew [expr {$launch eq "-" || $capture eq "-" ? "-" : $capture - $launch}]
    lappend rows [list $name [dict size $found] $failing [ps $slack] "$logic+$buffers" [ps $cell_delay] \
        [ps $wire_delay] [ps $skew] $start $end]
    lappend detail_rows [list $name [ps $launch] [ps $external] [ps $cell_delay] [ps $wire_delay] [ps $arrival] \
        [ps $capture] [ps [get_property $worst required]] [ps $slack]]
}
close $path_stream

# end points of other by unit and pin
set other_counts {}
set other_worst {}
dict for {end path} $other {
    set instance [instance_of $end]
    if {$instance eq ""} {
        set pattern [regsub -all {[0-9]+} $end N]
    } else {
        regexp {^[^.\[$]*} $instance unit
        set pattern [regsub -all {[0-9]+} "$unit*/[string range $end [expr {[string length $instance] + 1}] end]" N]
    }
    dict incr other_counts $pattern
    set slack [get_property $path slack]
    if {![dict exists $other_worst $pattern] || $slack < [dict get $other_worst $pattern]} {
        dict set other_worst $pattern $slack
    }
}
set other_rows [lmap pattern [lsort [dict keys $other_counts]] {
    list $pattern [dict get $other_counts $pattern] [ps [dict get $other_worst $pattern]]
}]
if {![llength $other_rows]} {
    set other_rows {{none 0 -}}
}

# tables as aligned text and as tab-separated values
# Columns of names are aligned left, columns of numbers right.
proc write_table {stream title header rows} {
    set widths [lmap column $header { string length $column }]
    set numbers [lmap column $header { expr 1 }]
    foreach row $rows {
        set widths [lmap width $widths value $row { expr {max($width, [string length $value])} }]
        set numbers [lmap number $numbers value $row { expr {$number && [regexp {^(-?[0-9.]+|-|[0-9]+\+[0-9]+)$} $value]} }]
    }
    puts $stream "\n$title\n"
    foreach row [concat [list $header] $rows] {
        set fields {}
        foreach width $widths number $numbers value $row {
            lappend fields [format [expr {$number ? "%*s" : "%-*s"}] $width $value]
        }
        puts $stream [string trimright [join $fields "  "]]
    }
}

set tsv [open $reports/classes.tsv w]
puts $tsv [join $header \t]
foreach row $rows {
    puts $tsv [join $row \t]
}
close $tsv

set seconds [expr {([clock milliseconds] - $started) / 1e3}]
set periods [join [lmap clock [all_clocks] { format "%s %g ps" [get_name $clock] [get_property $clock period] }] ", "]
set stream [open $reports/classes.rpt w]
puts $stream "setup paths by class of $::env(DESIGN_INPUT) at SS, written by flow/path_classes.tcl"
puts $stream ""
puts $stream "constraints: $::env(SDC_FILE) ($periods)"
puts $stream "parasitics: $::env(SPEF_FILE), $annotation_note"
puts $stream "classes: $::env(PATH_CLASSES)"
puts $stream "end points: [dict size $all_worst] timed, each in one class or more; failing below $margin ps"
puts $stream [format "session: %.1f s" $seconds]
write_table $stream "worst setup path of each class (depth: cells + buffers and inverters)" $header $rows
write_table $stream "arrival and required time of each worst path" $detail_header $detail_rows
write_table $stream "end points of the class other, by unit and pin" {{end points} count {worst slack (ps)}} $other_rows
close $stream

puts [format "path classes: %d classes, %d end points, done in %.1f s" [llength $classes] [dict size $all_worst] \
    $seconds]
