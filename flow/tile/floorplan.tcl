source [file join [file dirname [info script]] setup.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# cell area once the flops carry scan
set scan_map [dict create]
foreach pair $::env(SCAN_FLOP_MAP) {
    lassign [split $pair :] plain scan
    dict set scan_map $plain $scan
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> base flavour]
        && [dict exists $scan_map $base]} {
        set master [$db findMaster "[dict get $scan_map $base]$flavour"]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $micron / $micron}]
}

# the core as released in 1.2, which the chip's floorplan holds: its size no longer follows synthesis
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {[$site getWidth] / $micron}]
set row_height [expr {[$site getHeight] / $micron}]
set rows $::env(CORE_ROWS)
set sites $::env(CORE_SITES)
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)

puts [format "floorplan: cells %.2f um2, core %.3f x %.3f um (%d rows, %d sites), die %.3f x %.3f um, utilization %.2f%%" \
    $cell_area $core_width $core_height $rows $sites $die_width $die_height \
    [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

# scan flops
source [file join [file dirname [info script]] scan_swap.tcl]

# taps
tapcell -distance $::env(TAPCELL_DISTANCE) \
    -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME)

# power grid
source [file join [file dirname [info script]] pdn.tcl]

# spare cells, fixed before the design's own cells are placed
source [file join [file dirname [info script]] .. spares.tcl]

# clock at the middle of the north edge
place_pin -pin_name clk -layer $::env(IO_PLACER_V) \
    -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

report_cell_budget "floorplan, after scan swap"
write_db $::env(DESIGN_OUTPUT).odb
write_def $::env(DESIGN_OUTPUT).def
