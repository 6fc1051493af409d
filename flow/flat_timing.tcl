set ::clock_tree_built 1
set corner $::env(CORNER)
set mode $::env(MODE)
set tiles $::env(TILE_INSTANCES)
set path_count $::env(PATH_COUNT)
set failures {}
set check -
set wns -
set tns -
set worst [dict create top_to_tile - tile_to_top - inside_tiles - inside_top - from_ports - to_ports -]

file delete $::env(REPORT_FILE)
set report [open $::env(REPORT_FILE).part w]

proc note {text} {
    puts $::report $text
    puts $text
}

proc finish {} {
    set result [expr {[llength $::failures] ? "FAIL" : "PASS"}]
    note ""
    note "summary $::mode $::corner $::check wns $::wns tns $::tns $::worst result $result"
    if {[llength $::failures]} {
        foreach failure $::failures {
            note "failed: $failure"
        }
        note "result: FAIL"
    } else {
        note "result: PASS"
    }
    close $::report
    file rename -force $::env(REPORT_FILE).part $::env(REPORT_FILE)
    exit [expr {[llength $::failures] > 0}]
}

proc read_parasitics {} {
    read_spef $::env(TOP_SPEF)
    foreach tile $::env(TILE_INSTANCES) {
        read_spef -path $tile $::env(TILE_SPEF)
    }
}

proc last_number {command} {
    with_output_to_variable text $command
    if {![regexp {(-?[0-9]+\.[0-9]+)\s*$} $text -> value]} {
        lappend ::failures "no number in the output of '$command': [string trim $text]"
        return -
    }
    return $value
}

note "flat timing of $::env(DESIGN_NAME), mode $mode, corner $corner"
if {![dict exists {ss max ff min} $corner]} {
    lappend failures "corner $corner is neither ss (setup) nor ff (hold)"
    finish
}
set side [dict get {ss max ff min} $corner]
set check [dict get {max setup min hold} $side]

# inputs
set inputs [concat $::env(LIB_FILES) $::env(TOP_NETLIST) $::env(TILE_NETLIST) $::env(TOP_SPEF) $::env(TILE_SPEF) \
    $::env(SDC_FILE)]
foreach file $inputs {
    if {![file isfile $file] || ![file readable $file]} {
        lappend failures "missing file $file"
    }
}
if {[llength $failures]} {
    finish
}
note "netlists: $::env(TOP_NETLIST), $::env(TILE_NETLIST)"
note "parasitics: $::env(TOP_SPEF), $::env(TILE_SPEF) at [join $tiles {, }]"
note "constraints: $::env(SDC_FILE)"

# libraries
define_corners $corner
foreach file $::env(LIB_FILES) {
    read_liberty $file
}

# design
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design -no_black_boxes $::env(DESIGN_NAME)]} {
    lappend failures "$::env(DESIGN_NAME) does not link: a cell of the netlists is in no library"
    finish
}

