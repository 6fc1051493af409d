set block [ord::get_db_block]
set db [ord::get_db]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set reach [expr {round($::env(SPARE_REACH) * $micron)}]

# rows, the standard-cell area that the floorplan left
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list $row [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$row getSpacing] [$row getOrient]]
}
if {$rows eq ""} {
    error "spares: the floorplan has no rows"
}

# rows by their lower edge, and the sites taken by taps, macros and cells placed so far, row by row
set row_height [expr {[lindex $rows 0 4] - [lindex $rows 0 3]}]
set index 0
foreach entry $rows {
    dict lappend rows_at [lindex $entry 3] $index
    incr index
}

proc taken_sites {} {
    global block rows rows_at row_height taken
    array unset taken
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        set base [lindex $rows 0 3]
        set first [expr {$base + ([$box yMin] - $base) / $row_height * $row_height}]
        for {set y $first} {$y < [$box yMax]} {incr y $row_height} {
            if {![dict exists $rows_at $y]} {
                continue
            }
            foreach index [dict get $rows_at $y] {
                lassign [lindex $rows $index] row x0 x1
                if {[$box xMin] < $x1 && [$box xMax] > $x0} {
                    lappend taken($row) [list [$box xMin] [$box xMax]]
                }
            }
        }
    }
}

# a free run of the given width in a row, on sites, as near to x as the row allows; empty if none
proc free_run {entry width x} {
    global taken
    lassign $entry row x0 x1 y0 y1 site
    set busy [expr {[info exists taken($row)] ? [lsort -integer -index 0 $taken($row)] : {}}]
    set best {}
    set start $x0
    foreach span [concat $busy [list [list $x1 $x1]]] {
        lassign $span busy_start busy_end
        set gap_end [expr {min($busy_start, $x1)}]
        if {$gap_end - $start >= $width} {
            set want [expr {max($start, min($x - $width / 2, $gap_end - $width))}]
            set want [expr {$x0 + int(($want - $x0 + $site - 1) / $site) * $site}]
            if {$want + $width > $gap_end} {
                set want [expr {$x0 + int(($gap_end - $width - $x0) / $site) * $site}]
            }
            if {$want >= $start && ($best eq "" || abs($want + $width / 2 - $x) < abs($best + $width / 2 - $x))} {
                set best $want
            }
        }
        set start [expr {max($start, $busy_end)}]
    }
    return $best
}

# the row position nearest to a point, as the row's index
proc nearest_row {x y} {
    global rows
    set best {}
    set index 0
    foreach entry $rows {
        lassign $entry row x0 x1 y0 y1
        set distance [expr {abs(min(max($x, $x0), $x1) - $x) + abs(($y0 + $y1) / 2 - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $index $distance]
        }
        incr index
    }
    return [lindex $best 0]
}

# the cells of a cluster, widest first: name suffix and master
set cells {}
foreach entry $::env(SPARE_CELLS) {
    lassign [split $entry :] kind master_name count
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no master $master_name"
    }
    for {set index 0} {$index < $count} {incr index} {
        lappend cells [list $kind$index $master [$master getWidth]]
    }
}
set tie_master [$db findMaster $::env(SPARE_TIE)]
if {$tie_master eq "NULL"} {
    error "spares: no master $::env(SPARE_TIE)"
}
lappend cells [list tie $tie_master [$tie_master getWidth]]
set cells [lsort -integer -decreasing -index 2 $cells]

