source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# clock gates to the middle of their registers
set block [ord::get_db_block]
foreach gate [get_cells -filter "is_clock_gate"] {
    set inst [$block findInst [get_full_name $gate]]
    set x 0
    set y 0
    set count 0
    foreach term [[[$inst findITerm $::env(CLOCK_GATE_OUTPUT)] getNet] getITerms] {
        if {[$term getInst] ne $inst} {
            lassign [[$term getInst] getLocation] sink_x sink_y
            incr x $sink_x
            incr y $sink_y
            incr count
        }
    }
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
}
detailed_placement

# clock tree
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) \
    -max_skew $::env(CTS_MAX_SKEW) -sink_clustering_size $::env(CTS_CLUSTER_SIZE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# The scan enable is freed so that shift paths get hold repair in the same session.
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]

# setup at ss, hold at ff
repair_design
repair_setup_misses $::env(SETUP_MARGIN)
repair_hold {*}$::repair_hold_missed
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source [file join [file dirname [info script]] report.tcl]

report_cell_budget "clock tree"
write_db $::env(DESIGN_OUTPUT).odb
write_def $::env(DESIGN_OUTPUT).def
