set db [ord::get_db]
set block [ord::get_db_block]

set scan_map [dict create]
foreach pair $::env(SCAN_FLOP_MAP) {
    lassign [split $pair :] plain scan
    dict set scan_map $plain $scan
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

proc excluded {name} {
    foreach pattern $::env(SCAN_EXCLUDE) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set swapped 0
set left {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> base flavour]} {
        continue
    }
    if {![regexp {^DFF} $base]} {
        continue
    }
    if {[excluded $name]} {
        continue
    }
    if {![dict exists $scan_map $base]} {
        lappend left $name
        continue
    }
    set scan_master [$db findMaster "[dict get $scan_map $base]$flavour"]

    # new instance under the old name
    set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
}

puts "scan swap: $swapped flops swapped"
if {[llength $left]} {
    error "scan swap: [llength $left] flops have no scan twin, such as [lindex $left 0]"
}
