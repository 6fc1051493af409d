foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
        error "synth.tcl: expected key=value, got '$word'"
    }
    set option($key) $value
}
foreach key {top files sdc netlist reports libs} {
    if {![info exists option($key)] || $option($key) eq ""} {
        error "synth.tcl: $key= is required"
    }
}

set_thread_count [expr {[info exists option(threads)] ? $option(threads) : 1}]
file mkdir $option(reports)

# libraries
read_liberty {*}$option(libs)
if {[info exists option(lefs)] && $option(lefs) ne ""} {
    read_lef {*}$option(lefs)
}
if {[info exists option(dont_use)] && $option(dont_use) ne ""} {
    set_dont_use $option(dont_use)
}

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set channel [open $option(files)]
set sources {}
foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend sources $line
    }
}
close $channel

set parameters {}
if {[info exists option(parameters)]} {
    foreach assignment $option(parameters) {
        lappend parameters -parameter $assignment
    }
}
read_rtl -top $option(top) {*}$parameters {*}$sources

# constraints
if {[info exists option(sdc_dir)] && $option(sdc_dir) ne ""} {
    read_sdc -read_dir $option(sdc_dir) $option(sdc)
} else {
    read_sdc $option(sdc)
}

set effort [expr {[info exists option(effort)] && $option(effort) ne "" ? $option(effort) : "medium"}]
synthesize -effort $effort -stages $option(reports)/stages

report_results > $option(reports)/results.txt
report_estimate -path_count 4 > $option(reports)/estimate.txt
report_cell_usage -flat > $option(reports)/cells.txt
report_checks -path_count 20 > $option(reports)/paths.txt
write_netlist $option(netlist)
