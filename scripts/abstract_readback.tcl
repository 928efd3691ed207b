set platform $::env(PLATFORM_DIR)
set lef $::env(ABSTRACT_LEF)
set work $::env(ABSTRACT_DIR)
set notes $::env(ABSTRACT_PINS)
set failed 0
set start [clock milliseconds]

proc report {ok text} {
    if {$ok} { puts "PASS $text" } else { puts "FAIL $text"; set ::failed 1 }
}

proc microns {value} { format %.3f [expr {double($value) / $::units}] }

set_thread_count $::env(NUM_CORES)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $lef

set db [ord::get_db]
set tech [$db getTech]
set units [$tech getDbUnitsPerMicron]
set master [$db findMaster thc]
if {$master eq "NULL"} { error "readback: no macro thc in $lef" }
set width [$master getWidth]
set height [$master getHeight]
puts "readback: block [microns $width] x [microns $height] um from $lef"

# pins of the abstract
# a signal pin's edge is the die edge that its shape touches, and it must touch exactly one
set signals {}
set supplies {}
dict set supplies VDD {}
dict set supplies VSS {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set boxes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        if {![dict exists $supplies $name]} { report 0 "supply pin $name is neither VDD nor VSS" }
        dict set supplies $name $boxes
        continue
    }
    if {[llength $boxes] != 1} {
        report 0 "pin $name has [llength $boxes] shapes, one expected"
        continue
    }
    lassign [lindex $boxes 0] layer x0 y0 x1 y1
    set edges {}
    if {$x0 == 0} { lappend edges west }
    if {$x1 == $width} { lappend edges east }
    if {$y0 == 0} { lappend edges south }
    if {$y1 == $height} { lappend edges north }
    if {[llength $edges] != 1} {
        report 0 "pin $name touches [llength $edges] die edges ($edges), one expected"
        continue
    }
    dict set signals $name [list [lindex $edges 0] $layer $x0 $y0 $x1 $y1 [$mterm getIoType]]
}

# pins of the integration notes
set expected {}
set file [open $notes]
foreach line [split [read $file] \n] {
    if {![regexp {^\s+``([A-Za-z0-9_]+)(\[(\d+)(:(\d+))?\])?``\s+(north|south|east|west)\s+(M\d)\s} $line \
        -> base - high - low edge layer]} continue
    if {$high eq ""} {
        dict set expected $base [list $edge $layer]
    } else {
        if {$low eq ""} { set low $high }
        for {set bit $low} {$bit <= $high} {incr bit} { dict set expected "$base\[$bit\]" [list $edge $layer] }
    }
}
close $file
if {![dict size $expected]} { error "readback: no pin rows in $notes" }

set placed_ok 0
dict for {name want} $expected {
    if {![dict exists $signals $name]} {
        report 0 "pin $name of the integration notes missing from the abstract"
        continue
    }
    lassign $want edge layer
    lassign [dict get $signals $name] found_edge found_layer
    if {$found_edge ne $edge || $found_layer ne $layer} {
        report 0 "pin $name on the $found_edge edge on $found_layer, the integration notes give the $edge edge on $layer"
    } else {
        incr placed_ok
    }
}
foreach name [dict keys $signals] {
    if {![dict exists $expected $name]} { report 0 "pin $name of the abstract missing from the integration notes" }
}
report [expr {$placed_ok == [dict size $expected]}] \
    "$placed_ok of [dict size $expected] signal pins on the edge and layer of the integration notes"

# parent floorplan
# the block sits at a margin that is a whole number of rows, sites and tracks of every layer up to M9, so every pin
# stays on its track and the parent ports line up with the block pins
set margin [expr {round(34.56 * $units)}]
foreach step {270 54 36 48 64 80} {
    if {$margin % $step} { error "readback: margin [microns $margin] um is off the $step grid" }
}
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
puts "readback: parent [microns $die_width] x [microns $die_height] um, block at ([microns $margin], [microns $margin])"

