set step $::env(STEP)
set corner $::env(CORNER)
set failures {}

file delete $::env(REPORT_FILE)
set report [open $::env(REPORT_FILE).part w]

proc note {text} {
    puts $::report $text
    puts $text
}

proc finish {} {
    foreach failure $::failures {
        note "failed: $failure"
    }
    note "result [expr {[llength $::failures] ? "FAIL" : "PASS"}]"
    close $::report
    file rename -force $::env(REPORT_FILE).part $::env(REPORT_FILE)
    exit [expr {[llength $::failures] > 0}]
}

proc last_number {command} {
    with_output_to_variable text $command
    if {![regexp {(-?[0-9]+\.[0-9]+)\s*$} $text -> value]} {
        lappend ::failures "no number in the output of '$command': [string trim $text]"
        return -
    }
    return $value
}

note "session $::env(SESSION)"
note "corner $corner"

# inputs
set inputs [concat $::env(LIB_FILES) $::env(LEF_FILES)]
if {$step ne "views"} {
    lappend inputs $::env(NETLIST) $::env(SDC_FILE)
}
if {$step eq "timing"} {
    lappend inputs $::env(SPEF_FILE)
}
foreach file $inputs {
    if {![file isfile $file] || ![file readable $file]} {
        lappend failures "missing file $file"
    }
}
if {[llength $failures]} {
    finish
}

# libraries and abstracts
define_corners $corner
foreach file $::env(LIB_FILES) {
    read_liberty $file
}
foreach file $::env(LEF_FILES) {
    read_lef $file
}

# the level as a macro
if {$step eq "views"} {
    set master [[ord::get_db] findMaster $::env(DESIGN_NAME)]
    if {$master eq "NULL"} {
        lappend failures "no LEF macro $::env(DESIGN_NAME) in [join $::env(LEF_FILES) {, }]"
    } else {
        note "macro [$master getName], [llength [$master getMTerms]] pins"
    }
    set cells [get_lib_cells -quiet */$::env(DESIGN_NAME)]
    if {[llength $cells] != 1} {
        lappend failures "[llength $cells] Liberty cells $::env(DESIGN_NAME) in [join $::env(LIB_FILES) {, }]"
    } else {
        note "cell [get_full_name $cells], [llength [get_lib_pins -quiet [get_full_name $cells]/*]] ports"
    }
    finish
}
note "netlist $::env(NETLIST)"
note "constraints $::env(SDC_FILE)"

# netlist
read_verilog $::env(NETLIST)
if {![link_design -no_black_boxes $::env(DESIGN_NAME)]} {
    lappend failures "$::env(DESIGN_NAME) does not link: a cell of $::env(NETLIST) is in no library"
    finish
}
note "instances [llength [get_cells *]]"

# constraints
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
    lappend failures "reading $::env(SDC_FILE) stopped: $message"
    finish
}
note "clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]"
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        lappend failures "clock [get_name $clock] is ideal in $::env(SDC_FILE)"
    }
}
if {$step ne "timing"} {
    finish
}

# parasitics
# The constraints set the port loads, which the timer takes only with the parasitics read after them.
read_spef $::env(SPEF_FILE)
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    # Unused outputs, such as a full adder's carry, have no net at all.
    set driver [concat [get_pins -quiet $name] [get_ports -quiet $name]]
    set net [expr {[llength $driver] ? [get_nets -quiet -of_objects $driver] : ""}]
    if {$net in {"" NULL}} {
        continue
    }
    if {[llength [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]]]} {
        lappend unannotated $name
    }
}
note "loaded_drivers_without_parasitics [llength $unannotated]"
if {[llength $unannotated]} {
    lappend failures "drivers with loads but no parasitics: [join [lrange $unannotated 0 9] {, }]"
}

# worst slack
set setup [last_number "report_worst_slack -max -digits 2"]
set hold [last_number "report_worst_slack -min -digits 2"]
note "setup_slack_ps $setup"
note "hold_slack_ps $hold"
foreach check {setup hold} value [list $setup $hold] {
    if {[string is double -strict $value] && $value < 0} {
        lappend failures "$check slack $value ps at $corner"
    }
}
if {[llength $failures]} {
    report_checks -path_delay min_max -digits 2
}
finish
