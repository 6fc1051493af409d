source [file join [file dirname [info script]] setup.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# sites and macro sizes
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set row_height [expr {[$site getHeight] / $micron}]
set tile_master [$db findMaster vnle_tile]
set tile_width [expr {[$tile_master getWidth] / $micron}]
set tile_height [expr {[$tile_master getHeight] / $micron}]

# Tiles and columns start on multiples of 0.432 um, where the sites and the M5 tracks meet, so that
# the tiles' M5 pins lie on the top's tracks.
set grid 0.432
proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

# The die, the tile pitch and the columns are those released in 1.2, which the chip's floorplan holds. They were
# derived once from the tile's abstract (doc/floorplan.rst, "Columns and die"): two tile rows around the spine, twice
# as wide as high. The tile's abstract and the spine must still fit them exactly.
set spine $::env(SPINE_HEIGHT)
if {abs($spine / (2 * $row_height) - round($spine / (2 * $row_height))) > 1e-6} {
    error "floorplan: the spine height $spine is not a whole number of row pairs"
}
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set pitch $::env(TILE_PITCH)
set column $::env(COLUMN_WIDTH)
set channel [expr {$pitch - $tile_width}]
foreach {what have want} [list "die height" [expr {2 * $tile_height + $spine}] $die_height \
        "die width" [expr {2 * $column + 3 * $pitch + $tile_width}] $die_width] {
    if {abs($have - $want) > 1e-6} {
        error [format "floorplan: the tile abstract (%.3f x %.3f um) gives a %s of %.3f um, not the released %.3f um" \
            $tile_width $tile_height $what $have $want]
    }
}
if {$channel <= 0 || $channel > $::env(CHANNEL_WIDTH) + 1e-6} {
    error [format "floorplan: a channel of %.3f um between tiles, where at most %.3f um is allowed" $channel \
        $::env(CHANNEL_WIDTH)]
}
foreach value [list $pitch $column] {
    if {abs($value / $grid - round($value / $grid)) > 1e-6} {
        error "floorplan: $value um is off the $grid um grid of the tile and column origins"
    }
}

# The core stops one row short of the north and south edges, so that the rails stay inside the die.
initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]]
source $::env(MAKE_TRACKS)

puts [format "floorplan: die %.3f x %.3f um (%.4f:1), tile %.3f x %.3f um, spine %.3f um, channel %.3f um, columns %.3f um" \
    $die_width $die_height [expr {$die_width / $die_height}] $tile_width $tile_height $spine $channel $column]

# tiles, carrier A north with the pin edge down, carrier B south
# The tile rows reach the north and south edges of the die, outside the core, so they are placed in the database
# directly.
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "vnle_tile"} {
        continue
    }
    if {![regexp {^u_tile_([ab])([0-3])$} [$inst getName] -> carrier position]} {
        error "floorplan: tile instance [$inst getName] has no carrier and position"
    }
    set x [expr {round(($column + $position * $pitch) * $micron)}]
    if {$carrier eq "a"} {
        $inst setOrient MX
        $inst setLocation $x [expr {round(($tile_height + $spine) * $micron)}]
    } else {
        $inst setOrient R0
        $inst setLocation $x 0
    }
    $inst setPlacementStatus FIRM
    lappend tiles $inst
}
if {[llength $tiles] != 8} {
    error "floorplan: [llength $tiles] tiles found, 8 expected"
}

