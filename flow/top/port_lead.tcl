# registers of the carrier-recovery inputs, clocked ahead of the tree
# The inputs have no hold time at the mean register clock, and with 5% derates each way a register at the mean
# needs about 35 ps of delay on every input at FF, which costs three times that in setup at SS. The registers that
# the inputs reach, or the clock gate in front of them, are hung higher up the tree one level at a time towards a
# lead of PORT_LEAD ps ahead of the mean at SS. A move that takes them past that lead, leaves a setup check of the
# inputs under the setup margin or the moved clock pin's slew over PORT_LEAD_SLEW is taken back: sign-off holds
# port registers near the mean, and the port clock gate's enable is the valid input itself, so the gate can lead
# only as far as that enable allows.
set block [ord::get_db_block]

proc clock_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            return $other
        }
    }
    return NULL
}

proc is_clock_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

proc worst_check {pins} {
    return [tcl::mathfunc::min {*}[lmap pin $pins { get_property $pin slack_max }]]
}

# each end's pin on the tree: the clock pin of its register, or that of the clock gate it sits behind
# Each pin keeps the clock pins of its registers and the setup checks of the inputs that a move shortens.
set registers [dict create]
set checks [dict create]
foreach pin [get_fanout -from [get_ports $::env(PORT_LEAD_INPUTS)] -endpoints_only -flat] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set sink [$inst findITerm CLK]
    if {![is_clock_gate $inst]} {
        set driver [clock_driver $sink]
        while {$driver ne "NULL" && ![is_clock_gate [$driver getInst]]} {
            set driver [clock_driver [[$driver getInst] findITerm A]]
        }
        if {$driver ne "NULL"} {
            set sink [[$driver getInst] findITerm CLK]
        }
        dict lappend registers $sink [get_pins [$inst getName]/CLK]
    }
    dict lappend checks $sink $pin
}
if {![dict size $registers]} {
    error "port lead: no register found behind $::env(PORT_LEAD_INPUTS)"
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
        if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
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

# the tree below a clock gate that stops short, in a faster threshold
# The gate can lead only as far as its enable allows, but the buffers below it can take the threshold of
# PORT_TREE_FLAVOUR, which clocks the gate's registers earlier while the gate stays.
set swapped 0
dict for {sink clock_pins} $registers {
    set gate [$sink getInst]
    if {![is_clock_gate $gate] || [mean_arrival $clock_pins] <= $target} {
        continue
    }
    set before [worst_check [dict get $checks $sink]]
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {![$load isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            lappend nets [[$inst findITerm Y] getNet]
            regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] $::env(PORT_TREE_FLAVOUR) name
            set master [[ord::get_db] findMaster $name]
            if {$master eq "NULL"} {
                error "port lead: no cell $name"
            }
            $inst swapMaster $master
            incr swapped
        }
    }
    estimate_parasitics -placement
    set slack [worst_check [dict get $checks $sink]]
    if {$slack < $::env(SETUP_MARGIN) && $slack < $before} {
        error [format "port lead: %.1f ps of setup at %s once the tree below %s is faster, %.1f ps before" $slack \
            [get_full_name [lindex [dict get $checks $sink] 0]] [$gate getName] $before]
    }
}

set all [concat {*}[dict values $registers]]
puts [format "port lead: %d registers on %d pins, %d moves, %d buffers faster, %.1f ps ahead of the clk registers' mean" \
    [llength $all] [dict size $registers] $moves $swapped [expr {[mean_register_arrival clk] - [mean_arrival $all]}]]
foreach line $short {
    puts "port lead: $line"
}
