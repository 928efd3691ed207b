set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set_thread_count $::env(NUM_CORES)

# a scratch session from the patched DEF, whose routed wires are taken out again afterwards
source flow/eco_lefs.tcl
read_def $results/patched.def
read_guides $results/patched.guide
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# clock nets held
# the router moves wires of regular nets near the ones it routes, clock wires too, so every clock net becomes special
# with its shapes as special wiring, which the router only avoids
set held 0
set shapes 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} { error "eco: clock net [$net getName] has no wires" }
    set special [odb::dbSWire_create $net ROUTED]
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco: $held clock nets held with $shapes shapes"

detailed_route -output_drc $results/eco_route_drc.rpt -droute_time_limit 2400
set violations [llength [lsearch -all [split [read [open $results/eco_route_drc.rpt]] \n] "violation type:*"]]
puts "route: $violations router violations"

write_def $results/rerouted.def
