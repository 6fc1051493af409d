source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] activity.tcl]

set reports $::env(REPORTS_DIR)
file mkdir $reports

# The platform gives M8 and M9 no resistance, so they get the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

read_spef $::env(SPEF_FILE)

# workload activity of the top's cells
if {![file exists $::env(ACTIVITY_FILE)]} {
    error "no workload activity in $::env(ACTIVITY_FILE)"
}
lassign [read_workload_activity] pins unannotated
set share [expr {$pins > 0 ? 100.0 * ($pins - $unannotated) / $pins : 0.0}]
puts [format "workload activity: %.1f%% of %d pins from %s" $share $pins $::env(ACTIVITY_FILE)]
if {$share < $::env(IR_MIN_ANNOTATED)} {
    error [format "the workload activity covers %.1f%% of the pins, less than %s%%" $share $::env(IR_MIN_ANNOTATED)]
}

# macro power
# The SRAMs have only a typical view, so each draws its Liberty power under the workload and an estimate on top.
set corner [sta::find_corner $::env(IR_CORNER)]
proc sta_power_mw {inst} {
    return [expr {[lindex [sta::instance_power $inst $::corner] 3] * 1e3}]
}
set cells_mw [expr {[lindex [sta::design_power $corner] 3] * 1e3}]
set srams_mw 0.0
foreach inst [get_cells -filter "ref_name =~ fakeregfile*"] {
    set power_mw [expr {[sta_power_mw $inst] + $::env(SRAM_EXTRA_POWER_MW)}]
    set_pdnsim_inst_power -inst [get_full_name $inst] -power [expr {$power_mw * 1e-3}]
    set cells_mw [expr {$cells_mw - [sta_power_mw $inst]}]
    set srams_mw [expr {$srams_mw + $power_mw}]
}
set tiles [get_cells -filter "ref_name == vnle_tile"]
foreach inst $tiles {
    set_pdnsim_inst_power -inst [get_full_name $inst] -power [expr {$::env(TILE_POWER_MW) * 1e-3}]
    set cells_mw [expr {$cells_mw - [sta_power_mw $inst]}]
}
set tiles_mw [expr {[llength $tiles] * $::env(TILE_POWER_MW)}]
puts [format "workload power: %.1f mW, top cells %.1f mW, SRAMs %.1f mW with %s mW each estimated, %d tiles %.1f mW" \
    [expr {$cells_mw + $srams_mw + $tiles_mw}] $cells_mw $srams_mw $::env(SRAM_EXTRA_POWER_MW) [llength $tiles] $tiles_mw]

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
