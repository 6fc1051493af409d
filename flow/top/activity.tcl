# workload activity read from the simulation, as the count of all pins and of those it leaves unannotated
proc read_workload_activity {} {
    read_saif -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY_FILE)
    sta::redirect_string_begin
    report_activity_annotation
    set annotation [sta::redirect_string_end]
    set pins 0
    set unannotated 0
    foreach line [split $annotation \n] {
        if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
            incr pins $count
            if {$source eq "unannotated"} {
                set unannotated $count
            }
        }
    }
    return [list $pins $unannotated]
}
