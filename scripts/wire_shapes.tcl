# every wiring shape, supply and signal, and every macro, one line each, for comparing two layouts
read_db $::env(SHAPES_DB)
set out [open $::env(SHAPES_FILE) w]
set block [ord::get_db_block]

proc put_via {out kind name via x y} {
    foreach part [$via getBoxes] {
        puts $out [format "%s %s %s %d %d %d %d" $kind $name [[$part getTechLayer] getName] [expr {$x + [$part xMin]}] \
            [expr {$y + [$part yMin]}] [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
    }
}

foreach net [$block getNets] {
    set name [$net getName]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} { set via [$box getTechVia] }
                put_via $out supply $name $via {*}[$box getViaXY]
            } else {
                puts $out [format "supply %s %s %d %d %d %d" $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            put_via $out wire $name $via {*}[$shape getViaXY]
        } else {
            set box [$shape getBox]
            puts $out [format "wire %s %s %d %d %d %d" $name [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $out [format "macro %s - %d %d %d %d" [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
close $out
