source [file join [file dirname [info script]] setup.tcl]

set reports $::env(REPORTS_DIR)
file mkdir $reports

# The platform gives M8 and M9 no resistance, so they get the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# This is a quick estimate for work on the grid. The workload's activity exists only once sign-off has simulated the
# final netlist, so a fixed toggle rate at the inputs stands in for it, and sign-off's drop is the one that counts.
set_power_activity -input -activity $::env(IR_INPUT_ACTIVITY)
puts [format "IR drop estimate: input activity %s per cycle, each tile %s mW, each SRAM %s mW, not the workload" \
    $::env(IR_INPUT_ACTIVITY) $::env(TILE_POWER_MW) $::env(SRAM_POWER_MW)]

# macro power
foreach inst [get_cells -filter "ref_name =~ fakeregfile*"] {
    set_pdnsim_inst_power -inst [get_full_name $inst] -power [expr {$::env(SRAM_POWER_MW) * 1e-3}]
}
foreach inst [get_cells -filter "ref_name == vnle_tile"] {
    set_pdnsim_inst_power -inst [get_full_name $inst] -power [expr {$::env(TILE_POWER_MW) * 1e-3}]
}

# The supply pins are the M9 straps, and the chip feeds them along their whole length, so a source is
# placed every few microns on each of them.
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
foreach net_name {VDD VSS} {
    set sources $reports/ir_sources_$net_name.csv
    set stream [open $sources w]
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2 / $micron}]
            for {set y [expr {[$box yMin] / $micron + 1}]} {$y < [$box yMax] / $micron} {set y [expr {$y + $::env(IR_SOURCE_STEP)}]} {
                puts $stream [format "%.3f, %.3f, 1.0, %s" $x $y $::env(SUPPLY_VOLTS)]
            }
        }
    }
    close $stream
    analyze_power_grid -net $net_name -corner $::env(IR_CORNER) -vsrc $sources \
        -voltage_file $reports/ir_$net_name.csv
}
