# cells that a repair or the tree puts inside a lane region join its group, because the legalizer moves a cell of no group out
# of every region
proc join_lane_regions {block} {
    set region_boxes {}
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        foreach box [$region getBoundaries] { lappend region_boxes [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach entry $region_boxes {
            lassign $entry group x1 y1 x2 y2
            if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} { $group addInst $inst; incr joined; break }
        }
    }
    return $joined
}
