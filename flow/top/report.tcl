set reports $::env(REPORTS_DIR)
file mkdir $reports

report_design_area > $reports/area.rpt
report_cell_usage -verbose > $reports/cells.rpt
report_worst_slack -max > $reports/timing.rpt
report_tns -max >> $reports/timing.rpt
report_worst_slack -min >> $reports/timing.rpt
report_tns -min >> $reports/timing.rpt
report_clock_latency -digits 1 > $reports/latency.rpt
report_checks -path_delay max -scenes ss -group_path_count 20 -fields {fanout slew capacitance} -digits 1 \
    > $reports/setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -digits 1 > $reports/hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_path_causes $reports/failing_paths.tsv
