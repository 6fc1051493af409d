# the spare clusters and revision cells alone, among the macros, for a picture
set block [ord::get_db_block]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
foreach inst [$block getInsts] {
    if {![string match spare_c* [$inst getName]] && ![string match *u_revision_bit* [$inst getName]]
            && ![[$inst getMaster] isBlock]} {
        odb::dbInst_destroy $inst
    }
}
