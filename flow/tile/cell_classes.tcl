set started [clock milliseconds]
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] parasitics.tcl]
source [file join [file dirname [info script]] .. top activity.tcl]
source [file join [file dirname [info script]] .. classes.tcl]

set reports $::env(REPORTS_DIR)
file mkdir $reports
if {$corners ne "tt"} {
    error "cell classes: the typical corner alone expected, not $corners"
}
set corner [sta::find_corner tt]
set block [ord::get_db_block]
set db [ord::get_db]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# sign-off power of each instance, in mW
set signoff_file $::env(SIGNOFF_POWER)
set stream [open $signoff_file]
gets $stream header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    error "cell classes: $signoff_file does not begin with the columns instance, cell and the four powers in W"
}
set signoff_power [dict create]
set line_number 1
while {[gets $stream line] >= 0} {
    incr line_number
    set fields [split $line \t]
    if {[llength $fields] != 6 || [llength [lmap watts [lrange $fields 2 5] {
            expr {[string is double -strict $watts] ? $watts : [continue]}
        }]] != 4} {
        error "cell classes: line $line_number of $signoff_file is not an instance with four powers: $line"
    }
    lassign $fields name master
    dict set signoff_power $name [list $master {*}[lmap watts [lrange $fields 2 5] { expr {$watts * 1e3} }]]
}
close $stream
if {[dict size $signoff_power] == 0} {
    error "cell classes: $signoff_file lists no instance"
}

# instances of the database against the sign-off table and the final netlist
proc name_list {names} {
    set shown [lrange $names 0 4]
    return "[join $shown {, }][expr {[llength $names] > 5 ? " and [expr {[llength $names] - 5}] more" : ""}]"
}
set insts [dict create]
foreach inst [$block getInsts] {
    dict set insts [string map {\\ {}} [$inst getName]] $inst
}
set missing [lmap name [dict keys $signoff_power] { expr {[dict exists $insts $name] ? [continue] : $name} }]
if {[llength $missing] > 0} {
    error "cell classes: [llength $missing] instances of $signoff_file are not in $::env(DESIGN_INPUT): [name_list $missing]"
}
set missing [lmap name [dict keys $insts] { expr {[dict exists $signoff_power $name] ? [continue] : $name} }]
if {[llength $missing] > 0} {
    error "cell classes: [llength $missing] instances of $::env(DESIGN_INPUT) are not in $signoff_file: [name_list $missing]"
}
set changed [lmap {name inst} $insts {
    expr {[[$inst getMaster] getName] eq [lindex [dict get $signoff_power $name] 0] ? [continue] : $name}
}]
if {[llength $changed] > 0} {
    error "cell classes: [llength $changed] instances of $::env(DESIGN_INPUT) have other masters in $signoff_file:\
[name_list $changed]"
}
set final_masters [netlist_masters $::env(FINAL_NETLIST)]
set physical 0
set mismatched {}
dict for {name inst} $insts {
    set master [$inst getMaster]
    if {[physical_only $master]} {
        incr physical
    } elseif {![dict exists $final_masters $name] || [dict get $final_masters $name] ne [$master getName]} {
        lappend mismatched $name
    }
}
if {[llength $mismatched] > 0 || [dict size $final_masters] != [dict size $insts] - $physical} {
    error "cell classes: $::env(FINAL_NETLIST) is not the netlist of $::env(DESIGN_INPUT): [dict size $final_masters]\
cells against [expr {[dict size $insts] - $physical}], [llength $mismatched] unmatched [name_list $mismatched]"
}

# masters of the synthesized netlist, flops after the scan swap
set synth_masters [netlist_masters $::env(SYNTH_NETLIST)]
set scan_masters [scan_flop_masters $::env(SCAN_FLOP_MAP)]

# workload activity
# The activity comes from a simulation of this very netlist, so every pin should be annotated.
lassign [read_workload_activity] pins unannotated
set annotated [expr {$pins > 0 ? 100.0 * ($pins - $unannotated) / $pins : 0.0}]
if {$annotated < $::env(ANNOTATED_SHARE)} {
    error [format "cell classes: %s annotates %.1f%% of %d pins under scope %s, under the %s%% expected" \
        $::env(ACTIVITY_FILE) $annotated $pins $::env(ACTIVITY_SCOPE) $::env(ANNOTATED_SHARE)]
}

