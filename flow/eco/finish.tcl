set ::clock_tree_built 1
source flow/top/setup.tcl

set reports $::env(REPORTS_DIR)
file mkdir $reports
set db [ord::get_db]
set block [ord::get_db_block]

# start fill back in its places wherever no new cell stands, then fill for the rest
# Sites are keyed by row origin and column, so each fill cell is checked against the cells that share its sites.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set taken [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set column [expr {[$box xMin] / $site_width}]} {$column * $site_width < [$box xMax]} {incr column} {
        dict set taken "[$box yMin] $column" 1
    }
}
set channel [open $::env(FILL_LIST)]
set start_fill [split [string trim [read $channel]] "\n"]
close $channel
set restored 0
foreach fill $start_fill {
    lassign $fill name master_name x y orient
    set master [$db findMaster $master_name]
    set blocked 0
    for {set column [expr {$x / $site_width}]} {$column * $site_width < $x + [$master getWidth]} {incr column} {
        if {[dict exists $taken "$y $column"]} {
            set blocked 1
            break
        }
    }
    if {!$blocked} {
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
    }
}
puts "eco fill: $restored of [llength $start_fill] start fill cells back in their places"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(DESIGN_OUTPUT).odb
write_def $::env(DESIGN_OUTPUT).def
write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)] $::env(DESIGN_OUTPUT).v

# routing, supplies and timing of the final layout
set violations [detailed_route -check_only -output_drc $reports/drc.rpt]
check_antennas -report_file $reports/antenna.rpt
check_power_grid -net VDD
check_power_grid -net VSS
set ::env(SPEF_FILE) $::env(DESIGN_OUTPUT).spef
source flow/top/extract.tcl
source flow/top/report.tcl