# SRAMs in the west column beside their carrier's tile row, pin edge east
# The SRAMs start on multiples of 2.16 um, where the rows and the M4 tracks meet, so that their M4 pins lie on tracks.
set srams {}
set sram_x [snap $::env(SRAM_OFFSET) $grid]
set sram_step [expr {8 * $row_height}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $::env(SRAM_NAMES)} {
        continue
    }
    if {![regexp {u_line_(short|long)_([ab])\.} [$inst getName] -> line carrier]} {
        error "floorplan: SRAM instance [$inst getName] has no line and carrier"
    }
    dict set srams $carrier $line $inst
}
foreach carrier {a b} {
    set long [dict get $srams $carrier long]
    set short [dict get $srams $carrier short]
    set long_height [expr {[[$long getMaster] getHeight] / $micron}]
    set short_height [expr {[[$short getMaster] getHeight] / $micron}]
    if {$carrier eq "a"} {
        set long_y [expr {floor(($die_height - $::env(SRAM_EDGE_GAP) - $long_height) / $sram_step) * $sram_step}]
        set short_y [expr {floor(($long_y - $::env(SRAM_GAP) - $short_height) / $sram_step) * $sram_step}]
    } else {
        set long_y [expr {ceil($::env(SRAM_EDGE_GAP) / $sram_step) * $sram_step}]
        set short_y [expr {ceil(($long_y + $long_height + $::env(SRAM_GAP)) / $sram_step) * $sram_step}]
    }
    if {$carrier eq "a" ? $short_y < $tile_height + $spine : $short_y + $short_height > $tile_height} {
        error "floorplan: carrier $carrier's SRAMs reach into the spine"
    }
    place_macro -macro_name [$long getName] -location [list $sram_x $long_y] -orientation MY -exact
    place_macro -macro_name [$short getName] -location [list $sram_x $short_y] -orientation MY -exact
    $long setPlacementStatus FIRM
    $short setPlacementStatus FIRM
}

# scan flops
source [file join [file dirname [info script]] scan_swap.tcl]

# rows around the macros and taps
# The rows stop well clear of the macros' sides, where the SRAMs' pins and the tiles' channels need room for
# wires. Row pieces in the channels are shorter than the minimum row width and are dropped, so the channels hold no
# cells.
cut_rows -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $::env(MACRO_HALO_Y) -row_min_width $::env(ROW_MIN_WIDTH)

# Rows stop a band short of the tile pin edges across the tile rows. There every tile wire turns from its M5 pin
# onto M4 or M6, and without cells the band has no rails and no strap vias to take those tracks.
set band $::env(PIN_EDGE_BAND)
set band_west [expr {round(($column - $::env(MACRO_HALO_X)) * $micron)}]
set band_east [expr {round(($die_width - $column + $::env(MACRO_HALO_X)) * $micron)}]
set band_spans [list [list $tile_height [expr {$tile_height + $band}]] \
    [list [expr {$tile_height + $spine - $band}] [expr {$tile_height + $spine}]]]
set row_count 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set in_band 0
    foreach span $band_spans {
        if {[$box yMax] > round([lindex $span 0] * $micron) && [$box yMin] < round([lindex $span 1] * $micron)} {
            set in_band 1
        }
    }
    if {!$in_band || [$box xMax] <= $band_west || [$box xMin] >= $band_east} {
        continue
    }
    set row_site [$row getSite]
    set site_step [$row getSpacing]
    set pieces [list [list [$box xMin] [expr {min([$box xMax], $band_west)}]] \
        [list [expr {max([$box xMin], $band_east)}] [$box xMax]]]
    foreach piece $pieces {
        set first [expr {[$box xMin] + int(ceil(double([lindex $piece 0] - [$box xMin]) / $site_step)) * $site_step}]
        set sites [expr {([lindex $piece 1] - $first) / $site_step}]
        if {$sites * $site_step >= $::env(ROW_MIN_WIDTH) * $micron} {
            odb::dbRow_create $block "band_row_[incr row_count]" $row_site $first [$box yMin] [$row getOrient] \
                [$row getDirection] $sites $site_step
        }
    }
    odb::dbRow_destroy $row
}

