set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set chains $::env(SCAN_CHAINS)
set aclk_chain $::env(ACLK_CHAIN)
set band_height [expr {round(4 * 0.27 * $micron)}]

# clock port behind a flop, through clock gates and buffers
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc excluded {name} {
    foreach pattern $::env(SCAN_EXCLUDE) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# flops by clock
set clk_flops {}
set aclk_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [excluded [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set port [clock_port [$inst findITerm CLK]]
    if {$port eq "s_axil_aclk"} {
        lappend aclk_flops [list $inst $x $y]
    } elseif {$port eq "clk"} {
        lappend clk_flops [list $inst $x $y]
    } else {
        error "scan stitch: no clock port found behind [$inst getName]"
    }
}

proc net_of {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# serpentine through bands of rows, one way in x and back the other
proc snake {flops band_height} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set band [expr {$y / $band_height}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $flop]
    }
    set order [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    return [lmap entry $order { lindex $entry 2 }]
}

# chain members: the aclk flops on their own chain, the clk flops in stripes across x
set members [dict create $aclk_chain $aclk_flops]
set clk_chains {}
for {set chain 0} {$chain < $chains} {incr chain} {
    if {$chain != $aclk_chain} {
        lappend clk_chains $chain
    }
}
# The scan flops have only QN, so a chain of even length passes its data through and one of odd length inverts it.
# The clk chains get even lengths, as equal as that allows and the longer chains last, except that an odd flop
# count leaves exactly one odd chain, the first. That chain inverts, as the aclk chain does, and takes no added
# cell to restore the polarity, because the test patterns are generated for the chains as stitched.
set by_x [lsort -integer -index 1 $clk_flops]
set count [llength $by_x]
set stripes [llength $clk_chains]
set odd [expr {$count % 2}]
set pairs [expr {$count / 2}]
set first 0
for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set length [expr {2 * ($pairs / $stripes) + ($stripe >= $stripes - $pairs % $stripes ? 2 : 0)}]
    if {$stripe == 0} {
        incr length $odd
    }
    set last [expr {$first + $length - 1}]
    dict set members [lindex $clk_chains $stripe] [lrange $by_x $first $last]
    set first [expr {$last + 1}]
}
if {$first != $count} {
    error "scan stitch: $first of $count clk flops placed on chains"
}

set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set order [snake [dict get $members $chain] $band_height]
    if {![llength $order]} {
        error "scan stitch: chain $chain has no flops"
    }

    # the last flop must not drive a port of its own
    for {set index [expr {[llength $order] - 1}]} {$index > 0} {incr index -1} {
        set net [[[lindex $order $index 0] findITerm QN] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
            break
        }
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

    # stitch
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        [$block findBTerm "scan_in\[$chain\]"] connect $previous
    }
    foreach flop $order {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set previous [net_of $block [$inst findITerm QN] "[$inst getName]_scan_qn"]
    }

    # the chain replaces the tie cell on its output
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$out_port getNet]
    $out_port disconnect
    $out_port connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$tie_net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach iterm [$tie_net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tie_net
        }
    }
    lappend lengths [llength $order]
}
puts "scan stitch: [llength $clk_flops] clk flops and [llength $aclk_flops] aclk flops on $chains chains of [join $lengths {, }]"
