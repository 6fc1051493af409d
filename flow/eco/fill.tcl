set ::clock_tree_built 1
source flow/top/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# start fill back in its places wherever no new cell stands
# The final stage of the released top then fills the rest.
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
write_db $::env(DESIGN_OUTPUT).odb
