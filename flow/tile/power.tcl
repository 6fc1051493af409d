set started [clock milliseconds]
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
source [file join [file dirname [info script]] setup.tcl]

source [file join [file dirname [info script]] .. top activity.tcl]
set stage $::env(STAGE)

# parasitics of the stage
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
switch $::env(PARASITICS) {
    placement {
        estimate_parasitics -placement
        set parasitics "estimate from the placement"
    }
    global_routing {
        estimate_parasitics -global_routing
        set parasitics "estimate from the global routes"
    }
    extracted {
        read_spef $::env(SPEF_FILE)
        set parasitics "extracted, [file tail $::env(SPEF_FILE)]"
    }
    default {
        error "power: unknown parasitics $::env(PARASITICS)"
    }
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# workload activity
lassign [read_workload_activity] pins unannotated
set annotated [expr {$pins == 0 ? 0.0 : 100.0 * ($pins - $unannotated) / $pins}]
if {$pins == 0 || $annotated < $::env(MIN_ANNOTATED)} {
    report_activity_annotation -report_unannotated > [file rootname $::env(POWER_REPORT)].unannotated.rpt
    error [format "power: %.2f%% of %d pins annotated by %s, under %g%%" $annotated $pins $::env(ACTIVITY_FILE) \
        $::env(MIN_ANNOTATED)]
}

# power by group
sta::redirect_string_begin
report_power -scene tt -format json -digits 6
set groups [sta::redirect_string_end]
set figures [dict create]
foreach group {Total Clock} {
    if {![regexp "\"$group\": \\{(\[^\}\]*)\\}" $groups -> fields]} {
        error "power: no $group group in the power report"
    }
    foreach field {internal switching leakage total} {
        if {![regexp "\"$field\": (\[-+.0-9eE\]+)" $fields -> watts]} {
            error "power: no $field power of the $group group"
        }
        dict set figures $group $field [expr {1000.0 * $watts}]
    }
}

set total [dict get $figures Total]
set summary [format "power, %s: total %.4f mW, internal %.4f, switching %.4f, leakage %.4f, clock %.4f mW at tt" $stage \
    [dict get $total total] [dict get $total internal] [dict get $total switching] [dict get $total leakage] \
    [dict get $figures Clock total]]
set stream [open $::env(POWER_REPORT) w]
puts $stream "stage $stage, parasitics $parasitics, clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]"
puts $stream [format "activity %s at %s, %d of %d pins annotated (%.2f%%)" $::env(ACTIVITY_FILE) \
    $::env(ACTIVITY_SCOPE) [expr {$pins - $unannotated}] $pins $annotated]
puts $stream ""
close $stream
report_power -scene tt -digits 6 >> $::env(POWER_REPORT)
set stream [open $::env(POWER_REPORT) a]
puts $stream ""
puts $stream [format "%s in %.0f s" $summary [expr {([clock milliseconds] - $started) / 1000.0}]]
close $stream
puts $summary
