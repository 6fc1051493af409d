set ::clock_tree_built 1
source flow/top/setup.tcl
source flow/top/resources.tcl

set reports $::env(REPORTS_DIR)
file mkdir $reports
set db [ord::get_db]
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# timing of the released top
read_spef $::env(START_SPEF)
read_sdc $::env(SDC_FILE)
read_spef $::env(START_SPEF)
report_worst_slack -max
report_worst_slack -min

# start state of every cell, fill included
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
}
puts "eco: [dict size $start_cells] cells at the start"

global_route -start_incremental

# lookups
# Registers go by their RTL name, which synthesis extends with the kind of flop after a '$', and the database
# escapes the brackets of names.
set register_index [dict create]
foreach inst [$block getInsts] {
    dict lappend register_index [string map {\\ {}} [lindex [split [$inst getName] \$] 0]] $inst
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

proc cell {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "eco: net [$net getName] has no cell driver"
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc function_of {inst} {
    return [lindex [split [master_of $inst] _] 0]
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc place_of {inst} {
    lassign [$inst getLocation] x y
    return [format "(%.2f, %.2f)" [expr {$x / $::micron}] [expr {$y / $::micron}]]
}

proc expect {condition message} {
    if {![uplevel 1 [list expr $condition]]} {
        error "eco: $message"
    }
}

# the cell that drives all of a set of nets and nothing else, of a given function
proc gate_of {function nets} {
    set names [lsort [lmap net $nets { $net getName }]]
    set found {}
    foreach iterm [[lindex $nets 0] getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [function_of $inst] ne $function} {
            continue
        }
        if {[lsort [lmap net [input_nets $inst] { $net getName }]] eq $names} {
            lappend found $inst
        }
    }
    expect {[llength [lsort -unique $found]] == 1} "[llength [lsort -unique $found]] $function cells take exactly [join $names {, }]"
    return [lindex $found 0]
}

# the copy of a buffered net whose driver lies nearest to a cell
proc nearest_copy {net inst} {
    lassign [$inst getLocation] x y
    set best $net
    set best_distance inf
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            set other [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                lassign [$other getLocation] driver_x driver_y
                set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
                if {$distance < $best_distance} {
                    set best $current
                    set best_distance $distance
                }
            } elseif {[string match BUF* [master_of $other]]} {
                lappend queue [pin_net $other Y]
            }
        }
    }
    return $best
}

# spares that the change takes
# Each must be as the floorplan left it: its master, every input on its cluster's tie net and its output open.
set spares [dict create]
foreach entry $::env(SPARES_USED) {
    lassign [split $entry :] name pins
    set inst [cell $name]
    regexp {^(spare_c[0-9]+)_} $name -> cluster
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            expect {$net ne "NULL" && [$net getName] eq "${cluster}_lo"} "$name/[[$iterm getMTerm] getName] is not on ${cluster}_lo"
        } elseif {[$iterm isOutputSignal]} {
            expect {$net eq "NULL"} "$name/[[$iterm getMTerm] getName] is already connected"
        }
    }
    dict set spares $name [list $inst [split $pins ,]]
    puts "eco: spare $name [master_of $inst] at [place_of $inst], pins [string map {, { }} $pins]"
}

proc spare {name} {
    return [lindex [dict get $::spares $name] 0]
}

