source [file join [file dirname [info script]] setup.tcl]

set reports $::env(REPORTS_DIR)
file mkdir $reports
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# first placement for the scan order
global_placement -density $::env(PLACE_DENSITY)

# scan chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]

# timing-driven placement
global_placement -timing_driven -keep_resize_below_overflow 0 -routability_driven -routability_target_rc_metric 0.85 \
    -density $::env(PLACE_DENSITY)

# electrical repair, setup repair and legal sites
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_design_area > $reports/area.rpt
report_cell_usage -verbose > $reports/cells.rpt
report_worst_slack -max > $reports/timing.rpt
report_tns -max >> $reports/timing.rpt
report_worst_slack -min >> $reports/timing.rpt
report_tns -min >> $reports/timing.rpt
report_checks -path_delay max -scenes ss -group_path_count 20 -fields {fanout slew capacitance} -digits 1 \
    > $reports/setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -digits 1 > $reports/hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_path_causes $reports/failing_paths.tsv

write_db $::env(DESIGN_OUTPUT).odb
write_def $::env(DESIGN_OUTPUT).def
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $::env(DESIGN_OUTPUT).v
