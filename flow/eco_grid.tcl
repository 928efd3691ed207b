set start_db base
set ::clock_tree_built 1
source flow/setup.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set_routing_layers -signal M2-M7 -clock M4-M7
set strap_x $::env(GRID_STRAP_X)
set reach $::env(GRID_REACH)
set vss [$block findNet VSS]

# the strap and the rails that start just past it
set strap {}
foreach swire [$vss getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
        if {[$box xMin] < $strap_x && [$box xMax] > $strap_x && [$box getDY] > 100000} { set strap $box }
    }
}
if {$strap eq ""} { error "eco: no VSS strap on M5 at x = $strap_x" }
set strap_left [$strap xMin]
set strap_right [$strap xMax]
set strap_top [$strap yMax]
set rails {}
foreach swire [$vss getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M2"} continue
        if {[$box xMin] > $strap_right && [$box xMin] <= $strap_right + $reach} {
            lappend rails [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box getDY]]
        }
    }
}
set rails [lsort -integer -index 0 $rails]
if {![llength $rails]} { error "eco: no VSS rail starts within $reach of the strap" }
puts [format "eco: %d VSS rails start within %.3f um east of the strap at x = %.3f um, y %.3f to %.3f um" [llength $rails] \
    [expr {$reach / 1000.0}] [expr {$strap_x / 1000.0}] [expr {[lindex $rails 0 0] / 1000.0}] [expr {[lindex $rails end 0] / 1000.0}]]

# the grid's own stack at this strap, copied for each rail
set stack {}
foreach name {VIA23_1_3_36_36 VIA34_1_2_58_52 VIA45_1_2_58_58} {
    set via [$block findVia $name]
    if {$via eq "NULL"} { error "eco: the grid has no via $name" }
    lappend stack $via
}
set fill_half_length 45
set fill_half_width 17

# every shape of the wiring, by layer, as {net type xmin ymin xmax ymax}
proc add_box {layer net type x0 y0 x1 y1} {
    global boxes window
    lassign $window wx0 wy0 wx1 wy1
    if {$x1 < $wx0 || $x0 > $wx1 || $y1 < $wy0 || $y0 > $wy1} return
    dict lappend boxes $layer [list $net $type $x0 $y0 $x1 $y1]
}
set window [list [expr {$strap_left - 2000}] [expr {[lindex $rails 0 0] - 2000}] \
    [expr {$strap_right + $reach + 2000}] [expr {[lindex $rails end 0] + 2000}]]