# pins of the clock nets, from the clock ports through the tree's buffers and the clock gates
set clock_pins [dict create]
set clock_nets [dict create]
set clock_periods {}
set queue {}
foreach clock [all_clocks] {
    lappend clock_periods [sta::time_ui_sta [get_property $clock period]]
    foreach source [get_property $clock sources] {
        lappend queue [[$block findBTerm [get_full_name $source]] getNet]
    }
}
if {[llength [lsort -unique $clock_periods]] != 1} {
    error "cell classes: one clock period expected, not $clock_periods"
}
set period [lindex $clock_periods 0]
while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $clock_nets $net]} {
        continue
    }
    dict set clock_nets $net 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        dict set clock_pins "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]" 1
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$inst getMaster] getName]
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ([passes_through $master]
                    || ([lib_cell_is $master is_clock_gate] && [[$output getMTerm] getName] eq $::env(CLOCK_GATE_OUTPUT)))} {
                lappend queue [$output getNet]
            }
        }
    }
}

# power of each instance under the workload, in mW
proc session_power {} {
    set power [dict create]
    dict for {name inst} $::insts {
        dict set power $name [lmap watts [sta::instance_power [sta::db_inst_to_sta $inst] $::corner] {
            expr {$watts * 1e3}
        }]
    }
    return $power
}
set workload_power [session_power]

# toggles per cycle of each flop output
set toggles [dict create]
dict for {name inst} $insts {
    set master [$inst getMaster]
    if {[physical_only $master] || ![lib_cell_is [$master getName] is_sequential]} {
        continue
    }
    set rate 0.0
    foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "direction == output"] {
        set rate [expr {max($rate, [lindex [get_property $pin activity] 0] * $period)}]
    }
    dict set toggles $name $rate
}

# power with the clock nets toggling alone
# Every other pin keeps its duty, which state-dependent leakage and internal power read. The duties are all read
# before the first is set, because each read after a change propagates the activity anew.
set duties {}
foreach pin [get_pins -hierarchical *] {
    if {![dict exists $clock_pins [get_full_name $pin]]} {
        lappend duties $pin [lindex [get_property $pin activity] 1]
    }
}
foreach {pin duty} $duties {
    set_power_activity -pins $pin -density 0 -duty $duty
}
set clock_power [session_power]

# classes by master and instance name, first match wins
# Cells that match no rule are classed as clock gates, flops or synthesized cells; a cell left over fails the run.
set spare_kinds [lmap cell $::env(SPARE_CELLS) { lindex [split $cell :] 0 }]
set name_rules [list \
    TAPCELL*  *                   {taps and end caps} \
    FILLER*   *                   fill \
    *         spare_c*            {spare cells} \
    TIE*      *                   {tie cells} \
    *         clkbuf_*            {clock tree, buffers} \
    *         hold\[0-9\]*        {repair, hold delay cells} \
    *         rebuffer\[0-9\]*    {repair, rebuffering} \
    *         split\[0-9\]*       {repair, rebuffering} \
    *         load_slew\[0-9\]*   {repair, slew buffers} \
    *         max_cap\[0-9\]*     {repair, capacitance buffers} \
    *         fanout\[0-9\]*      {repair, fanout buffers} \
    *         max_length\[0-9\]*  {repair, wire length buffers} \
    *         input\[0-9\]*       {repair, port buffers} \
    *         output\[0-9\]*      {repair, port buffers} \
]
set spare_pattern "^spare_c\[0-9\]+_(tie|([join $spare_kinds |])\[0-9\]+)\$"

