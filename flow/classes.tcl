# masters of a netlist by instance name, the kit's cells only
proc netlist_masters {file} {
    set masters [dict create]
    set stream [open $file]
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s+(\w+)\s+\\?(\S+)\s+\(} $line -> master name] && [$::db findMaster $master] ne "NULL"
            && ![[$::db findMaster $master] isBlock]} {
            dict set masters $name $master
        }
    }
    close $stream
    return $masters
}

# taps, end caps and fill, which carry no logic
proc physical_only {master} {
    return [expr {[$master getType] in {CORE_WELLTAP ENDCAP} || [$master isFiller]}]
}

# flop masters after the scan swap, from pairs plain:scan
proc scan_flop_masters {pairs} {
    set masters [dict create]
    foreach pair $pairs {
        lassign [split $pair :] plain scan
        dict set masters $plain $scan
    }
    return $masters
}

set master_areas [dict create]
proc master_area {name} {
    if {![dict exists $::master_areas $name]} {
        set master [$::db findMaster $name]
        dict set ::master_areas $name [expr {[$master getWidth] * [$master getHeight] / $::micron / $::micron}]
    }
    return [dict get $::master_areas $name]
}

set lib_properties [dict create]
proc lib_cell_is {master property} {
    if {![dict exists $::lib_properties $master $property]} {
        dict set ::lib_properties $master $property [get_property [lindex [get_lib_cells */$master] 0] $property]
    }
    return [dict get $::lib_properties $master $property]
}

# the synthesized master, with a flop taken at its scan-swapped size
proc reference_master {name} {
    set master [dict get $::synth_masters $name]
    set plain [regsub {_ASAP7.*} $master {}]
    if {[dict exists $::scan_masters $plain]} {
        set master [string map [list $plain [dict get $::scan_masters $plain]] $master]
    }
    return $master
}

proc cells_area {insts} {
    set area 0.0
    foreach inst $insts {
        set area [expr {$area + [master_area [[$inst getMaster] getName]]}]
    }
    return $area
}

# tables as aligned text and as tab-separated values
proc write_table {stream title header rows} {
    set widths [lmap column $header { string length $column }]
    foreach row $rows {
        set widths [lmap width $widths value $row { expr {max($width, [string length $value])} }]
    }
    puts $stream "\n$title\n"
    foreach row [concat [list $header] $rows] {
        set fields [list [format "%-*s" [lindex $widths 0] [lindex $row 0]]]
        foreach width [lrange $widths 1 end] value [lrange $row 1 end] {
            lappend fields [format "%*s" $width $value]
        }
        puts $stream [string trimright [join $fields "  "]]
    }
}

proc write_tsv {file header rows} {
    set stream [open $file w]
    puts $stream [join $header \t]
    foreach row $rows {
        puts $stream [join $row \t]
    }
    close $stream
}

proc passes_through {master} {
    return [expr {[lib_cell_is $master is_buffer] || [lib_cell_is $master is_inverter]}]
}

# drivers and loads of nets, as {pin iterm} or {port name}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    return {}
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list pin $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads [list port [$bterm getName]]
        }
    }
    return $loads
}

proc signal_nets {inst output} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {($output ? [$iterm isOutputSignal] : [$iterm isInputSignal]) && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc endpoint_key {endpoint} {
    lassign $endpoint kind object
    if {$kind eq "port"} {
        return $object
    }
    return "[string map {\\ {}} [[$object getInst] getName]]/[[$object getMTerm] getName]"
}

proc table_group {table key} {
    foreach {pattern group} $table {
        if {[string match $pattern $key]} {
            return $group
        }
    }
    return {}
}

# groups of the named pins in the input cone (drivers) or output cone (loads) of a cell, with their counts
# The walk through a cone stops after a few thousand cells, which only deep arithmetic reaches.
proc cone_counts {table inst output} {
    set counts [dict create]
    set seen [dict create $inst 1]
    set queue [list $inst]
    while {[llength $queue] > 0 && [dict size $seen] < 4000} {
        set queue [lassign $queue inst]
        set neighbours {}
        foreach net [signal_nets $inst $output] {
            if {$output} {
                set neighbours [concat $neighbours [net_loads $net]]
            } else {
                set driver [net_driver $net]
                if {$driver ne ""} {
                    lappend neighbours $driver
                }
            }
        }
        foreach endpoint $neighbours {
            set group [table_group $table [endpoint_key $endpoint]]
            if {$group ne ""} {
                dict incr counts $group
            } elseif {[lindex $endpoint 0] eq "pin" && ![dict exists $seen [[lindex $endpoint 1] getInst]]} {
                dict set seen [[lindex $endpoint 1] getInst] 1
                lappend queue [[lindex $endpoint 1] getInst]
            }
        }
    }
    return $counts
}

# the group with the most pins, the first in table order on a tie
proc best_group {table counts} {
    set best other
    set best_count 0
    foreach {pattern group} $table {
        if {[dict exists $counts $group] && [dict get $counts $group] > $best_count} {
            set best $group
            set best_count [dict get $counts $group]
        }
    }
    return $best
}

set cone_cache [dict create]
proc cone_group {table inst output} {
    set cache_key "$output|[$inst getName]"
    if {![dict exists $::cone_cache $cache_key]} {
        dict set ::cone_cache $cache_key [best_group $table [cone_counts $table $inst $output]]
    }
    return [dict get $::cone_cache $cache_key]
}
