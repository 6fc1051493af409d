set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set band_height [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

# flops on chains
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} {
        continue
    }
    set excluded 0
    foreach pattern $::env(SCAN_EXCLUDE) {
        if {[string match $pattern [$inst getName]]} {
            set excluded 1
        }
    }
    if {!$excluded} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set count [llength $flops]
if {$count < $chains} {
    error "scan stitch: $count flops for $chains chains"
}

proc net_of {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

proc port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "scan stitch: no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# serpentine through bands of two rows, one way in x and back the other
proc snake {flops band_height descending} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set band [expr {int($y / $band_height)}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $flop]
    }
    set order [lsort -integer -index 1 $keyed]
    set order [lsort -integer -index 0 {*}[expr {$descending ? "-decreasing" : ""}] $order]
    return [lmap entry $order { lindex $entry 2 }]
}

# balanced stripes across x, each down its left half and up its right half
set by_x [lsort -integer -index 1 $flops]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set stripe [lrange $by_x $first $last]
    set half [expr {[llength $stripe] / 2}]
    set order [concat [snake [lrange $stripe 0 [expr {$half - 1}]] $band_height 1] \
        [snake [lrange $stripe $half end] $band_height 0]]

    # the last flop must not drive a port of its own
    for {set index [expr {[llength $order] - 1}]} {$index > 0} {incr index -1} {
        set net [[[lindex $order $index 0] findITerm QN] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
            break
        }
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

    # stitch
    set previous [port_net $block "scan_in\[$chain\]"]
    foreach flop $order {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set previous [net_of $block [$inst findITerm QN] "[$inst getName]_scan_qn"]
    }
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
puts "scan stitch: $count flops on $chains chains of [join $lengths {, }]"