# a cluster in two neighbouring rows about a point, its inputs on the tie cell's net
proc place_cluster {name x y} {
    global block cells rows
    set centre [nearest_row $x $y]
    lassign [lindex $rows $centre] row x0 x1 y0 y1
    set x [expr {min(max($x, $x0), $x1)}]
    set pair [list $centre]
    set partner_y [expr {$y >= ($y0 + $y1) / 2 ? $y1 : $y0 - ($y1 - $y0)}]
    foreach other_y [list $partner_y [expr {2 * $y0 - $partner_y}]] {
        if {[dict exists $::rows_at $other_y]} {
            foreach index [dict get $::rows_at $other_y] {
                lassign [lindex $rows $index] other other_x0 other_x1
                if {$x >= $other_x0 && $x <= $other_x1} {
                    lappend pair $index
                    break
                }
            }
        }
        if {[llength $pair] > 1} {
            break
        }
    }

    # balance the two rows' widths
    set groups [lrepeat [llength $pair] {}]
    set widths [lrepeat [llength $pair] 0]
    foreach cell $cells {
        set slot [expr {[llength $pair] > 1 && [lindex $widths 1] < [lindex $widths 0] ? 1 : 0}]
        lset groups $slot [concat [lindex $groups $slot] [list $cell]]
        lset widths $slot [expr {[lindex $widths $slot] + [lindex $cell 2]}]
    }

    set tie_net [odb::dbNet_create $block ${name}_lo]
    $tie_net setSigType SIGNAL
    foreach index $pair group $groups width $widths {
        set entry [lindex $rows $index]
        lassign $entry row
        set start [free_run $entry $width $x]
        if {$start eq ""} {
            error "spares: no room for cluster $name near ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
        }
        foreach cell $group {
            lassign $cell suffix master width
            set inst [odb::dbInst_create $block $master ${name}_$suffix]
            $inst setOrient [lindex $entry 6]
            $inst setLocation $start [lindex $entry 3]
            $inst setPlacementStatus FIRM
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] || ($suffix eq "tie" && [$iterm isOutputSignal])} {
                    $iterm connect $tie_net
                }
            }
            # Spare flops stay unmarked, because a marked flop stops the tree builder, and no timing path
            # reaches them.
            if {![$master isSequential]} {
                $inst setDoNotTouch 1
            }
            lappend ::taken($row) [list $start [expr {$start + $width}]]
            set start [expr {$start + $width}]
        }
    }
    $tie_net setDoNotTouch 1
}

