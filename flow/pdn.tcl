set start_db scan
source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the kit gives M8 and M9 no resistance, so take the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0
# the first whole run dropped 2.6% on VDD with a 21.6 um pitch on M8 and M9, rising away from the pins' feed, so both
# layers carry twice the straps
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen packs V6 and V8 cuts closer than the deck allows
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grid
# each net gets two M5 straps 5.4 um apart over every sram, all crossing its M4 supply bars
foreach {grid cell offset} {sram_256x32 fakeram7_256x32 0.5 sram_128x64 fakeram7_128x64 1.0} {
    define_pdn_grid -name $grid -voltage_domains CORE -macro -cells $cell -halo {0 0 0 0}
    add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 1.18 -pitch 5.4 -offset $offset
    add_pdn_connect -grid $grid -layers {M4 M5}
    add_pdn_connect -grid $grid -layers {M5 M6}
}

pdngen

if {[info exists ::env(GRID_FEED_STRAP_X)]} { source flow/rail_feed.tcl }

# sram strap check
set failures 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "fakeram7_256x32"} continue
    set box [$inst getBBox]
    set orient [$inst getOrient]
    foreach net_name {VDD VSS} {
        set straps {}
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
                lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
        foreach mpin [[$master findMTerm $net_name] getMPins] {
            foreach bar [$mpin getGeometry] {
                if {[[$bar getTechLayer] getName] ne "M4"} continue
                if {$orient eq "MY"} {
                    set x1 [expr {[$box xMax] - [$bar xMax]}]
                    set x2 [expr {[$box xMax] - [$bar xMin]}]
                } elseif {$orient eq "R0"} {
                    set x1 [expr {[$box xMin] + [$bar xMin]}]
                    set x2 [expr {[$box xMin] + [$bar xMax]}]
                } else {
                    error "[$inst getName] has orientation $orient"
                }
                set y1 [expr {[$box yMin] + [$bar yMin]}]
                set y2 [expr {[$box yMin] + [$bar yMax]}]
                set crossing 0
                foreach strap $straps {
                    lassign $strap sx1 sy1 sx2 sy2
                    if {$sx1 >= $x1 && $sx2 <= $x2 && $sy1 < $y2 && $sy2 > $y1} { incr crossing }
                }
                if {$crossing < 2} {
                    puts "pdn: [$inst getName] $net_name bar at y [expr {double($y1) / $dbu}] crosses $crossing M5 straps"
                    incr failures
                }
            }
        }
    }
}
if {$failures} {
    puts "pdn: $failures sram supply bars cross fewer than two M5 straps"
    exit 1
}
puts "pdn: every fakeram7_256x32 supply bar crosses two M5 straps of its net"

write_db $results/pdn.odb
write_def $results/pdn.def