set boxes [dict create]
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    lassign [$box getViaXY] x y
                    set via [$box getBlockVia]
                    if {$via eq "NULL"} { set via [$box getTechVia] }
                    foreach part [$via getBoxes] {
                        add_box [[$part getTechLayer] getName] $name SUPPLY [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
                            [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]
                    }
                } else {
                    add_box [[$box getTechLayer] getName] $name SUPPLY [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }
            }
        }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set type [$net getSigType]
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            foreach part [$via getBoxes] {
                add_box [[$part getTechLayer] getName] $name $type [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
                    [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]
            }
        } else {
            set box [$shape getBox]
            add_box [[$shape getTechLayer] getName] $name $type [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
}

# what a new shape would touch, grown by its layer's spacing, or by its pitch for held wiring, since end-of-line and
# corner rules reach further than the plain spacing and the router can mend them only by moving the signal wire
proc touching {layer x0 y0 x1 y1} {
    global boxes tech
    set found {}
    if {![dict exists $boxes $layer]} { return $found }
    set space [[$tech findLayer $layer] getSpacing]
    set held [expr {max($space, [[$tech findLayer $layer] getPitch])}]
    foreach item [dict get $boxes $layer] {
        lassign $item net type bx0 by0 bx1 by1
        set grow [expr {$type eq "CLOCK" || $type eq "SUPPLY" ? $held : $space}]
        if {$bx0 < $x1 + $grow && $bx1 > $x0 - $grow && $by0 < $y1 + $grow && $by1 > $y0 - $grow} { lappend found $item }
    }
    return $found
}

# the shapes of one site: the rail carried west over the strap, and the stack
proc site_shapes {y rail_start} {
    global stack strap_left strap_x fill_half_length fill_half_width
    set shapes [list [list M2 $strap_left [expr {$y - 9}] $rail_start [expr {$y + 9}]]]
    foreach via $stack {
        foreach part [$via getBoxes] {
            set layer [[$part getTechLayer] getName]
            if {$layer eq "M5"} continue
            lappend shapes [list $layer [expr {$strap_x + [$part xMin]}] [expr {$y + [$part yMin]}] \
                [expr {$strap_x + [$part xMax]}] [expr {$y + [$part yMax]}]]
        }
    }
    lappend shapes [list M3 [expr {$strap_x - $fill_half_length}] [expr {$y - $fill_half_width}] \
        [expr {$strap_x + $fill_half_length}] [expr {$y + $fill_half_width}]]
    return $shapes
}

# the strap is carried north over the rails above its end
set top_pad [expr {[lindex $rails end 0] + 23}]
set strap_extension {}
if {$top_pad > $strap_top} {
    set strap_extension [list M5 $strap_left [expr {$strap_top - 120}] $strap_right $top_pad]
}

# sites that a clock wire holds are left out, and signal wires in the way lose their wiring
set sites {}
set left_out {}
set displaced [dict create]
set extension_ok 1
if {[llength $strap_extension]} {
    foreach item [touching {*}$strap_extension] {
        lassign $item net type
        if {$net eq "VSS"} continue
        if {$type eq "CLOCK" || $type eq "SUPPLY"} { set extension_ok 0; puts "eco: strap extension held by $net ($type)" }
        if {$type ne "CLOCK" && $type ne "SUPPLY"} { dict set displaced $net 1 }
    }
}
foreach rail $rails {
    lassign $rail y rail_start
    set held {}
    set others {}
    if {$y + 23 > $strap_top && !$extension_ok} { lappend held "strap end" }
    foreach shape [site_shapes $y $rail_start] {
        foreach item [touching {*}$shape] {
            lassign $item net type bx0 by0 bx1 by1
            if {$net eq "VSS"} continue
            set where [format "%s %s (%.3f, %.3f) to (%.3f, %.3f)" $net [lindex $shape 0] \
                [expr {$bx0 / 1000.0}] [expr {$by0 / 1000.0}] [expr {$bx1 / 1000.0}] [expr {$by1 / 1000.0}]]
            if {$type eq "CLOCK" || $type eq "SUPPLY"} { lappend held "$type $where" } else { lappend others $net }
        }
    }
    if {[llength $held]} {
        lappend left_out [list $y [lsort -unique $held]]
        continue
    }
    foreach net $others { dict set displaced $net 1 }
    lappend sites $rail
}

set list [open $results/grid_sites.txt w]
foreach site $left_out {
    lassign $site y held
    foreach what $held { puts $list [format "left out %.3f %s" [expr {$y / 1000.0}] $what] }
    puts [format "eco: site at y = %.3f um left out: %s" [expr {$y / 1000.0}] [join $held "; "]]
}

# new wiring of VSS
global_route -start_incremental
set swire [odb::dbSWire_create $vss ROUTED]
set added 0
if {[llength $strap_extension] && $extension_ok} {
    lassign $strap_extension layer x0 y0 x1 y1
    odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 STRIPE
    puts $list [format "shape M5 %.3f %.3f %.3f %.3f strap" [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}]]
    incr added
}
foreach site $sites {
    lassign $site y rail_start
    odb::dbSBox_create $swire [$tech findLayer M2] $strap_left [expr {$y - 9}] $rail_start [expr {$y + 9}] FOLLOWPIN
    foreach via $stack { odb::dbSBox_create $swire $via $strap_x $y STRIPE }
    odb::dbSBox_create $swire [$tech findLayer M3] [expr {$strap_x - $fill_half_length}] [expr {$y - $fill_half_width}] \
        [expr {$strap_x + $fill_half_length}] [expr {$y + $fill_half_width}] DRCFILL
    foreach shape [site_shapes $y $rail_start] {
        puts $list [format "shape %s %.3f %.3f %.3f %.3f" [lindex $shape 0] {*}[lmap value [lrange $shape 1 end] { expr {$value / 1000.0} }]]
    }
    incr added 5
}
puts [format "eco: %d sites fed, %d left out, %d shapes and vias added to VSS" [llength $sites] [llength $left_out] $added]

# signal nets that the new shapes short or crowd are routed again
foreach name [lsort [dict keys $displaced]] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts $list "net $name"
}
close $list
global_route -end_incremental
puts "eco: [dict size $displaced] signal nets lose their wiring"

write_guides $results/patched.guide
write_db $results/patched.odb
write_def $results/patched.def