# the cells of each kind, as centre points
proc kind_centres {{left_out {}}} {
    global block
    set centres [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^(spare_c[0-9]+)_([a-z]+)[0-9]+$} [$inst getName] -> cluster kind] && $cluster ni $left_out} {
            set box [$inst getBBox]
            dict lappend centres $kind [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return $centres
}

# whether every site centre of every row lies within the reach of a cell of each kind
proc covered {centres reach} {
    global rows
    dict for {kind points} $centres {
        foreach entry $rows {
            lassign $entry row x0 x1 y0 y1 site
            set row_y [expr {($y0 + $y1) / 2}]
            set spans {}
            foreach point $points {
                lassign $point x y
                set slack [expr {$reach - abs($y - $row_y)}]
                if {$slack >= 0} {
                    lappend spans [list [expr {$x - $slack}] [expr {$x + $slack}]]
                }
            }
            set start [expr {$x0 + $site / 2}]
            foreach span [lsort -integer -index 0 $spans] {
                if {[lindex $span 0] > $start} {
                    break
                }
                set start [expr {max($start, [lindex $span 1] + 1)}]
            }
            if {$start <= $x1 - $site / 2} {
                return [list $kind $start $row_y]
            }
        }
    }
    return {}
}

proc remove_clusters {} {
    global block
    set nets [lsearch -all -inline -glob [lmap net [$block getNets] { list [$net getName] $net }] {spare_c*}]
    foreach entry $nets {
        [lindex $entry 1] setDoNotTouch 0
    }
    foreach inst [$block getInsts] {
        if {[string match spare_c* [$inst getName]]} {
            $inst setDoNotTouch 0
            odb::dbInst_destroy $inst
        }
    }
    foreach entry $nets {
        odb::dbNet_destroy [lindex $entry 1]
    }
}

# bounds of the rows
set area_x0 [tcl::mathfunc::min {*}[lmap entry $rows { lindex $entry 1 }]]
set area_x1 [tcl::mathfunc::max {*}[lmap entry $rows { lindex $entry 2 }]]
set area_y0 [tcl::mathfunc::min {*}[lmap entry $rows { lindex $entry 3 }]]
set area_y1 [tcl::mathfunc::max {*}[lmap entry $rows { lindex $entry 4 }]]

# grid of clusters
# On a checkerboard of pitches px and py, every point lies within (px + py) / 2 of a grid point, counted as wire
# length, which halves the count of a square grid of the same reach. The grid spans the rows' bounds exactly, and
# grids are tried from the fewest points up until each kind's own cells, offset from their point by the cluster's
# width, cover every row. A grid point off the rows takes the nearest row position.
set area_width [expr {$area_x1 - $area_x0}]
set area_height [expr {$area_y1 - $area_y0}]
set candidates {}
for {set columns 1} {$columns <= 4 * $area_width / $reach + 1} {incr columns} {
    for {set lines 1} {$lines <= 4 * $area_height / $reach + 1} {incr lines} {
        set pitch_x [expr {double($area_width) / $columns}]
        set pitch_y [expr {double($area_height) / $lines}]
        if {($pitch_x + $pitch_y) / 2 > $reach} {
            continue
        }
        foreach parity {0 1} {
            set count 0
            for {set i 0} {$i <= $columns} {incr i} {
                for {set j 0} {$j <= $lines} {incr j} {
                    incr count [expr {($i + $j) % 2 == $parity}]
                }
            }
            lappend candidates [list $count $columns $lines $parity [expr {max($pitch_x, $pitch_y)}]]
        }
    }
}
set candidates [lsort -real -index 4 $candidates]
set candidates [lsort -integer -index 0 $candidates]

# the clusters at their points, named in order
proc place_clusters {points} {
    taken_sites
    set names {}
    set width [expr {[llength $points] > 99 ? 3 : 2}]
    foreach point $points {
        set name [format "spare_c%0${width}d" [llength $names]]
        place_cluster $name {*}$point
        lappend names $name
    }
    return $names
}

set result {}
foreach candidate $candidates {
    lassign $candidate count columns lines parity
    set points {}
    for {set i 0} {$i <= $columns} {incr i} {
        for {set j 0} {$j <= $lines} {incr j} {
            if {($i + $j) % 2 == $parity} {
                lappend points [list [expr {$area_x0 + round($i * double($area_width) / $columns)}] \
                    [expr {$area_y0 + round($j * double($area_height) / $lines)}]]
            }
        }
    }
    place_clusters $points
    set gap [covered [kind_centres] $reach]
    remove_clusters
    if {$gap eq ""} {
        set result $points
        set grid [format "%d by %d checkerboard at %.2f x %.2f um" [expr {$columns + 1}] [expr {$lines + 1}] \
            [expr {$area_width / $micron / $columns}] [expr {$area_height / $micron / $lines}]]
        break
    }
}
if {$result eq ""} {
    error "spares: no grid covers the rows within [expr {$reach / $micron}] um"
}

# clusters at the edges that others already cover are left out, outermost first
set names [place_clusters $result]
set centre_x [expr {($area_x0 + $area_x1) / 2}]
set centre_y [expr {($area_y0 + $area_y1) / 2}]
set order [lsort -integer -decreasing -index 1 [lmap name $names point $result {
    list $name [expr {abs([lindex $point 0] - $centre_x) + abs([lindex $point 1] - $centre_y)}]
}]]
set left_out {}
foreach entry $order {
    set trial [concat $left_out [list [lindex $entry 0]]]
    if {[covered [kind_centres $trial] $reach] eq ""} {
        set left_out $trial
    }
}
set kept {}
foreach name $names point $result {
    if {$name ni $left_out} {
        lappend kept $point
    }
}
remove_clusters
set result $kept
place_clusters $result
if {[covered [kind_centres] $reach] ne ""} {
    error "spares: the clusters placed do not cover the rows"
}
global_connect

set area 0.0
set count 0
foreach inst [$block getInsts] {
    if {[string match spare_c* [$inst getName]]} {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / $micron / $micron}]
        incr count
    }
}
puts [format "spares: %d clusters on a %s, %d cells with ties, %.2f um2, every row within %.1f um of each kind" \
    [llength $result] $grid $count $area [expr {$reach / $micron}]]
