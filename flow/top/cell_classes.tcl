set started [clock milliseconds]
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] activity.tcl]
source [file join [file dirname [info script]] .. classes.tcl]

set reports $::env(REPORTS_DIR)
file mkdir $reports
if {[llength $corners] != 1 || [lindex $corners 0] ni {tt ss}} {
    error "cell classes: one corner, tt or ss, expected, not $corners"
}
set corner_name [lindex $corners 0]
set block [ord::get_db_block]
set db [ord::get_db]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# parasitics and clocks
# The tree counts as built where its buffers stand. The constraints are then read again, so that the port budgets
# count from the clock arrivals as in the stages' own reports.
if {[llength [get_cells -quiet clkbuf_*]] > 0} {
    set ::clock_tree_built 1
}
if {[info exists ::env(SPEF_FILE)]} {
    read_spef $::env(SPEF_FILE)
    read_sdc $::env(SDC_FILE)
    read_spef $::env(SPEF_FILE)
    set parasitics $::env(SPEF_FILE)
} else {
    if {[info exists ::clock_tree_built]} {
        set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
    }
    estimate_parasitics -placement
    read_sdc $::env(SDC_FILE)
    set parasitics "estimate from the placement"
}
set clocks [expr {[info exists ::clock_tree_built] ? "propagated" : "ideal"}]

# masters of the synthesized netlist, flops after the scan swap
set synth_masters [netlist_masters $::env(SYNTH_NETLIST)]
set scan_masters [scan_flop_masters $::env(SCAN_FLOP_MAP)]

# cell classes by master and instance name, first match wins
# Cells that match no rule are classed by their synthesized master, or else fall to "other".
set name_rules {
    TAPCELL*    *                        {taps and end caps}
    FILLER*     *                        fill
    TIE*        *                        {tie cells}
    *           eco_status_*             {status edit}
    *           u_coef_engine_?.status*  {status edit}
    *           clkbuf_*                 {clock tree}
    *           aclk_delay*              {aclk delay chain}
    *           port_buffer*             {port buffers}
    *           hold*                    {hold buffers}
    *           rebuffer*                {repair buffers, rebuffer}
    *           load_slew*               {repair buffers, slew}
    *           max_cap*                 {repair buffers, capacitance}
    *           fanout*                  {repair buffers, fanout}
    *           max_length*              {repair buffers, wire length}
    *           remap*                   {rebuilt cones}
}
set counted_classes {
    flops {flops, sized up} {flops, sized down} {clock gates}
    {synthesis logic, as synthesized} {synthesis logic, sized up} {synthesis logic, sized down} {rebuilt cones}
    {port buffers} {repair buffers, rebuffer} {repair buffers, slew} {repair buffers, capacitance}
    {repair buffers, fanout} {repair buffers, wire length} {hold buffers} {clock tree} {aclk delay chain}
    {status edit} {tie cells} other
}
set uncounted_classes {{taps and end caps} fill}
set resized_classes {{synthesis logic, sized up} {synthesis logic, sized down} {flops, sized up} {flops, sized down}}
set buffer_classes {{repair buffers, rebuffer} {repair buffers, slew} {repair buffers, capacitance}
    {repair buffers, fanout} {repair buffers, wire length} {hold buffers}}

proc cell_class {name master} {
    foreach {master_pattern name_pattern class} $::name_rules {
        if {[string match $master_pattern $master] && [string match $name_pattern $name]} {
            return $class
        }
    }
    if {![dict exists $::synth_masters $name]} {
        return other
    }
    if {[lib_cell_is $master is_clock_gate]} {
        return {clock gates}
    }
    set before [reference_master $name]
    set kind [expr {[lib_cell_is $master is_sequential] ? "flops" : "synthesis logic"}]
    if {$master eq $before} {
        return [expr {$kind eq "flops" ? "flops" : "$kind, as synthesized"}]
    }
    return [expr {[master_area $master] > [master_area $before] ? "$kind, sized up" : "$kind, sized down"}]
}

# class of every cell but the macros
set cells_of [dict create]
foreach class [concat $counted_classes $uncounted_classes] {
    dict set cells_of $class {}
}
set others [dict create]
set found 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set class [cell_class $name [$master getName]]
    dict lappend cells_of $class $inst
    if {$class eq "other"} {
        dict incr others [regsub -all {[0-9]+} $name N]
    }
    if {[dict exists $synth_masters $name]} {
        incr found
    }
}
set synth_count [dict size $synth_masters]
puts [format "cell classes: %d of the %d cells of %s are in %s" $found $synth_count $::env(SYNTH_NETLIST) \
    $::env(DESIGN_INPUT)]
