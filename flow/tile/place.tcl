source [file join [file dirname [info script]] setup.tcl]

set reports $::env(REPORTS_DIR)
file mkdir $reports
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# first placement with the pins free
global_placement -skip_io -density $::env(PLACE_DENSITY)

# scan chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]

# every signal pin on the north edge
set signal_pins [lmap port [get_ports *] { get_name $port }]
set signal_pins [lsearch -all -inline -not -exact $signal_pins clk]
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set edge_y [expr {[[$block getDieArea] yMax] / $micron}]

if {$::env(PIN_FILE) ne ""} {
    # The macro is wired to the tiles' released pins, so a new tile layout keeps each pin where the abstract has it.
    source $::env(PIN_FILE)
    set placed {}
    foreach {name layer centre width height} $::released_pins {
        if {[lsearch -exact $signal_pins $name] < 0} {
            error "released pins: $name is no port of the tile"
        }
        place_pin -pin_name $name -layer $layer -location [list $centre [expr {$edge_y - $height / 2}]] \
            -pin_size [list $width $height]
        lappend placed $name
    }
    set signals [lmap name $signal_pins {
        expr {[[$block findBTerm $name] getSigType] in {POWER GROUND} ? [continue] : $name}
    }]
    if {[lsort -unique $placed] ne [lsort $signals]} {
        error "released pins: [llength [lsort -unique $placed]] pins placed, the tile has [llength $signals] signal pins"
    }
} else {
    set_io_pin_constraint -pin_names $signal_pins -region top:*
    place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V)

    # even spread over the core width, in the placer's order
    # The placer packs the pins in front of the logic they serve, about ten a micron, and at the top the wire of
    # every pin turns onto M4 or M6 in front of the edge, so dense stretches overfill the spine there. The pins keep
    # the placer's order on evenly spaced M5 tracks, clear of the clk track and its neighbours.
    set pin_layer [[$block getTech] findLayer $::env(IO_PLACER_V)]
    set tracks [lsort -integer [[$block findTrackGrid $pin_layer] getGridX]]
    set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set core [$block getCoreArea]

    set clock_x [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
    set clock_x [expr {([$clock_x xMin] + [$clock_x xMax]) / 2}]
    foreach track $tracks {
        if {abs($track - $clock_x) <= $track_pitch} {
            set taken($track) 1
        }
    }

    set ordered {}
    foreach name $signal_pins {
        set bterm [$block findBTerm $name]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend ordered [list [expr {[$box xMin] + [$box xMax]}] $name]
    }
    set ordered [lmap entry [lsort -integer -index 0 $ordered] { lindex $entry 1 }]

    set step [expr {double([$core xMax] - [$core xMin]) / [llength $ordered]}]
    set index 0
    foreach name $ordered {
        set want [expr {[$core xMin] + ($index + 0.5) * $step}]
        set slot [expr {round(($want - [lindex $tracks 0]) / $track_pitch)}]
        for {set offset 0} {1} {incr offset} {
            set candidate [lindex $tracks [expr {$slot + ($offset % 2 ? ($offset + 1) / 2 : -$offset / 2)}]]
            if {$candidate ne "" && ![info exists taken($candidate)]} {
                break
            }
        }
        set taken($candidate) 1
        place_pin -pin_name $name -layer $::env(IO_PLACER_V) -location [list [expr {$candidate / $micron}] $edge_y] \
            -force_to_die_boundary
        incr index
    }
}

# timing-driven placement
global_placement -timing_driven -keep_resize_below_overflow 0 -density $::env(PLACE_DENSITY)

# electrical repair and legal sites
estimate_parasitics -placement
buffer_ports
repair_design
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

report_cell_budget "placement"
write_db $::env(DESIGN_OUTPUT).odb
write_def $::env(DESIGN_OUTPUT).def
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $::env(DESIGN_OUTPUT).v
