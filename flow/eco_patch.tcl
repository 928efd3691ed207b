set start_db base
set ::clock_tree_built 1
source flow/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set edit $results/eco_cone.tcl
if {[info exists ::env(ECO_EDIT)]} { set edit $::env(ECO_EDIT) }
source $edit
set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set pins_before [$net getName] [net_pins $net] }
}
global_route -start_incremental

# the copied cones
set touched [dict create]
foreach name $eco_nets {
    if {[$block findNet $name] ne "NULL"} { error "eco: net $name exists already" }
    odb::dbNet_create $block $name
}
set new_cells {}
foreach cell $eco_added {
    lassign $cell name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    lappend new_cells $inst
    foreach {pin net_name} $pins {
        if {$net_name eq ""} continue
        set net [$block findNet $net_name]
        if {$net eq "NULL"} { error "eco: net $net_name of $name/$pin not found" }
        [$inst findITerm $pin] connect $net
        dict set touched $net_name $net
    }
}
foreach move $eco_moved {
    lassign $move register pin before after
    set iterm [[$block findInst $register] findITerm $pin]
    if {[[$iterm getNet] getName] ne $before} { error "eco: $register/$pin is on [[$iterm getNet] getName], not $before" }
    $iterm disconnect
    $iterm connect [$block findNet $after]
    dict set touched $before [$block findNet $before]
    puts "eco: $register/$pin moved from $before to $after"
}

# gates that drive nothing now
foreach name $eco_removed {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: gate $name to remove not found" }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$iterm isOutputSignal] && [llength [$net getITerms]] > 1} { error "eco: $name still drives [$net getName]" }
        dict set touched [$net getName] $net
    }
    odb::dbInst_destroy $inst
}
foreach {name net} $touched {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
    }
}
global_connect

# place the copies beside their cones
# the target is the median of the registers that the copies read and write, so that a far reset root does not pull it
set xs {}
set ys {}
foreach move $eco_moved {
    set box [[$block findInst [lindex $move 0]] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$iterm isOutputSignal] || [string match eco_* [$net getName]]} continue
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set box [[$driver getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
}
set x_target [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
set y_target [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]

# a copy reads a signal from the buffered copy of it that is driven nearest the target
proc buffered_copies {net} {
    set copies [list $net]
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue next]
        foreach iterm [$next getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                lappend copies $out
                lappend queue $out
            }
        }
    }
    return $copies
}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$iterm isOutputSignal] || [string match eco_* [$net getName]]} continue
        set best $net
        set best_distance -1
        foreach copy [buffered_copies $net] {
            foreach driver [$copy getITerms] {
                if {![$driver isOutputSignal]} continue
                set box [[$driver getInst] getBBox]
                set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x_target) + abs(([$box yMin] + [$box yMax]) / 2 - $y_target)}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best $copy
                    set best_distance $distance
                }
            }
        }
        if {$best ne $net} {
            $iterm disconnect
            $iterm connect $best
            dict set touched [$best getName] $best
            puts "eco: [$inst getName]/[[$iterm getMTerm] getName] reads [$best getName], a buffered copy of [$net getName]"
        }
    }
}
foreach {name net} $touched {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
    }
}