# ports on the parent edge facing each block pin, on its layer and track
set pins_def {}
set nets_def {}
dict for {name pin} $signals {
    lassign $pin edge layer x0 y0 x1 y1 direction
    set pin_width [expr {$x1 - $x0}]
    set pin_height [expr {$y1 - $y0}]
    switch $edge {
        west  { set px 0; set py [expr {$margin + $y0}] }
        east  { set px [expr {$die_width - $pin_width}]; set py [expr {$margin + $y0}] }
        south { set px [expr {$margin + $x0}]; set py 0 }
        north { set px [expr {$margin + $x0}]; set py [expr {$die_height - $pin_height}] }
    }
    append pins_def "- $name + NET $name + DIRECTION $direction + USE SIGNAL\n"
    append pins_def "  + PORT + LAYER $layer ( 0 0 ) ( $pin_width $pin_height ) + FIXED ( $px $py ) N ;\n"
    append nets_def "- $name ( PIN $name ) ( u_thc $name ) + USE SIGNAL ;\n"
}

set def_path $work/parent.def
set file [open $def_path w]
puts $file "VERSION 5.8 ;"
puts $file "DIVIDERCHAR \"/\" ;"
puts $file "BUSBITCHARS \"\[\]\" ;"
puts $file "DESIGN parent ;"
puts $file "UNITS DISTANCE MICRONS $units ;"
puts $file "DIEAREA ( 0 0 ) ( $die_width $die_height ) ;"
puts $file "COMPONENTS 1 ;"
puts $file "- u_thc thc + FIXED ( $margin $margin ) N ;"
puts $file "END COMPONENTS"
puts $file "PINS [dict size $signals] ;"
puts -nonewline $file $pins_def
puts $file "END PINS"
puts $file "NETS [dict size $signals] ;"
puts -nonewline $file $nets_def
puts $file "END NETS"
puts $file "END DESIGN"
close $file

read_def $def_path
set block [ord::get_db_block]
source $platform/openRoad/make_tracks.tcl

# legal location
set inst [$block findInst u_thc]
lassign [$inst getLocation] inst_x inst_y
set manufacturing [expr {round([$tech getManufacturingGrid])}]
report [expr {$inst_x % $manufacturing == 0 && $inst_y % $manufacturing == 0 && [$inst getPlacementStatus] eq "FIRM"}] \
    "block fixed at ([microns $inst_x], [microns $inst_y]) on the manufacturing grid"
set off_track 0
foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set layer [$tech findLayer [lindex [dict get $signals [[$iterm getMTerm] getName]] 1]]
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set tracks [$grid getGridY]
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
        set tracks [$grid getGridX]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    if {[lsearch -integer -sorted $tracks $centre] < 0} { incr off_track }
}
report [expr {$off_track == 0}] "$off_track block pins off the parent's tracks"

# routing
set_routing_layers -signal M2-M7
global_route -congestion_report_file $work/congestion.rpt

set accessed [expr {![catch {pin_access} message]}]
report $accessed "router access to every block pin[expr {$accessed ? {} : ": $message"}]"

set drc_report $work/route_drc.rpt
file delete $drc_report
set routed [expr {![catch {detailed_route -output_drc $drc_report -verbose 1} message]}]
report $routed "detailed routing ran[expr {$routed ? {} : ": $message"}]"
set violations -1
if {[file exists $drc_report]} {
    set file [open $drc_report]
    set violations [llength [regexp -all -inline -line {^\s*violation type:} [read $file]]]
    close $file
}
report [expr {$violations == 0}] "$violations router violations"

# connection of every net, from its routed shapes
# shapes on one layer that touch are joined, and the layers of one via are joined, until the port and the block pin
# share a group
proc root {item} {
    while {$::group($item) != $item} { set item $::group($item) }
    return $item
}

