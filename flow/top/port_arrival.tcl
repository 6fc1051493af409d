# clock arrival of the carrier inputs' port registers against the mean, one corner a session
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
    error "port arrival: one corner a session, not $corner"
}
source [file join [file dirname [info script]] parasitics.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# arrival midway between early and late, as the port budgets count it
proc midway {pin} {
    return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

# mean over the registers of clk, less macros and clock gates
set total 0.0
set count 0
foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
        continue
    }
    set total [expr {$total + [midway $pin]}]
    incr count
}
if {!$count} {
    error "port arrival: no register of clk"
}
set mean [expr {$total / $count}]

# the input registers and the stages of their clock branch
source [file join [file dirname [info script]] clock_nets.tcl]

set rows {}
set branches [dict create]
foreach pin [get_fanout -from [get_ports $::env(PORT_LEAD_INPUTS)] -endpoints_only -flat] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $branches $name]} {
        continue
    }
    set clock_pin [get_pins $name/CLK]
    set lead [expr {$mean - [midway $clock_pin]}]
    set stages {}
    set iterm [[$block findInst $name] findITerm CLK]
    while {[set driver [clock_driver $iterm]] ne "NULL"} {
        set inst [$driver getInst]
        set out [get_pins [$inst getName]/[[$driver getMTerm] getName]]
        lappend stages [format "%s %s %.1f" [$inst getName] [[$inst getMaster] getName] [midway $out]]
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL"} {
            break
        }
    }
    dict set branches $name $stages
    lappend rows [list $name [format %.1f [midway $clock_pin]] [format %.1f $lead] [lindex [lindex $stages 0] 0]]
}
if {![llength $rows]} {
    error "port arrival: no register behind $::env(PORT_LEAD_INPUTS)"
}

# hold cells between each input's port cell and its register, with the timing of the data pin
proc pin_delay {from to side} {
    set first [get_property $from arrival_${side}_rise]
    set last [get_property $to arrival_${side}_rise]
    return [expr {$last - $first}]
}
set inputs {}
foreach pin [get_fanout -from [get_ports $::env(PORT_LEAD_INPUTS)] -endpoints_only -flat] {
    if {[get_name $pin] ne "D"} {
        continue
    }
    set cells {}
    set late 0.0
    set early 0.0
    set iterm [[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm D]
    while {[set driver [clock_driver $iterm]] ne "NULL"} {
        set inst [$driver getInst]
        if {[$inst isDoNotTouch] || ![string match hold* [$inst getName]]} {
            break
        }
        set input [get_pins [$inst getName]/A]
        set output [get_pins [$inst getName]/Y]
        set late [expr {$late + [pin_delay $input $output max]}]
        set early [expr {$early + [pin_delay $input $output min]}]
        lappend cells [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {}]
        set iterm [$inst findITerm A]
    }
    lappend inputs [list [get_full_name $pin] [llength $cells] [join $cells +] [format %.1f $late] [format %.1f $early] \
        [format %.1f [get_property $pin slack_max]] [format %.1f [get_property $pin slack_min]]]
}

set leads [lmap row $rows { lindex $row 2 }]
set stream [open $::env(PORT_ARRIVAL_REPORT) w]
puts $stream [format "corner %s: %d clk registers, mean arrival %.1f ps" $corner $count $mean]
puts $stream [format "input registers: %d, lead %.1f to %.1f ps, mean %.1f ps" [llength $rows] \
    [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] \
    [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}]]
puts $stream "\nregister\tarrival (ps)\tlead (ps)\tleaf driver"
foreach row [lsort -index 2 -real $rows] {
    puts $stream [join $row \t]
}
puts $stream "\nclock branch of each leaf, leaf first: cell, master, arrival at its output (ps)"
set shown {}
foreach row [lsort -index 2 -real $rows] {
    set leaf [lindex $row 3]
    if {$leaf in $shown} {
        continue
    }
    lappend shown $leaf
    puts $stream "\n[lindex $row 0] (lead [lindex $row 2] ps)"
    foreach stage [dict get $branches [lindex $row 0]] {
        puts $stream "  $stage"
    }
}
puts $stream "\nhold cells of each input register: data pin, cells, their late and early delay (ps), setup and hold slack (ps)"
foreach row [lsort -index 0 $inputs] {
    puts $stream "hold\t[join $row \t]"
}
close $stream
puts [format "port arrival at %s: lead %.1f to %.1f ps over %d registers" $corner \
    [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] [llength $rows]]
