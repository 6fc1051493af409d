# the place-and-route tool's own commands and options, as the top's flow scripts call them

# setup repair confined to the cells of failing paths; without it the tool sizes every cell before routing
set ::repair_setup_focus {-few_cells}

# hold repair that pads no end which already meets the margin
set ::repair_hold_missed {-hold_missed_only}

# layer range of a list of nets, for the global and detailed router
proc route_nets_within {layers nets} {
    set_net_routing -layers $layers $nets
}

# failing paths with their cause (logic, wire or skew), as a table
proc report_path_causes {file} {
    report_failing_paths -format tsv -scene ss -max_count 100 -file $file
}