# existing nets that the change reads
# PHASE_OFF loads with FREEZE A: the enable of freeze_a's hold multiplexer and its complement
set freeze_a [register u_core_registers.freeze_a]
set freeze_d_driver [[driver [pin_net $freeze_a D]] getInst]
expect {[function_of $freeze_d_driver] eq "INVx1"} "freeze_a/D is not driven by an inverter"
set freeze_mux [[driver [pin_net $freeze_d_driver A]] getInst]
expect {[string match AO33* [function_of $freeze_mux]]} "freeze_a's next state is not an AO33"
set load_enable ""
set load_enable_n ""
foreach net [input_nets $freeze_mux] {
    set source [[driver $net] getInst]
    if {[string match INV* [function_of $source]] && [pin_net $source A] in [input_nets $freeze_mux]} {
        set load_enable [pin_net $source A]
        set load_enable_n $net
    }
}
expect {$load_enable ne ""} "no enable and complement among the inputs of [$freeze_mux getName]"
set write_strobe_n [pin_net [register u_core_registers.write_strobe_sampled\[0\]] QN]
set enable_gate [[driver $load_enable] getInst]
set strobe_seen 0
foreach net [input_nets $enable_gate] {
    set source [[driver $net] getInst]
    if {[string match INV* [function_of $source]] && [pin_net $source A] eq $write_strobe_n} {
        set strobe_seen 1
    }
}
expect {$strobe_seen} "the load enable [$load_enable getName] does not take write strobe 0"
set write_data_1_n [pin_net [register u_core_registers.write_data_sampled\[1\]] QN]

# the core reset, the copy nearest the load logic
set core_reset_n [pin_net [register u_reset_control.core_rst] QN]
set core_reset ""
foreach iterm [$core_reset_n getITerms] {
    if {[$iterm isInputSignal] && [string match INV* [function_of [$iterm getInst]]]} {
        set core_reset [pin_net [$iterm getInst] Y]
        break
    }
}
expect {$core_reset ne ""} "no inverter of the core reset register"
set core_reset [nearest_copy $core_reset [spare spare_c30_nor0]]

# read decode of offset 0: address bits 3:0 and 6:4 zero, from the inverted outputs of the address registers
set read_address_n {}
for {set bit 0} {$bit < 7} {incr bit} {
    lappend read_address_n [pin_net [register u_core_registers.read_address_sampled\[$bit\]] QN]
}
set offset_low_zero [pin_net [gate_of AND4x2 [lrange $read_address_n 0 3]] Y]
set offset_high_zero [pin_net [gate_of AND3x1 [lrange $read_address_n 4 6]] Y]

# read data bit 1: an enabled flop whose OAI22 takes the inverted part value at B1
set read_data_1 [register u_core_registers.read_data\[1\]]
set read_mux [[driver [pin_net $read_data_1 D]] getInst]
expect {[string match OAI22* [function_of $read_mux]]} "read_data\[1\]/D is not driven by an OAI22"
expect {[pin_net $read_mux A1] eq [pin_net $read_data_1 QN]} "[$read_mux getName]/A1 is not read_data\[1\]'s own output"
set read_part_n [pin_net $read_mux B1]

# cr_phase_valid's next state, ahead of the buffers that carry it west
set phase_valid [register u_phase_sum.cr_phase_valid]
set valid_load [$phase_valid findITerm D]
set valid_next [pin_net $phase_valid D]
while {[string match BUF* [function_of [[driver $valid_next] getInst]]]} {
    set valid_load [[[driver $valid_next] getInst] findITerm A]
    set valid_next [$valid_load getNet]
}
expect {[string match AND3* [function_of [[driver $valid_next] getInst]]]} "cr_phase_valid's next state is not an AND3"

# REVISION bit 0 (INFO bit 4)
set revision_high [cell {u_core_registers.g_revision\[0\].u_revision_bit.u_tie_high}]
set revision_low [cell {u_core_registers.g_revision\[0\].u_revision_bit.u_tie_low}]
set revision_net [pin_net $revision_low L]
expect {[[$revision_high findITerm H] getNet] eq "NULL" || [llength [[[$revision_high findITerm H] getNet] getITerms]] == 1} \
    "the tie-high cell of REVISION bit 0 already drives a load"

