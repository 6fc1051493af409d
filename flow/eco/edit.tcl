set ::clock_tree_built 1
source flow/top/setup.tcl
source flow/top/resources.tcl
source $::env(PATCH_CELLS)

set reports $::env(REPORTS_DIR)
file mkdir $reports
set db [ord::get_db]
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set prefix $::env(PATCH_PREFIX)

# timing of the released top
read_spef $::env(START_SPEF)
report_worst_slack -max
report_worst_slack -min

# start state: cells and fill
set start_masters [dict create]
set start_fill {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    dict set start_masters [$inst getName] $master_name
    if {$master_name in $::env(FILL_CELLS)} {
        lappend start_fill [list [$inst getName] $master_name {*}[$inst getLocation] [$inst getOrient]]
    }
}
puts "eco: [dict size $start_masters] cells at the start, [llength $start_fill] of them fill"

# fill out, so that new cells find free sites, and routing open to changes
remove_fillers
global_route -start_incremental

# register of the released netlist by its RTL name, which synthesis extends with the kind of flop after a '$'
# The database escapes the brackets of names.
set register_index [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict lappend register_index [string map {\\ {}} [lindex [split $name \$] 0]] $inst
}

proc register {name} {
    set found {}
    if {[dict exists $::register_index $name]} {
        set found [dict get $::register_index $name]
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] registers match $name"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc buffer_master {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

# an input port as the cells see it, after its port buffer
proc input_net {port} {
    set net [[$::block findBTerm $port] getNet]
    set sinks [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $sinks] == 1 && [buffer_master [[lindex $sinks 0] getInst]]} {
        return [pin_net [[lindex $sinks 0] getInst] Y]
    }
    return $net
}

# an output port as its logic drives it, ahead of its port buffer
proc output_net {port} {
    set net [[$::block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [buffer_master [$iterm getInst]]} {
            return [pin_net [$iterm getInst] A]
        }
    }
    return $net
}

# the copy of a buffered net whose driver lies nearest to a point
proc nearest_copy {net x y} {
    set best $net
    set best_distance inf
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                lassign [$inst getLocation] driver_x driver_y
                set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
                if {$distance < $best_distance} {
                    set best $current
                    set best_distance $distance
                }
            } elseif {[buffer_master $inst]} {
                lappend queue [pin_net $inst Y]
            }
        }
    }
    return $best
}

# port bindings of the patch logic
source $::env(PATCH_BINDINGS)

# patch nets and cells
set new_nets [dict create]
set touched_nets [dict create]
proc patch_net {name} {
    global patch_binding new_nets touched_nets block prefix
    if {[dict exists $patch_binding $name]} {
        set net [dict get $patch_binding $name]
        dict set touched_nets [$net getName] $net
        return $net
    }
    if {![dict exists $new_nets $name]} {
        set net [odb::dbNet_create $block "${prefix}[string map {[ _ ] _ $ _} $name]"]
        dict set new_nets $name $net
    }
    return [dict get $new_nets $name]
}

set new_register_outputs [lmap {name next inverted anchor_name} $status_flops { set inverted }]
foreach {port direction} $patch_ports {
    if {$direction eq "input" && ![dict exists $patch_binding $port] && $port ni $new_register_outputs} {
        error "eco: patch input $port has no binding"
    }
}

set logic_insts {}
foreach cell $patch_cells {
    lassign $cell name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master "${prefix}[string map {[ _ ] _ $ _} $name]"]
    foreach {pin net_name} $pins {
        [$inst findITerm $pin] connect [patch_net $net_name]
    }
    lappend logic_insts $inst
}
set new_insts $logic_insts
puts "eco: [llength $logic_insts] logic cells, [dict size $new_nets] nets added"

# changed registers take their next state from the patch logic
foreach {register_name pin port} $patch_loads {
    set iterm [[register $register_name] findITerm $pin]
    $iterm disconnect
    $iterm connect [dict get $new_nets $port]
    puts "eco: $register_name/$pin now from $port"
}