tapcell -distance $::env(TAPCELL_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $::env(MACRO_HALO_Y) \
    -row_min_width $::env(ROW_MIN_WIDTH)

# power grid
source [file join [file dirname [info script]] pdn.tcl]

# revision cells, a tie-high and tie-low pair a bit, stacked a row apart at the centre of the spine beside the
# register file's read logic
# The pairs and the nets that leave them are fixed and kept out of repair, so that a metal-only change finds both
# cells of every bit where they were placed.
set pairs [dict create]
foreach inst [$block getInsts] {
    if {[regexp "^(.*$::env(REVISION_CELLS)).u_tie_(high|low)\$" [$inst getName] -> bit side]} {
        dict set pairs $bit $side $inst
    }
}
if {[dict size $pairs] != [llength $::env(REVISION_VALUE)]} {
    error "floorplan: [dict size $pairs] revision bits in the netlist, [llength $::env(REVISION_VALUE)] in the settings"
}
set centre_x [expr {round($die_width / 2 * $micron)}]
set row_y [expr {round((round(($tile_height + $spine / 2) / $row_height) - [dict size $pairs] / 2) * $row_height * $micron)}]
foreach bit [lsort -dictionary [dict keys $pairs]] {
    set row ""
    foreach candidate [$block getRows] {
        set box [$candidate getBBox]
        if {[$box yMin] == $row_y && [$box xMin] < $centre_x && [$box xMax] > $centre_x} {
            set row $candidate
        }
    }
    if {$row eq ""} {
        error "floorplan: no row at the centre of the spine for revision bit $bit"
    }

    # the first free sites from the centre, clear of the taps
    set site [$row getSpacing]
    set x [expr {[[$row getBBox] xMin] + ($centre_x - [[$row getBBox] xMin]) / $site * $site}]
    set width [expr {[[[dict get $pairs $bit low] getMaster] getWidth] + [[[dict get $pairs $bit high] getMaster] getWidth]}]
    set busy {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$inst isPlaced] && [$box yMin] < $row_y + [[$row getBBox] dy] && [$box yMax] > $row_y} {
            lappend busy [list [$box xMin] [$box xMax]]
        }
    }
    foreach span [lsort -integer -index 0 $busy] {
        if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
            set x [expr {[[$row getBBox] xMin] + ([lindex $span 1] - [[$row getBBox] xMin] + $site - 1) / $site * $site}]
        }
    }

    foreach side {low high} {
        set inst [dict get $pairs $bit $side]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
        set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
    set row_y [expr {$row_y + round($row_height * $micron)}]
}

# spare cells, fixed before the design's own cells are placed
source [file join [file dirname [info script]] .. spares.tcl]

# pins by interface
# Pins are spread evenly over a stretch of their edge, in bus order, each on a free track of its layer. North and
# south pins sit on M7 over the tiles, because the tiles block M1 to M6 up to the edge. Every pin keeps a micron
# clear of the supply straps on its layer, so that the router finds free tracks in the pin's own gcell.
proc bits {block base} {
    set found {}
    foreach port [$block getBTerms] {
        set name [$port getName]
        if {$name eq $base} {
            return [list $name]
        }
        if {[regexp {^(.*)\[(\d+)\]$} $name -> stem index] && $stem eq $base} {
            lappend found [list $index $name]
        }
    }
    if {![llength $found]} {
        error "floorplan: no port $base"
    }
    return [lmap entry [lsort -integer -decreasing -index 0 $found] { lindex $entry 1 }]
}

proc spread_pins {block micron names edge from to layer_name} {
    set layer [[$block getTech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set die [$block getDieArea]
    set vertical [expr {$edge in {north south}}]
    set low [expr {round(($from - 5) * $micron)}]
    set high [expr {round(($to + 5) * $micron)}]
    set tracks [lmap track [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}] {
        expr {$track >= $low && $track <= $high ? $track : [continue]}
    }]
    set keep [expr {round(1.0 * $micron)}]
    set edge_band [expr {round(5.0 * $micron)}]

    # supply straps that come near this stretch of the edge
    set blocked {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box getTechLayer] ne $layer} {
                    continue
                }
                switch $edge {
                    north { set touches [expr {[$box yMax] >= [$die yMax] - $edge_band}] }
                    south { set touches [expr {[$box yMin] <= [$die yMin] + $edge_band}] }
                    west { set touches [expr {[$box xMin] <= [$die xMin] + $edge_band}] }
                    east { set touches [expr {[$box xMax] >= [$die xMax] - $edge_band}] }
                }
                if {!$touches} {
                    continue
                }
                if {$vertical} {
                    lappend blocked [list [expr {[$box xMin] - $keep}] [expr {[$box xMax] + $keep}]]
                } else {
                    lappend blocked [list [expr {[$box yMin] - $keep}] [expr {[$box yMax] + $keep}]]
                }
            }
        }
    }
    set free_tracks {}
    foreach track $tracks {
        set free 1
        foreach span $blocked {
            if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
                set free 0
                break
            }
        }
        if {$free} {
            lappend free_tracks $track
        }
    }

    set count [llength $names]
    set step [expr {($to - $from) / $count}]
    for {set index 0} {$index < $count} {incr index} {
        set want [expr {round(($from + ($index + 0.5) * $step) * $micron)}]
        set best ""
        foreach track $free_tracks {
            if {![info exists ::used_track($layer_name,$edge,$track)]
                    && ($best eq "" || abs($track - $want) < abs($best - $want))} {
                set best $track
            }
        }
        if {$best eq ""} {
            error "floorplan: no free $layer_name track on the $edge edge for [lindex $names $index]"
        }
        set ::used_track($layer_name,$edge,$best) 1
        set position [expr {$best / $micron}]
        switch $edge {
            north { set location [list $position [expr {[$die yMax] / $micron}]] }
            south { set location [list $position [expr {[$die yMin] / $micron}]] }
            west { set location [list [expr {[$die xMin] / $micron}] $position] }
            east { set location [list [expr {[$die xMax] / $micron}] $position] }
        }
        place_pin -pin_name [lindex $names $index] -layer $layer_name -location $location -force_to_die_boundary
    }
}

