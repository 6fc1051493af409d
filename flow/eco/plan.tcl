# Timing of the nets and clock leaves that a metal-only change touches, on the assembled macro (both levels'
# netlists and parasitics), in one mode at one corner: the figures of the change's planning note.
#   PLAN_THROUGH  pins, each the driver or a load of a touched net: worst path through each
#   PLAN_LEAVES   clock leaf nets that the change may join: driver, sinks, worst sink slew and sink slack
#   PLAN_POINT    x y in um, the place of the new sink, for each leaf's nearest sink
set ::clock_tree_built 1
set corner $::env(CORNER)
set mode $::env(MODE)
set side [dict get {ss max ff min} $corner]
set report [open $::env(REPORT_FILE).part w]
proc note {text} { puts $::report $text; puts $text }

define_corners $corner
foreach file $::env(LIB_FILES) { read_liberty $file }
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design -no_black_boxes $::env(DESIGN_NAME)]} { error "plan: $::env(DESIGN_NAME) does not link" }
proc read_parasitics {} {
    read_spef $::env(TOP_SPEF)
    foreach tile $::env(TILE_INSTANCES) { read_spef -path $tile $::env(TILE_SPEF) }
}
read_parasitics
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_parasitics

# the places of the top's cells, from the components of its DEF
set places [dict create]
set def [open $::env(TOP_DEF)]
set micron ""
while {[gets $def line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS ([0-9]+)} $line -> units]} { set micron [expr {double($units)}] }
    if {[string match "END COMPONENTS*" $line]} { break }
    if {[regexp {^\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED|FIRM) \( (-?[0-9]+) (-?[0-9]+) \)} $line -> name x y]} {
        dict set places [string map {\\ ""} $name] [list $x $y]
    }
}
close $def
if {$micron eq "" || ![dict size $places]} { error "plan: no units or components in $::env(TOP_DEF)" }
proc place {pin_name} {
    set cell [join [lrange [split $pin_name /] 0 end-1] /]
    if {![dict exists $::places $cell]} { return "-" }
    lassign [dict get $::places $cell] x y
    return [format "%.2f %.2f" [expr {$x / $::micron}] [expr {$y / $::micron}]]
}

note "plan: mode $mode, corner $corner ([dict get {max setup min hold} $side])"
note "plan: netlists $::env(TOP_NETLIST), $::env(TILE_NETLIST)"
note ""
note "through\tpin\tslack_ps\tstartpoint\tendpoint"
foreach name $::env(PLAN_THROUGH) {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { error "plan: no pin $name" }
    set path [lindex [find_timing_paths -through $pin -path_delay $side -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} {
        note "through\t$name\tunconstrained\t-\t-"
        continue
    }
    note [format "through\t%s\t%.2f\t%s\t%s" $name [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

note ""
note "leaf\tnet\tdriver\tdriver_place\tsinks\tworst_slew_ps\tworst_sink_slack_ps\tworst_sink\tnearest_um\tnearest_sink"
lassign $::env(PLAN_POINT) px py
foreach name $::env(PLAN_LEAVES) {
    set net [get_nets -quiet $name]
    if {$net eq ""} { error "plan: no net $name" }
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set sinks [get_pins -of_objects $net -filter "direction == input"]
    set worst_slew 0
    set worst_slack ""
    set worst_sink -
    set nearest ""
    set nearest_sink -
    foreach sink $sinks {
        set slew [get_property $sink slew_max]
        if {$slew > $worst_slew} { set worst_slew $slew }
        # the sink register's data pins
        set cell [get_cells -of_objects $sink]
        foreach data [get_pins -quiet -of_objects $cell -filter "direction == input"] {
            if {[get_full_name $data] eq [get_full_name $sink]} { continue }
            set slack [get_property $data [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
            if {[string is double -strict $slack] && abs($slack) < 1e29 && ($worst_slack eq "" || $slack < $worst_slack)} {
                set worst_slack $slack
                set worst_sink [get_full_name $data]
            }
        }
        set xy [place [get_full_name $sink]]
        if {$xy ne "-"} {
            lassign $xy sx sy
            set d [expr {abs($sx - $px) + abs($sy - $py)}]
            if {$nearest eq "" || $d < $nearest} { set nearest $d; set nearest_sink [get_full_name $sink] }
        }
    }
    note [format "leaf\t%s\t%s\t%s\t%d\t%.1f\t%s\t%s\t%s\t%s" $name \
        "[get_full_name $driver] [get_property [get_cells -of_objects $driver] ref_name]" [place [get_full_name $driver]] \
        [llength $sinks] $worst_slew [expr {$worst_slack eq "" ? "-" : [format %.2f $worst_slack]}] $worst_sink \
        [expr {$nearest eq "" ? "-" : [format %.1f $nearest]}] $nearest_sink]
}
close $report
file rename -force $::env(REPORT_FILE).part $::env(REPORT_FILE)