proc connects {shapes first second} {
    array unset ::group
    for {set index 0} {$index < [llength $shapes]} {incr index} { set ::group($index) $index }
    for {set index 0} {$index < [llength $shapes]} {incr index} {
        lassign [lindex $shapes $index] layer x0 y0 x1 y1 via
        for {set other 0} {$other < $index} {incr other} {
            lassign [lindex $shapes $other] other_layer ox0 oy0 ox1 oy1 other_via
            if {($via ne "" && $via eq $other_via) ||
                ($layer eq $other_layer && $x0 <= $ox1 && $ox0 <= $x1 && $y0 <= $oy1 && $oy0 <= $y1)} {
                set ::group([root $index]) [root $other]
            }
        }
    }
    expr {[root $first] == [root $second]}
}

set shape [odb::dbShape]
set unrouted {}
set open {}
set shape_count 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set bterm [$block findBTerm $name]
    set iterm [$inst findITerm $name]
    if {$bterm eq "NULL" || $iterm eq "NULL"} {
        lappend open $name
        continue
    }
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] {}]
        }
    }
    set port [expr {[llength $shapes] - 1}]
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [expr {$inst_x + [$box xMin]}] [expr {$inst_y + [$box yMin]}] \
                [expr {$inst_x + [$box xMax]}] [expr {$inst_y + [$box yMax]}] {}]
        }
    }
    set pin [expr {[llength $shapes] - 1}]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend unrouted $name
        continue
    }
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set vias 0
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            incr vias
            lassign [$shape getViaXY] via_x via_y
            foreach box [[$shape getTechVia] getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [expr {$via_x + [$box xMin]}] [expr {$via_y + [$box yMin]}] \
                    [expr {$via_x + [$box xMax]}] [expr {$via_y + [$box yMax]}] "via$vias"]
            }
        } else {
            lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] {}]
        }
    }
    incr shape_count [expr {[llength $shapes] - $pin - 1}]
    if {![connects $shapes $port $pin]} { lappend open $name }
}
puts "readback: [llength [$block getNets]] nets, $shape_count routed shapes and via layers"
report [expr {![llength $unrouted]}] "[llength $unrouted] nets without routing[expr {[llength $unrouted] ? " ([lrange $unrouted 0 9])" : ""}]"
report [expr {![llength $open]}] "[llength $open] nets open between port and block pin[expr {[llength $open] ? " ([lrange $open 0 9])" : ""}]"
set faults [check_wiring]
report [expr {$faults == 0}] "$faults wiring faults found by the router's own check"

# parent grid on M9
# every supply strap of the block gets a parent strap of its own net and width, from the south to the north edge of the
# parent, added after the signal route
set m9 [$tech findLayer M9]
set block_straps {}
set parent_straps {}
dict for {name boxes} $supplies {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
    set iterm [$inst findITerm $name]
    $iterm connect $net
    $iterm setSpecial
    set wire [odb::dbSWire_create $net ROUTED]
    foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        if {$layer ne "M9"} continue
        lappend block_straps [list $name [expr {$inst_x + $x0}] [expr {$inst_y + $y0}] [expr {$inst_x + $x1}] [expr {$inst_y + $y1}]]
        odb::dbSBox_create $wire $m9 [expr {$inst_x + $x0}] 0 [expr {$inst_x + $x1}] $die_height STRIPE
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box getTechLayer] ne $m9} continue
            lappend parent_straps [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# reach, crossings and shorts of the grid, by geometry
# a shape crosses another where their overlap has area, and shorts to a shape of the other net where they touch at all
proc overlap {a b} {
    lassign $a - ax0 ay0 ax1 ay1
    lassign $b - bx0 by0 bx1 by1
    list [expr {min($ax1, $bx1) - max($ax0, $bx0)}] [expr {min($ay1, $by1) - max($ay0, $by0)}]
}

set obstructions {}
foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne $m9} continue
    lappend obstructions [list OBS [expr {$inst_x + [$box xMin]}] [expr {$inst_y + [$box yMin]}] \
        [expr {$inst_x + [$box xMax]}] [expr {$inst_y + [$box yMax]}]]
}
puts "readback: [llength $block_straps] supply straps and [llength $obstructions] M9 obstructions in the abstract"