# new registers, on the clock leaf and scan enable of their anchor, and in its chain just ahead of it
# The registers of one anchor follow each other in the chain, so that each chain grows by an even count and keeps
# its inversion.
set flop_master [$db findMaster $::env(STATUS_FLOP_MASTER)]
set anchors {}
foreach {flop_name next_port inverted_port anchor_name} $status_flops {
    set anchor [register $anchor_name]
    if {$anchor ni $anchors} {
        lappend anchors $anchor
        set chain_net($anchor) [pin_net $anchor SI]
    }
    set clock_net [pin_net $anchor CLK]
    set scan_enable_net [pin_net $anchor SE]
    set inst [odb::dbInst_create $block $flop_master [string map {[ \\[ ] \\]} $flop_name]]
    [$inst findITerm CLK] connect $clock_net
    [$inst findITerm SE] connect $scan_enable_net
    [$inst findITerm D] connect [dict get $new_nets $next_port]
    [$inst findITerm QN] connect [patch_net $inverted_port]
    [$inst findITerm SI] connect $chain_net($anchor)
    dict set touched_nets [$chain_net($anchor) getName] $chain_net($anchor)
    set chain_net($anchor) [patch_net $inverted_port]
    dict set touched_nets [$clock_net getName] $clock_net
    dict set touched_nets [$scan_enable_net getName] $scan_enable_net
    lappend new_insts $inst
    set place([$inst getName]) [$anchor getLocation]
    lappend clock_nets $clock_net
    lappend clock_nets $scan_enable_net
    puts "eco: register $flop_name on [$clock_net getName], ahead of [$anchor getName] in its chain"
}
foreach anchor $anchors {
    [$anchor findITerm SI] disconnect
    [$anchor findITerm SI] connect $chain_net($anchor)
}

# first places: each new register on its anchor (set above), so that its clock leaf keeps a short wire, and
# each logic cell at the mean of the pins it meets
foreach inst $logic_insts {
    set place([$inst getName]) [[lindex $anchors 0] getLocation]
}
for {set pass 0} {$pass < 20} {incr pass} {
    foreach inst $logic_insts {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $net in $clock_nets} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} {
                    continue
                }
                set other_name [$other_inst getName]
                if {[info exists place($other_name)]} {
                    lassign $place($other_name) other_x other_y
                } else {
                    lassign [$other_inst getLocation] other_x other_y
                }
                set sum_x [expr {$sum_x + $other_x}]
                set sum_y [expr {$sum_y + $other_y}]
                incr count
            }
        }
        if {$count} {
            set place([$inst getName]) [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
        }
    }
}
foreach inst $new_insts {
    $inst setLocation {*}$place([$inst getName])
    $inst setPlacementStatus PLACED
}

# legal places for the new cells alone
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start_masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# A site of padding on each side spreads the new cells over the free sites, which took the incremental global
# route from three edges three tracks over their adjusted capacity to one edge one track over.
set_placement_padding -instances $new_insts -left 1 -right 1
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set moved 0
foreach inst $new_insts {
    lassign $place([$inst getName]) first_x first_y
    lassign [$inst getLocation] x y
    set moved [expr {max($moved, (abs($x - $first_x) + abs($y - $first_y)) / $micron)}]
}
puts "eco: new cells legalized, largest move [format %.1f $moved] um"

# nets whose pins changed are routed again as a whole
set rerouted 0
foreach net [concat [dict values $touched_nets] [dict values $new_nets]] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "eco: wires of $rerouted changed nets taken off, [dict size $new_nets] new nets"
global_route -end_incremental
check_placement -verbose

detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER)
check_antennas -report_file $reports/antenna.rpt

# start fill, for the final stage to put back
set channel [open $::env(FILL_LIST) w]
foreach fill $start_fill {
    puts $channel $fill
}
close $channel

write_db $::env(DESIGN_OUTPUT).odb
write_def $::env(DESIGN_OUTPUT).def

# timing on extracted wires
set ::env(SPEF_FILE) $::env(DESIGN_OUTPUT).spef
source flow/top/extract.tcl
source flow/top/report.tcl
