set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set reports $::env(REPORTS_DIR)
file mkdir $reports
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(LAYER_ADJUSTMENT)
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]

# global route
global_route -verbose -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair on global routes
global_route -start_incremental
repair_design
repair_setup_misses $::env(SETUP_MARGIN)
repair_hold {*}$::repair_hold_missed
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# global-routed database for the power step
write_db [file join [file dirname $::env(DESIGN_OUTPUT)] 5_1_groute.odb]

# detailed route
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER)
check_antennas -report_file $reports/antenna.rpt

report_cell_budget "routing"
write_db $::env(DESIGN_OUTPUT).odb
write_def $::env(DESIGN_OUTPUT).def

# timing on extracted wires
set ::env(SPEF_FILE) $::env(DESIGN_OUTPUT).spef
source [file join [file dirname [info script]] extract.tcl]
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE_PORT)]
source [file join [file dirname [info script]] report.tcl]