if {$found < 0.5 * $synth_count} {
    error "cell classes: under half the synthesized cells are in the layout, so $::env(SYNTH_NETLIST) is not its netlist"
}

set title "of $::env(DESIGN_INPUT), corner $corner_name, clocks $clocks, parasitics $parasitics"

if {$corner_name eq "ss"} {
    # worst setup slack through the resized cells
    # Slack is taken at every output pin, and a cell that times no path is counted apart.
    set buckets {{under 0} 0 {0 to 20} 20 {20 to 35} 35 {35 to 60} 60 {over 60} 1e20}
    set labels [concat [dict keys $buckets] {{no timed path}}]
    set histogram [dict create]
    foreach class $resized_classes {
        foreach label $labels {
            dict set histogram "$class|$label|cells" 0
            dict set histogram "$class|$label|area" 0.0
        }
        foreach inst [dict get $cells_of $class] {
            set name [string map {\\ {}} [$inst getName]]
            set worst 1e20
            foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "direction == output"] {
                set slack [get_property $pin slack_max]
                if {[string is double -strict $slack]} {
                    set worst [expr {min($worst, $slack)}]
                }
            }
            set bucket {no timed path}
            foreach {label limit} $buckets {
                if {$worst < $limit} {
                    set bucket $label
                    break
                }
            }
            set change [expr {[master_area [[$inst getMaster] getName]] - [master_area [reference_master $name]]}]
            dict incr histogram "$class|$bucket|cells"
            dict set histogram "$class|$bucket|area" [expr {[dict get $histogram "$class|$bucket|area"] + $change}]
        }
    }
    set header {{setup slack at SS (ps)}}
    foreach class $resized_classes {
        lappend header "$class" "area change (um2)"
    }
    set rows {}
    foreach label $labels {
        set row [list $label]
        foreach class $resized_classes {
            lappend row [dict get $histogram "$class|$label|cells"] \
                [format %+.2f [dict get $histogram "$class|$label|area"]]
        }
        lappend rows $row
    }
    set stream [open $reports/resized_slack.rpt w]
    puts $stream "resized cells of synthesis by worst setup slack $title, written by flow/top/cell_classes.tcl"
    write_table $stream "cells and area change against the synthesized size" $header $rows
    close $stream
    write_tsv $reports/resized_slack.tsv $header $rows
} else {
    # workload activity
    lassign [read_workload_activity] pins unannotated
    if {$pins == $unannotated} {
        error "cell classes: $::env(ACTIVITY_FILE) annotates no pin under scope $::env(ACTIVITY_SCOPE)"
    }
    set share [expr {100.0 * ($pins - $unannotated) / $pins}]

    # power of each cell at TT, in mW: internal, switching, leakage, total
    set corner [sta::find_corner $corner_name]
    set power_of [dict create]
    foreach class [concat $counted_classes $uncounted_classes] {
        foreach inst [dict get $cells_of $class] {
            dict set power_of $inst [lmap watts [sta::instance_power [sta::db_inst_to_sta $inst] $corner] {
                expr {$watts * 1e3}
            }]
        }
    }
    proc cells_power {insts} {
        set sums {0.0 0.0 0.0 0.0}
        foreach inst $insts {
            set sums [lmap sum $sums part [dict get $::power_of $inst] { expr {$sum + $part} }]
        }
        return $sums
    }
    set macros_mw 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set macros_mw [expr {$macros_mw + [lindex [sta::instance_power [sta::db_inst_to_sta $inst] $corner] 3] * 1e3}]
        }
    }
    set design_mw [expr {[lindex [sta::design_power $corner] 3] * 1e3}]

    # class table
    set header {class cells {area (um2)} {internal (mW)} {switching (mW)} {leakage (mW)} {total (mW)} {power (%)}}
    set counted {}
    foreach class $counted_classes {
        set counted [concat $counted [dict get $cells_of $class]]
    }
    set counted_mw [lindex [cells_power $counted] 3]
    proc class_row {label insts} {
        set power [cells_power $insts]
        return [list $label [llength $insts] [format %.2f [cells_area $insts]] {*}[lmap part $power { format %.3f $part }] \
            [format %.1f [expr {$::counted_mw > 0 ? 100.0 * [lindex $power 3] / $::counted_mw : 0.0}]]]
    }
    set rows {}
    foreach class $counted_classes {
        lappend rows [class_row $class [dict get $cells_of $class]]
    }
    lappend rows [class_row {placed cells, taps and fill left out} $counted]
    foreach class $uncounted_classes {
        lappend rows [class_row "$class, not counted" [dict get $cells_of $class]]
    }
    write_tsv $reports/classes.tsv $header $rows
    set stream [open $reports/classes.rpt w]
    puts $stream "cell classes $title, written by flow/top/cell_classes.tcl"
    puts $stream [format "\nworkload activity: %.1f%% of %d pins from %s" $share $pins $::env(ACTIVITY_FILE)]
    puts $stream [format "power at TT: design %.2f mW, macros %.2f mW, cells %.2f mW" $design_mw $macros_mw \
        [expr {$design_mw - $macros_mw}]]
    puts $stream [format "synthesized cells found: %d of %d in %s" $found $synth_count $::env(SYNTH_NETLIST)]
    write_table $stream "cells, area and power at TT under the workload, by class" $header $rows
    set rows {}
    foreach pattern [lsort [dict keys $others]] {
        lappend rows [list $pattern [dict get $others $pattern]]
    }
    if {[llength $rows] == 0} {
        set rows {{none 0}}
    }
    write_table $stream "names of the class other" {{name pattern} cells} $rows

    # driver and load groups, by instance name and pin, first match wins
    # The groups follow the instances of rtl/vnle_top.v. A cell that matches no pattern, such as logic from
    # synthesis or repair, takes the group that most of the named pins of its input cone (drivers) or output
    # cone (loads) have.
    set source_groups {
        scan_*                   {scan enable and chains}
        u_tile_*/scan_out*       {scan enable and chains}
        rst_n                    resets
        s_axil_aresetn           resets
        u_reset_control.*        resets
        cr_*                     {ports cr_}
        s_axil_*                 {ports s_axil_}
        u_tile_*/grad_*          {gradient sums from the tiles}
        u_tile_*/eq_sym*         {symbols and phase terms from the tiles}
        u_tile_*/pe_term*        {symbols and phase terms from the tiles}
        eco_status_*             {status edit}
        u_coef_engine_?.status*  {status edit}
        u_coef_engine_*          {coefficient engines and broadcast}
        u_input_stage.en_*       {en and markers}
        u_input_stage.word_valid* {en and markers}
        u_marker_chain.*         {en and markers}
        u_input_stage.*          {symbol windows and row bus}
        u_intensity_*            {symbol windows and row bus}
        u_row_bus.*              {symbol windows and row bus}
        u_window_sums_*          {running sums and delay lines}
        u_delay_lines_*          {running sums and delay lines}
        u_line_*                 {running sums and delay lines}
        u_axil_slave.*           {AXI4-Lite and registers}
        u_core_registers.*       {AXI4-Lite and registers}
        u_output_stage.*         {output and phase registers}
        u_phase_sum.*            {output and phase registers}
    }
    set sink_groups {
        */SI                     {scan inputs}
        */SE                     {scan inputs}
        u_tile_*/scan_*          {scan inputs}
        scan_out*                {scan inputs}
        dm_*                     {ports dm_}
        cr_*                     {ports cr_}
        s_axil_*                 {ports s_axil_}
        u_input_stage.port_*     {input-stage port registers}
        u_tile_*                 {tile pins}
        u_line_*                 {SRAM pins}
        u_axil_slave.*           {AXI4-Lite registers}
        u_core_registers.*       {core registers}
        u_coef_engine_*          {coefficient engine registers}
        u_window_sums_*          {running sums and delay lines}
        u_delay_lines_*          {running sums and delay lines}
        u_input_stage.*          {row bus and input-stage registers}
        u_intensity_*            {row bus and input-stage registers}
        u_row_bus.*              {row bus and input-stage registers}
        u_marker_chain.*         {marker registers}
        u_output_stage.*         {output and phase registers}
        u_phase_sum.*            {output and phase registers}
        u_reset_control.*        {reset synchronizers}
    }

    # the first driver above a cell that is neither buffer nor inverter
    proc source_of {inst} {
        for {set steps 0} {$steps < 1000} {incr steps} {
            set net [lindex [signal_nets $inst 0] 0]
            if {$net eq ""} {
                return {}
            }
            set driver [net_driver $net]
            if {[lindex $driver 0] ne "pin"} {
                return $driver
            }
            set inst [[lindex $driver 1] getInst]
            if {![passes_through [[$inst getMaster] getName]]} {
                return $driver
            }
        }
        error "cell classes: buffers and inverters close a loop at [$inst getName]"
    }

    # the loads below a cell, through buffers and inverters
    proc sinks_of {inst} {
        set sinks {}
        set queue [list $inst]
        while {[llength $queue] > 0} {
            set queue [lassign $queue inst]
            foreach net [signal_nets $inst 1] {
                foreach load [net_loads $net] {
                    set next [expr {[lindex $load 0] eq "pin" ? [[lindex $load 1] getInst] : ""}]
                    if {$next ne "" && [passes_through [[$next getMaster] getName]]} {
                        lappend queue $next
                    } else {
                        lappend sinks $load
                    }
                }
            }
        }
        return $sinks
    }

    proc endpoint_group {table endpoint output} {
        if {$endpoint eq ""} {
            return undriven
        }
        set group [table_group $table [endpoint_key $endpoint]]
        if {$group ne ""} {
            return $group
        }
        if {[lindex $endpoint 0] eq "port"} {
            return other
        }
        return [cone_group $table [[lindex $endpoint 1] getInst] $output]
    }

    # start and end group of each repair and hold buffer
    # A buffer whose loads are all scan inputs, or all ports of one interface, serves that interface whatever
    # drives it.
    set starts [dict create]
    set ends [dict create]
    foreach class $buffer_classes {
        foreach inst [dict get $cells_of $class] {
            set counts [dict create]
            foreach sink [sinks_of $inst] {
                dict incr counts [endpoint_group $sink_groups $sink 1]
            }
            set end other
            set end_count 0
            dict for {group count} $counts {
                if {$count > $end_count} {
                    set end $group
                    set end_count $count
                }
            }
            if {[dict size $counts] == 1 && $end eq "scan inputs"} {
                set start {scan enable and chains}
            } elseif {[dict size $counts] == 1 && [string match {ports *} $end]} {
                set start $end
            } else {
                set start [endpoint_group $source_groups [source_of $inst] 0]
            }
            dict set starts $inst $start
            dict set ends $inst $end
        }
    }

    # buffers by start group
    set group_order [lsort -unique [dict values $starts]]
    set ordered {}
    foreach {pattern group} $source_groups {
        if {$group in $group_order && $group ni $ordered} {
            lappend ordered $group
        }
    }
    set group_order [concat $ordered [lmap group $group_order { expr {$group in $ordered ? [continue] : $group} }]]
    set buffers {}
    foreach class $buffer_classes {
        set buffers [concat $buffers [dict get $cells_of $class]]
    }
    set buffers_mw [lindex [cells_power $buffers] 3]
    set header [concat {{driver group}} [lmap class $buffer_classes { regsub {^repair buffers, } $class {} }] \
        {cells {area (um2)} {power (mW)} {power (%)}}]
    set rows {}
    foreach group $group_order {
        set row [list $group]
        set members {}
        foreach class $buffer_classes {
            set in_group [lmap inst [dict get $cells_of $class] {
                expr {[dict get $starts $inst] eq $group ? $inst : [continue]}
            }]
            lappend row [llength $in_group]
            set members [concat $members $in_group]
        }
        set power [lindex [cells_power $members] 3]
        lappend row [llength $members] [format %.2f [cells_area $members]] [format %.3f $power] \
            [format %.1f [expr {$buffers_mw > 0 ? 100.0 * $power / $buffers_mw : 0.0}]]
        lappend rows $row
    }
    write_tsv $reports/buffer_sources.tsv $header $rows
    write_table $stream "repair and hold buffers by the group of their first driver other than a buffer or inverter" \
        $header $rows

    # hold buffers by start and end group
    set hold_mw [lindex [cells_power [dict get $cells_of {hold buffers}]] 3]
    set paths [dict create]
    foreach inst [dict get $cells_of {hold buffers}] {
        dict lappend paths [list [dict get $starts $inst] [dict get $ends $inst]] $inst
    }
    set rows {}
    dict for {path members} $paths {
        set power [lindex [cells_power $members] 3]
        lappend rows [list {*}$path [llength $members] [format %.2f [cells_area $members]] [format %.3f $power] \
            [format %.1f [expr {$hold_mw > 0 ? 100.0 * $power / $hold_mw : 0.0}]]]
    }
    set rows [lsort -integer -decreasing -index 2 $rows]
    set header {start end cells {area (um2)} {power (mW)} {hold power (%)}}
    write_tsv $reports/hold_paths.tsv $header $rows
    write_table $stream "hold buffers by start and end" $header $rows
    close $stream
}

puts [format "cell classes: corner %s done in %.1f s" $corner_name [expr {([clock milliseconds] - $started) / 1e3}]]
