set results $::env(RESULTS_DIR)
read_db $results/final.odb
set block [ord::get_db_block]

write_abstract_lef -bloat_occupied_layers $results/views-work/thc.lef

# the supply pins on M9
# the abstract blocks the whole of M9, pins included, so that obstruction is cut into the area between the straps,
# with each strap's column left open to the die edge, so that the parent's straps can run onto the pins
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]

# clearance beside each strap
# a column only as wide as its strap leaves a parent strap of that width abutting the obstruction, which the router
# takes for a short, so with VIEWS_M9_CLEARANCE set each column is widened on both sides by the M9 spacing of the
# widest shape over a run the height of the die, which is true to the layout only while the straps are its sole M9 metal
set m9 [[ord::get_db_tech] findLayer M9]
set clearance 0
if {[info exists ::env(VIEWS_M9_CLEARANCE)] && $::env(VIEWS_M9_CLEARANCE) ne "" && $::env(VIEWS_M9_CLEARANCE)} {
    set clearance [$m9 getSpacing [$die dx] [$die dy]]
}

set straps {}
set columns {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] ne $m9} continue
            lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            lappend columns [list [expr {max([$die xMin], [$box xMin] - $clearance)}] [$die yMin] \
                [expr {min([$die xMax], [$box xMax] + $clearance)}] [$die yMax]]
        }
    }
}
if {![llength $straps]} { error "views: no supply pin on M9" }

# no other M9 metal in the block
if {$clearance} {
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getBlockVia]
                    if {$via eq "NULL"} { set via [$sbox getTechVia] }
                    if {[$via getTopLayer] ne $m9} continue
                } elseif {[$sbox getTechLayer] ne $m9} continue
                set inside 0
                foreach strap $straps {
                    if {[$sbox xMin] >= [lindex $strap 0] && [$sbox xMax] <= [lindex $strap 2]} { set inside 1 }
                }
                if {!$inside} { error "views: M9 metal of [$net getName] at x [$sbox xMin] lies outside the straps" }
            }
        }
    }
    puts "views: M9 columns opened [expr {double($clearance) / $units}] um beside each strap"
}

set edges [list [$die xMin] [$die xMax]]
foreach column $columns { lappend edges [lindex $column 0] [lindex $column 2] }
set edges [lsort -integer -unique $edges]

# free spans of M9 in each slab between two column edges, with equal neighbours merged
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
