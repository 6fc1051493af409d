set db [ord::get_db]
set block [ord::get_db_block]

set scan_map [dict create]
foreach pair $::env(SCAN_FLOP_MAP) {
    lassign [split $pair :] plain scan
    dict set scan_map $plain $scan
}

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
    error "scan swap: the design has no scan_en port"
}
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_enable_port connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> base flavour]} {
        continue
    }
    if {![dict exists $scan_map $base]} {
        continue
    }
    set scan_master [$db findMaster "[dict get $scan_map $base]$flavour"]
    if {$scan_master eq "NULL"} {
        error "scan swap: no master [dict get $scan_map $base]$flavour"
    }

    # new instance under the old name
    set name [$inst getName]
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

set left 0
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
        incr left
    }
}
puts "scan swap: $swapped flops swapped, $left plain flops left"
if {$left > 0} {
    error "scan swap: $left flops have no scan twin in SCAN_FLOP_MAP"
}