# the clock leaf of the PHASE_OFF flop
# It must be a leaf of the free-running core clock, with buffers alone between it and the clk port, so that the
# flop sees every core reset cycle and every write made while en is low.
set leaf [$block findNet $::env(CLOCK_LEAF)]
expect {$leaf ne "NULL"} "no clock leaf $::env(CLOCK_LEAF)"
set net $leaf
set stages {}
while {1} {
    if {[llength [$net getBTerms]]} {
        expect {[[lindex [$net getBTerms] 0] getName] eq "clk"} "the leaf [$leaf getName] comes from port [[lindex [$net getBTerms] 0] getName]"
        break
    }
    set source [[driver $net] getInst]
    expect {[string match BUF* [function_of $source]]} \
        "the leaf [$leaf getName] is behind [$source getName] ([master_of $source]), not a buffer of the free-running clock"
    lappend stages [$source getName]
    set net [pin_net $source A]
}
puts "eco: clock leaf [$leaf getName], driver [lindex $stages 0] [master_of [cell [lindex $stages 0]]],\
    [llength $stages] buffers from clk, [llength [$leaf getITerms]] pins"

foreach {label net} [list "load enable" $load_enable "load enable, inverted" $load_enable_n \
        "write data 1, inverted" $write_data_1_n "core reset" $core_reset "read offset 3:0 zero" $offset_low_zero \
        "read offset 6:4 zero" $offset_high_zero "read part 1, inverted" $read_part_n \
        "cr_phase_valid next" $valid_next "revision bit 0" $revision_net] {
    set source [driver $net]
    puts "eco: $label is [$net getName], from [[$source getInst] getName] [master_of [$source getInst]]\
        at [place_of [$source getInst]], [expr {[llength [$net getITerms]] - 1}] loads"
}

# connections
set touched [dict create]
proc touch {net} {
    dict set ::touched [$net getName] $net
}

# The spares, their tie nets and the revision cells carry dont_touch, which is lifted for each change and set again.
proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set marked [$inst isDoNotTouch]
    $inst setDoNotTouch false
    if {$old ne "NULL"} {
        touch $old
        set old_marked [$old isDoNotTouch]
        $old setDoNotTouch false
        $iterm disconnect
        $old setDoNotTouch $old_marked
    }
    set net_marked [$net isDoNotTouch]
    $net setDoNotTouch false
    $iterm connect $net
    $net setDoNotTouch $net_marked
    $inst setDoNotTouch $marked
    touch $net
}

proc disconnect {inst pin} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set marked [$inst isDoNotTouch]
    $inst setDoNotTouch false
    touch $old
    set old_marked [$old isDoNotTouch]
    $old setDoNotTouch false
    $iterm disconnect
    $old setDoNotTouch $old_marked
    $inst setDoNotTouch $marked
}

set new_nets {}
proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    lappend ::new_nets $net
    return $net
}

set phase_off_next [new_net eco_phase_off_next]
set phase_off_hold [new_net eco_phase_off_hold]
set phase_off_n [new_net eco_phase_off_n]
set phase_off_east [new_net eco_phase_off_n_east]
set phase_off_west [new_net eco_phase_off_n_west]
set offset_zero_n [new_net eco_read_offset_zero_n]
set read_part_new [new_net eco_read_part_1_n]
set read_part_new_n [new_net eco_read_part_1]
set valid_gated [new_net eco_phase_valid_next]

# PHASE_OFF register: hold or load write data bit 1, cleared by the core reset
set flop [spare spare_c30_flop0]
connect $flop CLK $leaf
connect $flop D $phase_off_next
connect $flop QN $phase_off_n
set mux [spare spare_c30_ao0]
connect $mux A1 $load_enable
connect $mux A2 $write_data_1_n
connect $mux B1 $load_enable_n
connect $mux B2 $phase_off_n
connect $mux Y $phase_off_hold
set clear [spare spare_c30_nor0]
connect $clear A $core_reset
connect $clear B $phase_off_hold
connect $clear Y $phase_off_next

# read-back in CONTROL bit 1, at offset 0 of either carrier
set decode [spare spare_c30_nand0]
connect $decode A $offset_low_zero
connect $decode B $offset_high_zero
connect $decode Y $offset_zero_n
set merge [spare spare_c30_oai0]
connect $merge A1 $offset_zero_n
connect $merge A2 $phase_off_n
connect $merge B $read_part_n
connect $merge Y $read_part_new
set restore [spare spare_c30_inv0]
connect $restore A $read_part_new
connect $restore Y $read_part_new_n
connect $read_mux B1 $read_part_new_n

