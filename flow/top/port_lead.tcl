# registers of the carrier-recovery inputs, clocked ahead of the tree
# The inputs have no hold time at the mean register clock, so a register at the mean needs about two delay cells on
# every input at FF, which cost about 120 ps of setup at SS in a window of 253 ps. The registers that the inputs
# reach are on the free-running clock, with no gate and no enable in front of them, so their branch can lead the
# mean by a tree level: each leaf buffer that clocks these registers alone is hung one level higher at a time,
# towards a lead of PORT_LEAD ps ahead of the mean at SS, and a register that shares its leaf with other registers
# is hung higher on its own. A move that takes them past that lead, leaves a setup check of the inputs under the
# setup margin or the moved clock pin's slew over PORT_LEAD_SLEW is taken back: sign-off holds port registers within
# 5% of the period of the mean (40 ps). A level gains about 0.58 of its SS delay at FF, a faster threshold only
# about 0.43, so the lead is taken in levels alone, for the hold at FF that each ps of setup at SS buys
# (doc/floorplan.rst, "Carrier-input capture (release 3.2)").
set block [ord::get_db_block]
source [file join [file dirname [info script]] clock_nets.tcl]

proc is_clock_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

proc worst_check {pins} {
    return [tcl::mathfunc::min {*}[lmap pin $pins { get_property $pin slack_max }]]
}

# registers that the inputs reach, each with the setup checks of the inputs into it
set reached [dict create]
foreach pin [get_fanout -from [get_ports $::env(PORT_LEAD_INPUTS)] -endpoints_only -flat] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        error "port lead: the input [get_full_name $pin] reaches a clock gate, and port registers are on the\
            free-running clock"
    }
    dict lappend reached [$inst getName] $pin
}
if {![dict size $reached]} {
    error "port lead: no register found behind $::env(PORT_LEAD_INPUTS)"
}

# each end's pin on the tree: the input of a leaf buffer that clocks reached registers alone, or else the clock pin
# of the register itself
set registers [dict create]
set checks [dict create]
dict for {name pins} $reached {
    set inst [$block findInst $name]
    set sink [$inst findITerm CLK]
    set driver [clock_driver $sink]
    if {$driver ne "NULL" && [is_clock_buffer [$driver getInst]]} {
        set alone 1
        foreach load [[$driver getNet] getITerms] {
            if {[$load isInputSignal] && ![dict exists $reached [[$load getInst] getName]]} {
                set alone 0
                break
            }
        }
        if {$alone} {
            set sink [[$driver getInst] findITerm A]
        }
    }
    dict lappend registers $sink [get_pins $name/CLK]
    dict set checks $sink [concat [expr {[dict exists $checks $sink] ? [dict get $checks $sink] : {}}] $pins]
}

# each pin one level up at a time
set target [expr {[mean_register_arrival clk] - $::env(PORT_LEAD)}]
set moves 0
set short {}
dict for {sink clock_pins} $registers {
    set sink_checks [dict get $checks $sink]
    while {[mean_arrival $clock_pins] > $target} {
        set driver [clock_driver $sink]
        set above NULL
        if {$driver ne "NULL" && [is_clock_buffer [$driver getInst]]} {
            set above [[$driver getInst] findITerm A]
        }
        set reason "the root"
        if {$above ne "NULL"} {
            set lower [$sink getNet]
            $sink disconnect
            $sink connect [$above getNet]
            estimate_parasitics -placement
            set slew [get_property [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]] slew_max]
            set slack [worst_check $sink_checks]
            set lead [expr {[mean_register_arrival clk] - [mean_arrival $clock_pins]}]
            if {$slack >= $::env(SETUP_MARGIN) && $slew <= $::env(PORT_LEAD_SLEW) && $lead <= $::env(PORT_LEAD)} {
                incr moves
                continue
            }
            $sink disconnect
            $sink connect $lower
            estimate_parasitics -placement
            set reason [format "a move to %.1f ps ahead, %.1f ps of setup at %s and %.1f ps of clock slew" $lead \
                $slack [get_full_name [lindex $sink_checks 0]] $slew]
        }
        lappend short [format "%s stops %.1f ps short, at %s" [[$sink getInst] getName] \
            [expr {[mean_arrival $clock_pins] - $target}] $reason]
        break
    }
}

# leaves still short, hung on a net that clocks another leaf at the lead
# The tree reaches some of these registers through a deeper branch, whose own ancestors give either too little lead
# or too much. Such a leaf takes the net of a leaf that reached the lead, where that keeps the clock slew and the
# setup margin, and the one whose lead comes nearest the target from below.
set hung {}
dict for {sink clock_pins} $registers {
    if {[is_clock_buffer [$sink getInst]] && [mean_arrival $clock_pins] <= $target + $::env(PORT_LEAD_SHORT)} {
        dict set hung [[$sink getNet] getName] 1
    }
}
set rehung 0
dict for {sink clock_pins} $registers {
    if {![is_clock_buffer [$sink getInst]] || [mean_arrival $clock_pins] <= $target + $::env(PORT_LEAD_SHORT)} {
        continue
    }
    set sink_checks [dict get $checks $sink]
    set lower [$sink getNet]
    set best {}
    dict for {name unused} $hung {
        $sink disconnect
        $sink connect [$block findNet $name]
        estimate_parasitics -placement
        set slew [get_property [get_pins [[$sink getInst] getName]/A] slew_max]
        set slack [worst_check $sink_checks]
        set lead [expr {[mean_register_arrival clk] - [mean_arrival $clock_pins]}]
        if {$slack >= $::env(SETUP_MARGIN) && $slew <= $::env(PORT_LEAD_SLEW) && $lead <= $::env(PORT_LEAD)
                && ($best eq "" || $lead > [lindex $best 1])} {
            set best [list $name $lead]
        }
        $sink disconnect
        $sink connect $lower
    }
    if {$best ne ""} {
        $sink disconnect
        $sink connect [$block findNet [lindex $best 0]]
        incr rehung
    }
    estimate_parasitics -placement
}
if {$rehung} {
    set short {}
    dict for {sink clock_pins} $registers {
        set left [expr {[mean_arrival $clock_pins] - $target}]
        if {$left > $::env(PORT_LEAD_SHORT)} {
            lappend short [format "%s stays %.1f ps short" [[$sink getInst] getName] $left]
        }
    }
}

set all [concat {*}[dict values $registers]]
set leaves 0
dict for {sink clock_pins} $registers {
    if {[is_clock_buffer [$sink getInst]]} {
        incr leaves
    }
}
puts [format "port lead: %d registers on %d pins (%d leaf buffers), %d moves, %d leaves hung on another leaf's net,\
    %.1f ps ahead of the clk registers' mean" [llength $all] [dict size $registers] $leaves $moves $rehung \
    [expr {[mean_register_arrival clk] - [mean_arrival $all]}]]
foreach line $short {
    puts "port lead: $line"
}