# carrier recovery, west, beside the tile rows and the spine
set north_row [expr {$tile_height + $spine}]
set side_layer $::env(SIDE_PIN_LAYER)
spread_pins $block $micron [bits $block cr_sym_a] west $north_row $die_height $side_layer
spread_pins $block $micron [concat [bits $block cr_phase_err_a] [bits $block cr_phase_valid] [bits $block cr_valid] \
    [bits $block cr_phase_err_b]] west $tile_height $north_row $side_layer
spread_pins $block $micron [bits $block cr_sym_b] west 0 $tile_height $side_layer

# demapper, east
spread_pins $block $micron [bits $block dm_sym_a] east $north_row $die_height $side_layer
spread_pins $block $micron [bits $block dm_valid] east $tile_height $north_row $side_layer
spread_pins $block $micron [bits $block dm_sym_b] east 0 $tile_height $side_layer

# axi4-lite, north, either side of the centre channel
set centre [expr {$die_width / 2}]
set inset 2.0
set gap [expr {$channel / 2 + $inset}]
set reach 30.0
set write_side {}
foreach base {s_axil_awaddr s_axil_awvalid s_axil_awready s_axil_wdata s_axil_wstrb s_axil_wvalid s_axil_wready
        s_axil_bresp s_axil_bvalid s_axil_bready s_axil_aclk} {
    set write_side [concat $write_side [bits $block $base]]
}
set read_side {}
foreach base {s_axil_aresetn s_axil_araddr s_axil_arvalid s_axil_arready s_axil_rdata s_axil_rresp s_axil_rvalid
        s_axil_rready} {
    set read_side [concat $read_side [bits $block $base]]
}
set tile_edge_layer $::env(TILE_EDGE_PIN_LAYER)
spread_pins $block $micron $write_side north [expr {$centre - $gap - $reach}] [expr {$centre - $gap}] $tile_edge_layer
spread_pins $block $micron $read_side north [expr {$centre + $gap}] [expr {$centre + $gap + $reach}] $tile_edge_layer

# clock at the centre of the south edge, in the centre channel
place_pin -pin_name clk -layer $::env(CLOCK_PIN_LAYER) -location [list $centre 0] -force_to_die_boundary

# scan ports under each tile column, reset and scan enable beside the clock
for {set position 0} {$position < 4} {incr position} {
    set names {}
    foreach tile [list $position [expr {$position + 4}]] {
        for {set chain [expr {4 + 4 * $tile}]} {$chain < 8 + 4 * $tile} {incr chain} {
            lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
        }
    }
    set x [expr {$column + $position * $pitch}]
    if {$position == 1} {
        set to [expr {$x + $tile_width / 2}]
    } else {
        set to [expr {$x + $tile_width - $inset}]
    }
    spread_pins $block $micron $names south [expr {$x + $inset}] $to $tile_edge_layer
}
set names {rst_n scan_en}
for {set chain 0} {$chain < 4} {incr chain} {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread_pins $block $micron $names south [expr {$centre - $gap - $tile_width / 2 + $inset}] [expr {$centre - $gap}] $tile_edge_layer

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

write_db $::env(DESIGN_OUTPUT).odb
write_def $::env(DESIGN_OUTPUT).def