set reached 0
set shortest $die_height
foreach strap $block_straps {
    set length 0
    foreach parent $parent_straps {
        if {[lindex $parent 0] ne [lindex $strap 0]} continue
        if {[lindex $parent 2] != 0 && [lindex $parent 4] != $die_height} continue
        lassign [overlap $strap $parent] dx dy
        if {$dx == [lindex $strap 3] - [lindex $strap 1] && $dy > $length} { set length $dy }
    }
    if {$length > 0} { incr reached }
    set shortest [expr {min($shortest, $length)}]
    if {$length <= 0} { report 0 "[lindex $strap 0] strap at x [microns [lindex $strap 1]] reached by no parent strap of its net" }
}
report [expr {$reached == [llength $block_straps]}] [format "%d of %d supply straps covered by a parent strap from the parent edge, over %s um at least" \
    $reached [llength $block_straps] [microns $shortest]]

set crossed 0
foreach parent $parent_straps {
    foreach obstruction $obstructions {
        lassign [overlap $parent $obstruction] dx dy
        if {$dx > 0 && $dy > 0} {
            incr crossed
            report 0 "[lindex $parent 0] parent strap at x [microns [lindex $parent 1]] crosses the M9 obstruction at\
                ([microns [lindex $obstruction 1]], [microns [lindex $obstruction 2]]) over [microns $dx] x [microns $dy] um"
        }
    }
}
report [expr {$crossed == 0}] "$crossed crossings of a parent strap with an M9 obstruction"

set shorts 0
set nearest $die_width
foreach parent $parent_straps {
    foreach other [concat $parent_straps $block_straps] {
        if {[lindex $other 0] eq [lindex $parent 0]} continue
        lassign [overlap $parent $other] dx dy
        if {$dx >= 0 && $dy >= 0} {
            incr shorts
            report 0 "[lindex $parent 0] parent strap at x [microns [lindex $parent 1]] touches [lindex $other 0] at x [microns [lindex $other 1]]"
        } elseif {$dy > 0} {
            set nearest [expr {min($nearest, -$dx)}]
        }
    }
}
report [expr {$shorts == 0}] "$shorts shorts between VDD and VSS on M9, nearest other net [microns $nearest] um away"

# rule check with the grid in place
# a parent strap that abuts an obstruction edge in its column is a short to the router, and one closer than the M9
# spacing a spacing fault, so a column left only as wide as its strap fails here
set grid_report $work/grid_drc.rpt
file delete $grid_report
drt::check_drc -output_file $grid_report
set file [open $grid_report]
set text [read $file]
close $file
set types [regexp -all -inline -line {^\s*violation type:\s*(.*\S)} $text]
set layers [regexp -all -inline -line {on Layer (\S+)$} $text]
if {[llength $types] != [llength $layers]} {
    report 0 "[expr {[llength $types] / 2}] faults but [expr {[llength $layers] / 2}] layers read from $grid_report"
}
set on_m9 {}
set off_m9 0
foreach {- type} $types {- layer} $layers {
    if {$layer eq "M9"} { dict incr on_m9 $type } else { incr off_m9 }
}
set m9_faults 0
set kinds {}
dict for {type count} $on_m9 {
    incr m9_faults $count
    lappend kinds "$count $type"
}
report [expr {$m9_faults == 0}] "$m9_faults faults on M9 in the router's rule check with the grid in place[expr {$m9_faults ? " ([join $kinds {, }])" : ""}]"
report [expr {$off_m9 == 0}] "$off_m9 faults off M9 in the router's rule check with the grid in place"

write_def $work/parent_routed.def
puts [format "readback: %s %s in %.1f s" [expr {$failed ? "FAIL" : "PASS"}] $lef [expr {([clock milliseconds] - $start) / 1000.0}]]
exit $failed
