read_db $::env(RESULTS_DIR)/base.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the endpoint and its net
set pin $::env(BAD_PIN)
set split [string last / $pin]
set flop [$block findInst [string range $pin 0 [expr {$split - 1}]]]
if {$flop eq "NULL"} { error "eco: no instance for $pin" }
set endpoint [$flop findITerm [string range $pin [expr {$split + 1}] end]]
if {$endpoint eq "NULL"} { error "eco: no pin $pin" }
set source [$endpoint getNet]
if {$source eq "NULL"} { error "eco: $pin is not connected" }

# an AND gate with both inputs on the endpoint's net
set master [$db findMaster AND2x2_ASAP7_75t_R]
foreach name {bad_tree_gate bad_tree_net} {
    if {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} { error "eco: $name exists already" }
}
set gate [odb::dbInst_create $block $master bad_tree_gate]
set output [odb::dbNet_create $block bad_tree_net]
[$gate findITerm A] connect $source
[$gate findITerm B] connect $source
[$gate findITerm Y] connect $output
$endpoint disconnect
$endpoint connect $output

# placement in the nearest fill cell wide enough
# the fill cell goes and the rest of its width stays empty, so no other cell moves
set x [lindex [$flop getLocation] 0]
set y [lindex [$flop getLocation] 1]
set fill ""
set nearest -1
foreach inst [$block getInsts] {
    if {![regexp {^(DECAP|FILLER)} [[$inst getMaster] getName]]} continue
    if {[[$inst getMaster] getWidth] < [$master getWidth]} continue
    lassign [$inst getLocation] fill_x fill_y
    set distance [expr {abs($fill_x - $x) + abs($fill_y - $y)}]
    if {$nearest < 0 || $distance < $nearest} {
        set fill $inst
        set nearest $distance
    }
}
if {$fill eq ""} { error "eco: no fill cell for bad_tree_gate" }
set location [$fill getLocation]
set orient [$fill getOrient]
set fill_name [$fill getName]
odb::dbInst_destroy $fill
$gate setOrient $orient
$gate setLocation {*}$location
$gate setPlacementStatus PLACED
global_connect
check_placement -verbose

# the edit must show in the database
if {[[$endpoint getNet] getName] ne "bad_tree_net"} { error "eco: $pin is not on bad_tree_net" }
foreach term {A B} {
    if {[[[$gate findITerm $term] getNet] getName] ne [$source getName]} { error "eco: bad_tree_gate/$term is not on [$source getName]" }
}
if {[llength [$output getITerms]] != 2} { error "eco: bad_tree_net has [llength [$output getITerms]] pins, not 2" }
foreach iterm [$source getITerms] {
    if {$iterm eq $endpoint} { error "eco: $pin is still on [$source getName]" }
}
if {[$block findInst $fill_name] ne "NULL"} { error "eco: fill cell $fill_name is still there" }
puts [format "eco: %s moved from %s to bad_tree_net, behind bad_tree_gate %s at (%.3f, %.3f) in place of %s" $pin \
    [$source getName] [$master getName] [expr {double([lindex $location 0]) / $dbu}] \
    [expr {double([lindex $location 1]) / $dbu}] $fill_name]

write_db $::env(BAD_DB)
