set platform $::env(PLATFORM_DIR)
set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$::env(RESULTS_DIR)/placed.def"}]

source scripts/read_layout.tcl
set failures {}
proc fail {text} { lappend ::failures $text }
proc plain {name} { string map {\\ {}} $name }

set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "check: die %.2f x %.2f um, core %.2f x %.2f um" \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]

# outline
set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect - 1.2) > 0.02} { fail [format "core aspect %.3f, planned 1.2" $aspect] }

# utilization of the core
set cell_area 0.0
set macros {}
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set cell_area [expr {$cell_area + $area}]
    if {[$master isBlock]} { lappend macros $inst }
    if {[string match DFFHQN* [$master getName]]} { incr flops }
    if {[string match SDFH* [$master getName]]} { incr scan_flops }
}
set utilization [expr {$cell_area / ([$core dx] * double([$core dy]))}]
puts [format "check: core utilization %.1f%%, %d scan flops, %d plain DFFHQN" [expr {100 * $utilization}] $scan_flops $flops]
if {$utilization < 0.58 || $utilization > 0.70} { fail [format "core utilization %.1f%%, planned 63%% within 58 to 70" [expr {100 * $utilization}]] }

# scan swap
if {$flops} { fail "$flops DFFHQN flops were not swapped for scan flops" }
if {!$scan_flops} { fail "no scan flops" }

# macros
set planned {
    {u_history_ram 0 MY} {u_history_ram 1 MY} {u_history_ram 2 R0} {u_history_ram 3 R0}
    {u_capture_ram 0 R0} {u_capture_ram 5 R0} {u_capture_ram 1 MY} {u_capture_ram 6 MY}
    {u_capture_ram 2 R0} {u_capture_ram 7 R0} {u_capture_ram 3 MY} {u_capture_ram 8 MY}
    {u_capture_ram 4 R0} {u_capture_ram 9 R0}
}
set capture_x [dict create]
if {[llength $macros] != 15} { fail "[llength $macros] macros, planned 15" }
foreach inst $macros {
    set name [plain [$inst getName]]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set expected ""
    if {[string match *u_correlation_ram* $name]} { set expected R0 }
    foreach entry $planned {
        lassign $entry pattern index orientation
        if {[string match "*.${pattern}\\\[${index}\\\].*" $name]} { set expected $orientation }
    }
    if {$expected eq ""} {
        fail "$name is no planned macro"
    } elseif {$orient ne $expected} {
        fail "$name is $orient, planned $expected"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    # M4 pins sit on track when the origin is on the 48 nm M4 pitch
    if {[$box yMin] % 48 != 0} { fail "$name at y [expr {double([$box yMin]) / $dbu}] is off the M4 track grid" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is [$inst getPlacementStatus], not fixed" }
    if {[regexp {u_capture_ram\[(\d+)\]} $name -> index]} { dict set capture_x $index [$box xMin] }
}

# each capture stream keeps both sets in one column
for {set stream 0} {$stream < 5} {incr stream} {
    set partner [expr {$stream + 5}]
    if {![dict exists $capture_x $stream] || ![dict exists $capture_x $partner]} {
        fail "capture stream $stream lacks a macro"
    } elseif {[dict get $capture_x $stream] != [dict get $capture_x $partner]} {
        fail "capture stream $stream has its buffers in two columns"
    }
}

# keep-outs
# rows stay at least the halo away from every macro
set halo [expr {round(1.9 * $dbu)}]
foreach row [$block getRows] {
    set row_box [$row getBBox]
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$row_box xMin] < [$box xMax] + $halo && [$row_box xMax] > [$box xMin] - $halo &&
            [$row_box yMin] < [$box yMax] + $halo && [$row_box yMax] > [$box yMin] - $halo} {
            fail "row [$row getName] enters the keep-out of [plain [$inst getName]]"
            break
        }
    }
}
set hard 0
foreach blockage [$block getBlockages] { if {![$blockage isSoft]} { incr hard } }
if {$hard < 3} { fail "$hard hard blockages at channel mouths, planned 3" }
if {![llength [$block getRegions]]} { fail "no lane regions" }

# pins
proc side {bterm die} {
    set box [$bterm getBBox]
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    return inside
}
set sides {
    tx_* north rx*_in_* west rx*_out_* east clk south rst_n south
    hsel south haddr* south htrans* south hwrite south hsize* south hburst* south hprot* south hwdata* south hready south
    hrdata* south hreadyout south hresp south hclk south hresetn south
    scan_en south test_mode south scan_in* south scan_out* south
}
set layers {M1 M2 M3 M4 M5 M6 M7}
set supply_pins 0
foreach bterm [$block getBTerms] {
    set name [plain [$bterm getName]]
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M9"} { fail "supply pin $name on [[$box getTechLayer] getName]" }
                incr supply_pins
            }
        }
        continue
    }
    set expected ""
    foreach {pattern edge} $sides { if {$expected eq "" && [string match $pattern $name]} { set expected $edge } }
    set edge [side $bterm $die]
    if {$expected eq ""} {
        fail "port $name has no planned edge"
    } elseif {$edge ne $expected} {
        fail "port $name on the $edge edge, planned $expected"
    }
    if {$name in {clk rst_n} && [[$bterm getBBox] xMax] > [$die xMin] + round(12 * $dbu)} {
        fail "port $name is not at the southwest corner"
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ni $layers} { fail "port $name on [[$box getTechLayer] getName]" }
        }
    }
}
if {!$supply_pins} { fail "no supply pins" }

# signal wires
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach layer [lmap shape [$wire getShapes] { [$shape getTechLayer] getName }] {
        if {$layer ni $layers && ![string match V* $layer]} { fail "net [plain [$net getName]] routed on $layer"; break }
    }
}

if {[llength $failures]} {
    foreach text [lrange $failures 0 49] { puts "check: FAIL $text" }
    puts "check: [llength $failures] failures in $def"
    exit 1
}
puts "check: $def keeps to the floorplan"
