# The model gives the area of the cells inside, and a hard macro is counted by its outline.
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set outline [expr {[[$block getDieArea] dx] * [[$block getDieArea] dy] / $micron / $micron}]
set path $::env(DESIGN_OUTPUT)_$::env(VIEW).lib
set stream [open $path]
set text [read $stream]
close $stream
set cell [string first "cell (\"$::env(DESIGN_NAME)\")" $text]
set area [string first "area : " $text $cell]
set end [string first ";" $text $area]
if {$cell < 0 || $area < 0 || $end < 0} {
    error "views: no area of cell $::env(DESIGN_NAME) in $path"
}
set text [string replace $text $area $end [format "area : %.3f;" $outline]]
set stream [open $path w]
puts -nonewline $stream $text
close $stream
