set writing [info exists ::env(OUTPUT_SDC)]

# libraries and layout at the slow corner
define_corners ss
foreach file $::env(LIB_FILES) {
    read_liberty $file
}
foreach file $::env(LEF_FILES) {
    read_lef $file
}
read_db $::env(DESIGN_INPUT)

# constraints on the extracted wires, with the clock tree built
# The port budgets count from the clock arrivals on these wires, so the constraints are read after them. The loads
# that the constraints set are taken only with the parasitics read once more. Only the writing session propagates
# the clocks, so the written constraints carry the propagation and the comparison adds none.
set ::clock_tree_built 1
read_spef $::env(SPEF_FILE)
read_sdc $::env(SDC_FILE)
if {$writing} {
    set_propagated_clock [all_clocks]
}
read_spef $::env(SPEF_FILE)

# worst setup and hold slack through every port
set slacks {}
foreach port [concat [all_inputs] [all_outputs]] {
    dict set slacks [get_full_name $port] [list [get_property $port slack_max] [get_property $port slack_min]]
}
set report [open $::env(PORT_SLACK_FILE) w]
foreach name [lsort [dict keys $slacks]] {
    puts $report "$name [dict get $slacks $name]"
}
close $report

if {$writing} {
    write_sdc $::env(OUTPUT_SDC)
    exit 0
}

# against the session on the committed constraints
# Both sessions time the same layout, so a port whose budget lost its reference pin moves by the clock latency.
set file [open $::env(REFERENCE_SLACK_FILE)]
set reference {}
foreach line [split [string trim [read $file]] \n] {
    dict set reference [lindex $line 0] [lrange $line 1 2]
}
close $file
set differences 0
foreach name [lsort -unique [concat [dict keys $reference] [dict keys $slacks]]] {
    if {![dict exists $slacks $name] || ![dict exists $reference $name]} {
        puts "port $name is timed in one session only"
        incr differences
        continue
    }
    foreach want [dict get $reference $name] have [dict get $slacks $name] check {setup hold} {
        if {$want eq $have} {
            continue
        }
        if {![string is double -strict $want] || ![string is double -strict $have] || abs($want - $have) > 0.01} {
            puts "port $name: $check slack $have ps, against $want ps with the committed constraints"
            incr differences
        }
    }
}
puts "ports compared: [dict size $slacks], differences: $differences"
exit [expr {$differences > 0}]
