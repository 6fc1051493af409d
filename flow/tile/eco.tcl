set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set reports $::env(REPORTS_DIR)
file mkdir $reports
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# timing of the routed tile, shift paths included
set ::env(SPEF_FILE) [file rootname $::env(DESIGN_INPUT)].spef
source [file join [file dirname [info script]] parasitics.tcl]
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
report_worst_slack -max
report_worst_slack -min

# repair on extracted wires, where only new and resized cells move
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_setup_misses $::env(SETUP_MARGIN)
repair_hold {*}$::repair_hold_missed
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental
check_placement -verbose

# route the changed nets
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER)
check_antennas -report_file $reports/antenna.rpt

report_cell_budget "routed repair"
write_db $::env(DESIGN_OUTPUT).odb
write_def $::env(DESIGN_OUTPUT).def

set ::env(SPEF_FILE) $::env(DESIGN_OUTPUT).spef
source [file join [file dirname [info script]] extract.tcl]
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE_PORT)]
source [file join [file dirname [info script]] report.tcl]
