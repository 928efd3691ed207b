set results $::env(RESULTS_DIR)
read_db $results/final.odb
set block [ord::get_db_block]

write_abstract_lef -bloat_occupied_layers $results/views-work/thc.lef

# the supply pins on M9
# the abstract blocks the whole of M9, pins included, so that obstruction is cut into the area between the straps,
# with each strap's column left open to the die edge, so that the parent's straps can run onto the pins
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set straps {}
set columns {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "M9"} { lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
            if {[[$box getTechLayer] getName] eq "M9"} { lappend columns [list [$box xMin] [$die yMin] [$box xMax] [$die yMax]] }
        }
    }
}
if {![llength $straps]} { error "views: no supply pin on M9" }

set edges [list [$die xMin] [$die xMax]]
foreach strap $straps { lappend edges [lindex $strap 0] [lindex $strap 2] }
set edges [lsort -integer -unique $edges]

# free spans of M9 in each slab between two strap edges, with equal neighbours merged
set rects {}
set open {}
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set taken {}
    foreach strap $columns {
        lassign $strap x0 y0 x1 y1
        if {$x0 <= $left && $x1 >= $right} { lappend taken [list $y0 $y1] }
    }
    set free {}
    set bottom [$die yMin]
    foreach span [lsort -integer -index 0 $taken] {
        lassign $span y0 y1
        if {$y0 > $bottom} { lappend free [list $bottom $y0] }
        set bottom [expr {max($bottom, $y1)}]
    }
    if {$bottom < [$die yMax]} { lappend free [list $bottom [$die yMax]] }
    if {[llength $open] && [lindex $open 2] eq $free} {
        lset open 1 $right
    } else {
        if {[llength $open]} { lappend rects $open }
        set open [list $left $right $free]
    }
}
lappend rects $open

proc microns {value} {
    string trimright [string trimright [format %.3f [expr {$value / double($::units)}]] 0] .
}
set obstruction "    LAYER M9 ;\n"
foreach rect $rects {
    lassign $rect left right free
    foreach span $free {
        append obstruction "     RECT  [microns $left] [microns [lindex $span 0]] [microns $right] [microns [lindex $span 1]] ;\n"
    }
}

set file [open $results/views-work/thc.lef]
set lef [read $file]
close $file
set full "    LAYER M9 ;\n     RECT  [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]] ;\n"
if {[string first $full $lef] < 0} { error "views: no full M9 obstruction in the abstract" }
set file [open $results/views-work/thc.lef w]
puts -nonewline $file [string map [list $full $obstruction] $lef]
close $file
puts "views: M9 obstruction in [llength [regexp -all -inline {RECT} $obstruction]] rectangles around [llength $straps] supply straps"
