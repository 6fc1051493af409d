source [file join [file dirname [info script]] setup.tcl]

set reports $::env(REPORTS_DIR)
file mkdir $reports
source [file join [file dirname [info script]] resources.tcl]

# global route
global_route -guide_file $::env(DESIGN_OUTPUT).guide -congestion_report_file $reports/congestion.rpt \
    -allow_congestion -verbose
write_global_route_segments $::env(DESIGN_OUTPUT).segments

# reports
estimate_parasitics -global_routing
report_wire_length -summary -global_route > $reports/wire_length.rpt
report_worst_slack -max > $reports/timing.rpt
report_tns -max >> $reports/timing.rpt
report_worst_slack -min >> $reports/timing.rpt
report_tns -min >> $reports/timing.rpt
report_checks -path_delay max -scenes ss -group_path_count 20 -fields {fanout slew capacitance} -digits 1 \
    > $reports/setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -digits 1 > $reports/hold_ff.rpt
report_path_causes $reports/failing_paths.tsv

write_db $::env(DESIGN_OUTPUT).odb
write_def $::env(DESIGN_OUTPUT).def
