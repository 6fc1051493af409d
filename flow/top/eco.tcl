set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] resources.tcl]
source [file join [file dirname [info script]] .. repair.tcl]
source [file join [file dirname [info script]] coefficient_budget.tcl]
source [file join [file dirname [info script]] carrier_nets.tcl]

set reports $::env(REPORTS_DIR)
file mkdir $reports

# the clk inputs' hold against the reference of flat timing
proc lower_port_hold {} {
    set_input_delay {*}[at_mean_arrival clk] -min [expr {-$::env(PORT_HOLD_OFFSET)}] -add_delay \
        [get_ports $::env(PORT_LEAD_INPUTS)]
}

# timing of the routed top, shift paths included
read_spef [file rootname $::env(DESIGN_INPUT)].spef
read_sdc $::env(SDC_FILE)
read_spef [file rootname $::env(DESIGN_INPUT)].spef
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
lower_port_hold
report_worst_slack -max
report_worst_slack -min

# repair on extracted wires
# Only new and resized cells may move, so that the router reworks the changed nets alone.
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
hold_coefficient_budget
repair_setup_misses $::env(SETUP_MARGIN)
release_coefficient_budget

# the carrier inputs' hold cells, one an input, held from the repairs below
set carrier_nets [carrier_register_nets]
unset_dont_touch $carrier_nets
carrier_hold_cells $carrier_nets

# The register file's read data crosses from clk to aclk. The repair reads the wires of the cells that it adds by
# estimate, and on that crossing the estimate gave about 4 ps more hold than the extracted wires did afterwards
# (+8.0 ps in the repair, +3.8 ps extracted, runs/r45), so the crossing is repaired with that much more hold
# uncertainty than the constraints give, until the shift constraints are read below.
set_clock_uncertainty -hold $::env(CROSSING_HOLD_UNCERTAINTY) -from [get_clocks clk] -to [get_clocks aclk]
repair_hold {*}$::repair_hold_missed

# The scan ports are false paths in the functional constraints, so their shift-mode hold is repaired here under
# the shift constraints, with those exceptions taken off first.
unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -to [get_ports scan_out*]
read_sdc $::env(SHIFT_SDC_FILE)
read_spef [file rootname $::env(DESIGN_INPUT)].spef
lower_port_hold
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

write_db $::env(DESIGN_OUTPUT).odb
write_def $::env(DESIGN_OUTPUT).def