# units by register name, scan pins apart
set register_units {
    */SI                  scan
    */SE                  scan
    u_terms.*             terms
    u_second_order.*      {second order}
    u_third_order.*       {third order}
    u_gain.*              gain
    u_rounding.*          rounding
    u_real_slicer.*       slicer
    u_imag_slicer.*       slicer
    u_gradient.*          gradient
    u_phase.*             phase
    coefficient\\\[*      {tile top}
    coefficient_edges*    {tile top}
    reset$*               {tile top}
}
set units {{tile top} terms {second order} {third order} gain rounding slicer gradient phase}

# unit of a synthesized logic cell: that of most registers its output reaches, else of most that reach it
# The slicers have no register of their own. A cell whose output reaches both the gradient's and the phase's
# registers computes a decision, which only the slicers share between them.
proc logic_unit {inst} {
    set counts [dict remove [cone_counts $::register_units $inst 1] scan]
    if {[dict exists $counts gradient] && [dict exists $counts phase]} {
        return slicer
    }
    set unit [best_group $::register_units $counts]
    if {$unit eq "other"} {
        set unit [best_group $::register_units [dict remove [cone_counts $::register_units $inst 0] scan]]
    }
    return [expr {$unit eq "other" ? "" : $unit}]
}

# the threshold that only setup repair may take
proc setup_only {master} {
    foreach pattern $::env(SETUP_CELLS) {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}

proc cell_class {name master} {
    foreach {master_pattern name_pattern class} $::name_rules {
        if {[string match $master_pattern $master] && [string match $name_pattern $name]} {
            if {$class eq "spare cells" && ![regexp $::spare_pattern $name]} {
                return {}
            }
            return $class
        }
    }
    if {[lib_cell_is $master is_clock_gate]} {
        return {clock tree, gates}
    }
    if {[lib_cell_is $master is_sequential]} {
        return "flops, [regsub {_ASAP7.*} $master {}]"
    }
    if {![dict exists $::synth_masters $name]} {
        return {}
    }
    set before [reference_master $name]
    if {[setup_only $master] && ![setup_only $before]} {
        return {SLVT swaps}
    }
    if {$master ne $before} {
        return [expr {[master_area $master] > [master_area $before] ? "repair, setup sizing up" : "repair, setup sizing down"}]
    }
    set unit [logic_unit [dict get $::insts $name]]
    return [expr {$unit eq "" ? "" : "logic, $unit"}]
}

# class and unit of every instance
set class_of [dict create]
set unit_of [dict create]
set unclassed {}
dict for {name inst} $insts {
    set master [[$inst getMaster] getName]
    set class [cell_class $name $master]
    if {$class eq ""} {
        lappend unclassed "$name ($master)"
        continue
    }
    dict set class_of $name $class
    if {[string match logic,* $class]} {
        dict set unit_of $name [string range $class 7 end]
    } elseif {[string match flops,* $class] || $class eq "clock tree, gates"} {
        set unit [table_group $register_units $name]
        if {$unit eq ""} {
            lappend unclassed "$name ($master, no unit)"
        }
        dict set unit_of $name $unit
    }
}
if {[llength $unclassed] > 0} {
    error "cell classes: [llength $unclassed] cells fall in no class: [name_list $unclassed]"
}

# class table, power from the sign-off table and the clock-only column from this session
set flop_classes [lsort -dictionary -unique [lmap class [dict values $class_of] {
    expr {[string match flops,* $class] ? $class : [continue]}
}]]
set counted_classes [concat {{clock tree, buffers} {clock tree, gates}} $flop_classes \
    [lmap unit $units { string cat "logic, " $unit }] {
    {repair, setup sizing up} {repair, setup sizing down} {repair, rebuffering} {repair, hold delay cells}
    {repair, slew buffers} {repair, capacitance buffers} {repair, fanout buffers} {repair, wire length buffers}
    {repair, port buffers} {SLVT swaps} {spare cells} {tie cells}
}]
set uncounted_classes {{taps and end caps} fill}
set members [dict create]
foreach class [concat $counted_classes $uncounted_classes] {
    dict set members $class {}
}
dict for {name class} $class_of {
    dict lappend members $class $name
}

proc names_power {names} {
    set sums {0.0 0.0 0.0 0.0 0.0}
    foreach name $names {
        set parts [concat [lrange [dict get $::signoff_power $name] 1 4] [lindex [dict get $::clock_power $name] 3]]
        set sums [lmap sum $sums part $parts { expr {$sum + $part} }]
    }
    return $sums
}
proc names_area {names} {
    return [cells_area [lmap name $names { dict get $::insts $name }]]
}
set table_mw [lindex [names_power [dict keys $class_of]] 3]
proc power_row {label names} {
    set power [names_power $names]
    return [list $label [llength $names] [format %.2f [names_area $names]] \
        {*}[lmap part [lrange $power 0 3] { format %.3f $part }] \
        [format %.1f [expr {100.0 * [lindex $power 3] / $::table_mw}]] [format %.3f [lindex $power 4]]]
}
set power_header {{cells} {area (um2)} {internal (mW)} {switching (mW)} {leakage (mW)} {total (mW)} {power (%)}
    {clock (mW)}}
set class_rows {}
foreach class [concat $counted_classes $uncounted_classes] {
    lappend class_rows [power_row $class [dict get $members $class]]
}
lappend class_rows [power_row {all cells} [dict keys $class_of]]
write_tsv $reports/classes.tsv [concat class $power_header] $class_rows

# flops by unit and by register, with the toggles of their outputs
proc toggle_figures {names} {
    set rates [lmap name $names { dict get $::toggles $name }]
    return [list [format %.3f [expr {[tcl::mathop::+ 0.0 {*}$rates] / max(1, [llength $rates])}]] \
        [format %.3f [tcl::mathfunc::max 0.0 {*}$rates]]]
}
set flops_of_unit [dict create]
set flops_of_register [dict create]
dict for {name class} $class_of {
    if {[string match flops,* $class]} {
        dict lappend flops_of_unit [dict get $unit_of $name] $name
        dict lappend flops_of_register [regsub {\[[0-9]+\]$} [regsub {\$.*$} $name {}] {}] $name
    }
}
set toggle_header {{toggles per cycle, mean} {toggles per cycle, max}}
set unit_rows [lmap unit [dict keys $flops_of_unit] {
    concat [power_row $unit [dict get $flops_of_unit $unit]] [toggle_figures [dict get $flops_of_unit $unit]]
}]
set unit_rows [lsort -real -decreasing -index 6 $unit_rows]
write_tsv $reports/flop_units.tsv [concat unit $power_header $toggle_header] $unit_rows
set register_rows {}
dict for {register names} $flops_of_register {
    set power [names_power $names]
    lappend register_rows [list $register [dict get $unit_of [lindex $names 0]] [llength $names] \
        [format %.4f [lindex $power 3]] [format %.4f [lindex $power 4]] {*}[toggle_figures $names]]
}
set register_rows [lsort -real -decreasing -index 3 $register_rows]
set register_header [concat {register unit flops {total (mW)} {clock (mW)}} $toggle_header]
write_tsv $reports/registers.tsv $register_header $register_rows

# every cell with its class, unit and power
set cell_rows {}
dict for {name class} $class_of {
    set unit [expr {[dict exists $unit_of $name] ? [dict get $unit_of $name] : ""}]
    set rate [expr {[dict exists $toggles $name] ? [format %.4f [dict get $toggles $name]] : ""}]
    lappend cell_rows [list $name [lindex [dict get $signoff_power $name] 0] $class $unit \
        [format %.4f [names_area [list $name]]] {*}[lmap part [names_power [list $name]] { format %.6g $part }] $rate]
}
write_tsv $reports/cells.tsv {instance master class unit {area (um2)} {internal (mW)} {switching (mW)} {leakage (mW)}
    {total (mW)} {clock (mW)} {toggles per cycle}} [lsort -index 0 $cell_rows]

# sums against the sign-off figure and this session's own power
set signoff_mw $::env(SIGNOFF_POWER_MW)
set table_offset [expr {100.0 * ($table_mw - $signoff_mw) / $signoff_mw}]
set session_parts [lrepeat 4 0.0]
set clock_mw 0.0
dict for {name parts} $workload_power {
    set session_parts [lmap sum $session_parts part $parts { expr {$sum + $part} }]
    set clock_mw [expr {$clock_mw + [lindex [dict get $clock_power $name] 3]}]
}
set session_mw [lindex $session_parts 3]
set session_offset [expr {100.0 * ($session_mw - $table_mw) / $table_mw}]
set signoff_parts [lrange [names_power [dict keys $class_of]] 0 2]

set stream [open $reports/classes.rpt w]
puts $stream "cell classes of $::env(DESIGN_INPUT) at TT under the workload, written by flow/tile/cell_classes.tcl"
puts $stream [format "\nsign-off power of each instance: %s, %d instances, %.4f mW (internal %.4f, switching %.4f,\
leakage %.4f)" $signoff_file [dict size $signoff_power] $table_mw {*}$signoff_parts]
puts $stream [format "sign-off figure: %.4f mW, the table %+.3f%% from it (bound %s%%)" $signoff_mw $table_offset \
    $::env(SIGNOFF_BOUND)]
puts $stream [format "workload activity: %s at %s, %.1f%% of %d pins annotated, clock period %.3f ns" \
    $::env(ACTIVITY_FILE) $::env(ACTIVITY_SCOPE) $annotated $pins [expr {$period * 1e9}]]
puts $stream [format "this session with %s: %.4f mW (internal %.4f, switching %.4f, leakage %.4f), %+.2f%% from the\
table (bound %s%%)" $::env(SPEF_FILE) $session_mw {*}[lrange $session_parts 0 2] $session_offset $::env(SESSION_BOUND)]
puts $stream [format "clock nets alone toggling: %.4f mW over %d clock nets and %d of their pins" $clock_mw \
    [dict size $clock_nets] [dict size $clock_pins]]
write_table $stream "cells, area and power by class (clock: in this session with only the clock nets toggling,\
leakage included)" \
    [concat class $power_header] $class_rows
write_table $stream "flops by unit, with the toggles of their outputs" [concat unit $power_header $toggle_header] \
    $unit_rows
write_table $stream "registers by RTL name, by power" $register_header $register_rows
close $stream

if {abs($table_offset) > $::env(SIGNOFF_BOUND)} {
    error [format "cell classes: the table sums to %.4f mW, %+.2f%% from the sign-off figure %.4f mW" $table_mw \
        $table_offset $signoff_mw]
}
if {abs($session_offset) > $::env(SESSION_BOUND)} {
    error [format "cell classes: this session's power %.4f mW is %+.2f%% from the sign-off table's %.4f mW" \
        $session_mw $session_offset $table_mw]
}
puts [format "cell classes: %d cells in %d classes, %.4f mW against the sign-off figure %.4f mW, session %+.2f%%,\
clock alone %.4f mW, done in %.1f s" [dict size $class_of] [llength [lsort -unique [dict values $class_of]]] $table_mw \
    $signoff_mw $session_offset $clock_mw [expr {([clock milliseconds] - $started) / 1e3}]]