# cr_phase_valid held low, over two buffers to the west
connect [spare spare_c30_buf0] A $phase_off_n
connect [spare spare_c30_buf0] Y $phase_off_east
connect [spare spare_c25_buf0] A $phase_off_east
connect [spare spare_c25_buf0] Y $phase_off_west
set gate [spare spare_c22_ao0]
connect $gate A1 $valid_next
connect $gate A2 $phase_off_west
connect $gate Y $valid_gated
connect [$valid_load getInst] [[$valid_load getMTerm] getName] $valid_gated

# REVISION 1: INFO bit 4 moves from the tie-low cell to the tie-high cell of its pair
# The two cells trade nets, so the tie-low cell keeps the unloaded net that the tie-high cell had.
set open_net [[$revision_high findITerm H] getNet]
expect {$open_net ne "NULL"} "the tie-high cell of REVISION bit 0 has no net"
disconnect $revision_low L
disconnect $revision_high H
connect $revision_high H $revision_net
connect $revision_low L $open_net

# every pin of each spare that the change takes, against its list
dict for {name entry} $spares {
    lassign $entry inst pins
    regexp {^(spare_c[0-9]+)_} $name -> cluster
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            set net [$iterm getNet]
            if {$pin in $pins} {
                expect {$net ne "NULL" && [$net getName] ne "${cluster}_lo"} "$name/$pin is listed but not connected"
            } elseif {[$iterm isInputSignal]} {
                expect {$net ne "NULL" && [$net getName] eq "${cluster}_lo"} "$name/$pin is not listed but left its tie"
            }
        }
    }
}

foreach net [dict values $touched] {
    puts "eco: net [$net getName], [llength [$net getITerms]] pins"
}

# no cell added, removed, resized or moved
set cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    expect {[dict exists $start_cells $name]} "cell $name was added"
    lassign [dict get $start_cells $name] master location orient status
    expect {[master_of $inst] eq $master && [$inst getLocation] eq $location && [$inst getOrient] eq $orient} \
        "cell $name was resized or moved"
    incr cells
}
expect {$cells == [dict size $start_cells]} "[expr {[dict size $start_cells] - $cells}] cells were removed"

# route again only the nets whose pins changed
set rerouted 0
foreach net [concat [dict values $touched] $new_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "eco: wires of $rerouted nets taken off, [llength $new_nets] new nets"
global_route -end_incremental
estimate_parasitics -global_routing

# the leaf's sinks at FF in both modes, before detailed routing
# The new branch loads the leaf and delays its other sinks, whose hold repair had no cell to spare.
proc leaf_hold {mode} {
    set worst ""
    set lines {}
    foreach iterm [$::leaf getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        foreach data [$inst getITerms] {
            if {![$data isInputSignal] || $data eq $iterm || [$data getNet] eq "NULL"} {
                continue
            }
            set pin [get_pins -quiet "[$inst getName]/[[$data getMTerm] getName]"]
            if {$pin eq ""} {
                continue
            }
            set slack [get_property $pin slack_min]
            if {![string is double -strict $slack] || abs($slack) > 1e29} {
                continue
            }
            lappend lines [format "eco: leaf sink %s/%s, %s hold at ff %.1f ps" [$inst getName] \
                [[$data getMTerm] getName] $mode $slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    foreach line [lsort $lines] {
        puts $line
    }
    return $worst
}
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE_PORT)]
set worst_func [leaf_hold func]
report_worst_slack -max
report_worst_slack -min
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -to [get_ports scan_out*]
read_sdc $::env(SHIFT_SDC_FILE)
estimate_parasitics -global_routing
set worst_shift [leaf_hold shift]
puts [format "eco: worst hold of the leaf's sinks at ff, estimated, func %.1f ps, shift %.1f ps" $worst_func $worst_shift]
expect {$worst_func >= $::env(HOLD_REQUIRED) && $worst_shift >= $::env(HOLD_REQUIRED)} \
    "a sink of the leaf keeps less than $::env(HOLD_REQUIRED) ps of hold"

write_db $::env(DESIGN_OUTPUT).odb