# tile copies
set copies [lsort [lmap cell [get_cells -filter "ref_name == $::env(TILE_DESIGN_NAME)" *] { get_full_name $cell }]]
if {$copies ne [lsort $tiles]} {
    lappend failures "the top holds the tile copies [join $copies {, }], not [join [lsort $tiles] {, }]"
}
set leaf_counts {}
foreach tile $tiles {
    set cell [get_cells -quiet $tile]
    if {$cell eq "" || ![get_property $cell is_hierarchical]} {
        lappend failures "$tile is not linked to the netlist of $::env(TILE_DESIGN_NAME)"
        continue
    }
    lappend leaf_counts [llength [get_cells $tile/*]]
}
if {[llength $failures]} {
    finish
}
if {[llength [lsort -unique $leaf_counts]] != 1 || [lindex $leaf_counts 0] == 0} {
    lappend failures "the tile copies hold different or no cell counts: $leaf_counts"
    finish
}
note "linked: [llength [get_cells -hierarchical *]] instances, [llength $tiles] tile copies of [lindex $leaf_counts 0] each"

# parasitics and constraints
# The constraints place the port budgets at the mean clock arrival, so the wires are read before them. Reading the
# constraints sets the port loads anew, which the timer takes only with the parasitics read once more.
read_parasitics
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_parasitics

# annotation
# Drivers without a load, such as unused full-adder and SRAM outputs, have no net in the parasitics and are counted apart.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
    lappend failures "unreadable annotation report: [string trim $annotation]"
    finish
}
set unloaded 0
set missing {}
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+/\S+)$} $line -> name]} {
        continue
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    set loads {}
    if {$net ne ""} {
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
            [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {[llength $loads]} {
        lappend missing $name
    } else {
        incr unloaded
    }
}
if {$unloaded + [llength $missing] != $unannotated} {
    lappend failures "the annotation report lists [expr {$unloaded + [llength $missing]}] drivers, not $unannotated"
}
note "annotation: [llength $missing] loaded drivers without parasitics, $partial in part, $unloaded without a load"
if {[llength $missing] || $partial} {
    lappend failures "[llength $missing] loaded drivers without parasitics and $partial in part: [join [lrange $missing 0 19] {, }]"
    finish
}

# port budget reference
foreach clock {clk aclk} {
    if {[info exists ::${clock}_outside] && [llength [set ::${clock}_outside]] == 4} {
        note "$clock ports count from the clock arrival at [get_full_name [lindex [set ::${clock}_outside] 3]]"
    }
}

# registers on each side of the tile boundary
set tile_registers {}
set top_registers {}
foreach cell [all_registers -cells] {
    if {[lindex [split [get_full_name $cell] /] 0] in $tiles} {
        lappend tile_registers $cell
    } else {
        lappend top_registers $cell
    }
}
note "registers: [llength $top_registers] in the top (SRAMs included), [llength $tile_registers] in the tiles"

# worst slack
set wns [last_number "report_worst_slack -$side -digits 2"]
set tns [last_number "report_tns -$side -digits 2"]
note ""
note "$check at $corner: worst slack $wns ps, total negative slack $tns ps"
set required [expr {$check eq "setup" ? $::env(SETUP_REQUIRED) : $::env(HOLD_REQUIRED)}]
if {![string is double -strict $wns]} {
    lappend failures "$check worst slack not read"
} elseif {$wns < $required} {
    lappend failures "$check worst slack $wns ps, under the $required ps required"
}

# worst slack by region
set groups [dict create \
    top_to_tile [list $top_registers $tile_registers] \
    tile_to_top [list $tile_registers $top_registers] \
    inside_tiles [list $tile_registers $tile_registers] \
    inside_top [list $top_registers $top_registers] \
    from_ports [list [all_inputs] [concat $top_registers $tile_registers [all_outputs]]] \
    to_ports [list [concat $top_registers $tile_registers] [all_outputs]]]
note ""
note [format "%-14s %10s  %s" region "slack (ps)" "worst path"]
dict for {group ends} $groups {
    set path [lindex [find_timing_paths -from [lindex $ends 0] -to [lindex $ends 1] -path_delay $side \
        -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path eq ""} {
        lappend failures "no timed path in the region $group"
        continue
    }
    set slack [format %.2f [get_property $path slack]]
    dict set worst $group $slack
    note [format "%-14s %10s  %s to %s" $group $slack [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}

# stall enable into the column-3 tiles, the farthest from the input stage
# The tile's constraints give en 450 ps after the mean clock arrival at its pin, so the arrival there is held to
# that budget, and the worst path through the pin ends at the clock gate that en reaches last.
if {$side eq "max"} {
    set budget $::env(EN_BUDGET)
    set reference [expr {[info exists ::clk_outside] && [llength $::clk_outside] == 4 ? [lindex $::clk_outside 3] : ""}]
    if {$reference eq ""} {
        lappend failures "no clk reference pin for the en budget"
    }
    foreach tile [lsearch -all -inline $tiles *3] {
        set pin [get_pins -quiet $tile/en]
        set path [expr {$pin eq "" ? "" : [lindex [find_timing_paths -through $pin -path_delay max -sort_by_slack \
            -group_path_count 1 -endpoint_path_count 1] 0]}]
        if {$path eq "" || $reference eq ""} {
            lappend failures "no timed en path into $tile"
            continue
        }
        set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
        set clock_arrival [get_property $reference arrival_max_rise]
        set at_pin [expr {$arrival - $clock_arrival}]
        note [format "en into %s: %.2f ps after the mean clock arrival at the pin (budget %.0f, slack %.2f), worst path %.2f ps from %s to %s" \
            $tile $at_pin $budget [expr {$budget - $at_pin}] [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        if {$at_pin > $budget} {
            lappend failures "en reaches $tile [format %.2f $at_pin] ps after the mean clock arrival, over its $budget ps"
        }
    }
}

# coefficient broadcast into every tile
# The tile's constraints give coef_second and coef_third 360 ps after the mean clock arrival at its pin (specification,
# "Tile port budgets"). The tile clocks each coefficient term only at an edge where its input differs from its
# register, so these pins reach clock-gate enables through a compare, and the arrival at them is held to that budget
# in every tile. Each tile's line gives the latest pin, the worst path through its pins, and the worst slack through
# them had every pin been reached exactly at the budget.
if {$side eq "max"} {
    set budget $::env(COEF_BUDGET)
    set reference [expr {[info exists ::clk_outside] && [llength $::clk_outside] == 4 ? [lindex $::clk_outside 3] : ""}]
    if {$reference eq ""} {
        lappend failures "no clk reference pin for the coefficient budget"
    }
    foreach tile $tiles {
        set pins [get_pins -quiet [list $tile/coef_second* $tile/coef_third*]]
        set path [expr {[llength $pins] == 0 ? "" : [lindex [find_timing_paths -through $pins -path_delay max \
            -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0]}]
        if {[llength $pins] != 200 || $path eq "" || $reference eq ""} {
            lappend failures "no timed coefficient path into $tile ([llength $pins] coefficient pins, 200 expected)"
            continue
        }
        set clock_arrival [get_property $reference arrival_max_rise]
        set at_pin ""
        set at_budget ""
        foreach pin $pins {
            foreach edge {rise fall} {
                set arrival [expr {[get_property $pin arrival_max_$edge] - $clock_arrival}]
                set slack [expr {[get_property $pin slack_max_$edge] + $arrival - $budget}]
                if {$at_pin eq "" || $arrival > $at_pin} {
                    set at_pin $arrival
                    set latest [get_full_name $pin]
                }
                if {$at_budget eq "" || $slack < $at_budget} {
                    set at_budget $slack
                }
            }
        }
        note [format "coefficients into %s: latest %.2f ps after the mean clock arrival at %s (budget %.0f, slack %.2f); worst path %.2f ps, %.2f ps with the pins at the budget, from %s to %s" \
            $tile $at_pin $latest $budget [expr {$budget - $at_pin}] [get_property $path slack] $at_budget \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        if {$at_pin > $budget} {
            lappend failures "coefficients reach $tile [format %.2f $at_pin] ps after the mean clock arrival, over their $budget ps budget"
        }
    }
}

# paths across the tile boundary
foreach group {top_to_tile tile_to_top} {
    set ends [dict get $groups $group]
    with_output_to_variable paths {
        report_checks -from [lindex $ends 0] -to [lindex $ends 1] -path_delay $side -sort_by_slack \
            -group_path_count $path_count -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 1
    }
    note ""
    note "worst $check paths, $group"
    note [string trimright $paths]
}

finish