set needed 0
foreach inst $new_cells {
    incr needed [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
}
set dbu [$block getDbUnitsPerMicron]
set half [expr {2 * $dbu}]
while 1 {
    set lifted {}
    set free 0
    foreach inst [$block getInsts] {
        if {![string match {DECAP*} [[$inst getMaster] getName]] && ![string match {FILLER*} [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        if {[$box xMax] < $x_target - $half || [$box xMin] > $x_target + $half} continue
        if {[$box yMax] < $y_target - $half || [$box yMin] > $y_target + $half} continue
        lappend lifted $inst
        incr free [expr {[$box dx] * [$box dy]}]
    }
    if {$free >= 3 * $needed} break
    set half [expr {$half * 2}]
}
puts [format "eco: %d fill cells lifted in a window of %.1f um around (%.1f, %.1f)" [llength $lifted] \
    [expr {2.0 * $half / $dbu}] [expr {double($x_target) / $dbu}] [expr {double($y_target) / $dbu}]]
set lifted_fill {}
foreach inst $lifted {
    lappend lifted_fill [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
}

set status [dict create]
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] >= 0} continue
    if {[$inst isFixed]} continue
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
foreach inst $new_cells {
    $inst setLocation $x_target $y_target
    $inst setPlacementStatus PLACED
}

# repair of the new paths alone
# the cells and nets of the old layout are held, so only the copies are sized and only their nets buffered
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
set old_cells [get_cells *]
set_dont_touch $old_cells
unset_dont_touch [get_cells eco_*]
set_dont_touch [get_nets *]
unset_dont_touch [get_nets eco_*]
proc new_path_slack {delay scene} {
    set pins [get_pins -quiet {eco_*/Y eco_*/A*}]
    set paths [find_timing_paths -through $pins -path_delay $delay -scene $scene -group_path_count 1]
    if {![llength $paths]} { error "eco: no timed path through the new cells" }
    return [get_property [lindex $paths 0] slack]
}
foreach scene {slow fast} {
    puts [format "eco: placed %-5s new paths setup %8.1f ps  hold %8.1f ps" $scene \
        [new_path_slack max $scene] [new_path_slack min $scene]]
}
# ECO_REPAIR=0 leaves out the repair for a hold edit, whose delay cells are chosen already and must stay as they are
set stage repaired
if {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR)} {
    repair_design -slew_margin 25
    repair_timing -setup
    repair_timing -hold -hold_margin 8
} else {
    set stage legalized
}
detailed_placement
foreach scene {slow fast} {
    puts [format "eco: %s %-5s new paths setup %8.1f ps  hold %8.1f ps" $stage $scene \
        [new_path_slack max $scene] [new_path_slack min $scene]]
}

# the holds come off again, since they would keep the supply nets from the global connections of the fill below
unset_dont_touch $old_cells
unset_dont_touch [get_nets *]

# cells that the repair added count as new
foreach inst [$block getInsts] {
    if {![dict exists $placed [$inst getName]] && [lsearch -exact $new_cells $inst] < 0} {
        lappend new_cells $inst
        puts "eco: repair added [$inst getName] [[$inst getMaster] getName]"
    }
}
foreach inst $new_cells {
    set box [$inst getBBox]
    puts [format "eco: %s %s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
dict for {name placement_status} $status {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus $placement_status }
}

# fill back where the copies did not land
set boxes {}
foreach inst $new_cells {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set removed_fill {}
foreach fill $lifted_fill {
    lassign $fill name master location orient
    lassign $location x y
    set master [$db findMaster $master]
    set x2 [expr {$x + [$master getWidth]}]
    set y2 [expr {$y + [$master getHeight]}]
    set covered 0
    foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$x < $bx2 && $x2 > $bx1 && $y < $by2 && $y2 > $by1} { set covered 1; break }
    }
    if {$covered} { lappend removed_fill $name; continue }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setSourceType DIST
}
set fillers {}
foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fillers ${cell}_ASAP7_75t_$vt }
}
filler_placement -prefix ECO_FILL_ $fillers
foreach inst [$block getInsts] {
    if {[string match ECO_FILL_* [$inst getName]]} { $inst setSourceType DIST }
}
global_connect
check_placement -verbose

# nets whose pins changed lose their wires
set touched [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
    dict set touched $name $net
}
set rerouted 0
foreach {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
global_route -end_incremental
puts "eco: $rerouted nets to route again"

# what the frozen comparison must be told
set except [open $results/eco_except.txt w]
foreach name $eco_removed { puts $except "logic $name" }
foreach name $removed_fill { puts $except "fill $name" }
foreach {name net} $touched { puts $except "net $name" }
close $except
puts "eco: [llength $eco_removed] logic cells and [llength $removed_fill] fill cells removed, [llength $new_cells] cells added"

write_guides $results/patched.guide
write_db $results/patched.odb
write_def $results/patched.def
