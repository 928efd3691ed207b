# rails of the lane channel east of the third capture macro column start just past a VSS strap that ends in the macro
# halo, so each is carried west over the strap and joined to it by the grid's own stack, before anything is placed
set feed_x $::env(GRID_FEED_STRAP_X)
set feed_reach $::env(GRID_FEED_REACH)
set tech [ord::get_db_tech]
set vss [$block findNet VSS]

# the strap and the rails
set strap {}
foreach swire [$vss getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
        if {[$box xMin] < $feed_x && [$box xMax] > $feed_x && [$box getDY] > 100000} { set strap $box }
    }
}
if {$strap eq ""} { error "pdn: no VSS strap on M5 at x = $feed_x" }
set rails {}
foreach swire [$vss getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M2"} continue
        if {[$box xMin] > [$strap xMax] && [$box xMin] <= [$strap xMax] + $feed_reach} {
            lappend rails [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin]]
        }
    }
}
set rails [lsort -integer -index 0 $rails]
if {![llength $rails]} { error "pdn: no VSS rail starts within $feed_reach of the strap at x = $feed_x" }

set stack {}
foreach name {VIA23_1_3_36_36 VIA34_1_2_58_52 VIA45_1_2_58_58} {
    set via [$block findVia $name]
    if {$via eq "NULL"} { error "pdn: the grid has no via $name" }
    lappend stack $via
}

# shapes
set swire [odb::dbSWire_create $vss ROUTED]
set top_pad [expr {[lindex $rails end 0] + 23}]
if {$top_pad > [$strap yMax]} {
    odb::dbSBox_create $swire [$tech findLayer M5] [$strap xMin] [expr {[$strap yMax] - 120}] [$strap xMax] $top_pad STRIPE
}
foreach rail $rails {
    lassign $rail y rail_start
    odb::dbSBox_create $swire [$tech findLayer M2] [$strap xMin] [expr {$y - 9}] $rail_start [expr {$y + 9}] FOLLOWPIN
    foreach via $stack { odb::dbSBox_create $swire $via $feed_x $y STRIPE }
    # the M3 landing is widened to the layer's minimum area
    odb::dbSBox_create $swire [$tech findLayer M3] [expr {$feed_x - 45}] [expr {$y - 17}] [expr {$feed_x + 45}] [expr {$y + 17}] DRCFILL
}
puts [format "pdn: %d VSS rails fed at the strap at x = %.3f um, y %.3f to %.3f um" [llength $rails] \
    [expr {$feed_x / 1000.0}] [expr {[lindex $rails 0 0] / 1000.0}] [expr {[lindex $rails end 0] / 1000.0}]]
