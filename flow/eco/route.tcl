set ::clock_tree_built 1
source flow/top/setup.tcl
source flow/top/resources.tcl

set reports $::env(REPORTS_DIR)
file mkdir $reports

# the changed nets, on the guides of the edit
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER)
check_antennas -report_file $reports/antenna.rpt

write_db $::env(DESIGN_OUTPUT).odb
write_def $::env(DESIGN_OUTPUT).def
write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)] $::env(DESIGN_OUTPUT).v

# routing, supplies and timing of the changed layout
set violations [detailed_route -check_only -output_drc $reports/drc_check.rpt]
check_power_grid -net VDD
check_power_grid -net VSS
set ::env(SPEF_FILE) $::env(DESIGN_OUTPUT).spef
source flow/top/extract.tcl
source flow/top/report.tcl
