set platform $::env(PLATFORM_DIR)
set def [expr {[info exists ::env(PIN_TABLE_DEF)] ? $::env(PIN_TABLE_DEF) : "$::env(RESULTS_DIR)/final.def"}]
set output $::env(PIN_TABLE_FILE)

foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*] 0]
    }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
source scripts/read_layout.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set die [$block getDieArea]
set die_width [$die xMax]
set die_height [$die yMax]
proc um {value} { format %.3f [expr {double($value) / $::dbu}] }

# pin shapes
set signals [dict create]
set supplies [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$bterm getSigType] in {POWER GROUND}} {
                dict lappend supplies $name [list $layer $x $y [expr {[$box xMax] - [$box xMin]}] [$box yMin] [$box yMax]]
                continue
            }
            set distances [list [$box yMin] [expr {$die_width - [$box xMax]}] [expr {$die_height - [$box yMax]}] [$box xMin]]
            set side [lindex {south east north west} [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]]
            set offset [expr {$side in {south north} ? $x : $y}]
            dict set signals $name [list $side $layer $offset [string tolower [$bterm getIoType]]]
        }
    }
}

# ports and buses
set buses [dict create]
foreach name [lsort -dictionary [dict keys $signals]] {
    if {![regexp {^(.*)\[(\d+)\]$} $name -> base bit]} { set base $name }
    dict lappend buses $base $name
}

# a bus spread along its edge, such as the scan ports, gets a row for each bit
set spread [expr {10 * $dbu}]
dict for {base names} $buses {
    set offsets [lsort -integer [lmap name $names { lindex [dict get $signals $name] 2 }]]
    foreach low [lrange $offsets 0 end-1] high [lrange $offsets 1 end] {
        if {$high - $low > $spread} {
            dict unset buses $base
            foreach name $names { dict set buses $name [list $name] }
            break
        }
    }
}

proc register_name {cell} {
    regsub {\$.*$} [string map {\\ {}} [get_full_name $cell]] {} name
    return $name
}

# registers named once per bus, with the trailing bit index folded into a range
proc fold {names} {
    set bits [dict create]
    foreach name [lsort -unique $names] {
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
            dict lappend bits $base $bit
        } else {
            dict set bits $name {}
        }
    }
    set folded {}
    dict for {base indices} $bits {
        if {![llength $indices]} { lappend folded $base; continue }
        set low [tcl::mathfunc::min {*}$indices]
        set high [tcl::mathfunc::max {*}$indices]
        lappend folded [expr {$low == $high ? "$base\[$low\]" : "$base\[$high:$low\]"}]
    }
    set folded [lmap name $folded { string cat `` $name `` }]
    if {[llength $folded] > 6} { return "[join [lrange $folded 0 4] {, }] and [expr {[llength $folded] - 5}] more" }
    join $folded {, }
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { dict set clock_ports [get_full_name $source] [get_name $clock] }
}

set rows {}
set register_rows {}
dict for {base names} $buses {
    set offsets {}
    set sides {}
    set layers {}
    set directions {}
    set clocks {}
    set registers {}
    foreach name $names {
        lassign [dict get $signals $name] side layer offset direction
        lappend offsets $offset
        lappend sides $side
        lappend layers $layer
        lappend directions $direction
        if {[dict exists $clock_ports $name]} { lappend clocks [dict get $clock_ports $name]; continue }
        set port [get_ports $name]
        if {$direction eq "input"} {
            set paths [find_timing_paths -from $port -group_path_count 5000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        } else {
            set paths [find_timing_paths -to $port -group_path_count 5000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        }
        foreach path $paths {
            set pin [get_property $path [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]
            lappend registers [register_name [get_cells -of_objects $pin]]
            set clock [get_property $path [expr {$direction eq "input" ? "endpoint_clock" : "startpoint_clock"}]]
            if {$clock ne "NULL" && $clock ne ""} { lappend clocks [get_name $clock] }
        }
    }
    if {[llength [lsort -unique $sides]] != 1 || [llength [lsort -unique $layers]] != 1} {
        error "$base has pins on [lsort -unique $sides], [lsort -unique $layers]"
    }
    set offsets [lsort -integer $offsets]
    set pitch {}
    if {[llength $offsets] > 1} {
        set pitch [expr {[lindex $offsets 1] - [lindex $offsets 0]}]
        foreach low [lrange $offsets 0 end-1] high [lrange $offsets 1 end] { set pitch [expr {min($pitch, $high - $low)}] }
        set pitch [um $pitch]
        set span "[um [lindex $offsets 0]] to [um [lindex $offsets end]]"
        set port "``$base\[[expr {[llength $names] - 1}]:0\]``"
    } else {
        set span [um [lindex $offsets 0]]
        set port "``[lindex $names 0]``"
    }
    set clocks [join [lsort -unique $clocks] {, }]
    if {$clocks eq ""} { set clocks "none" }
    set side [lindex $sides 0]
    lappend rows [list [lsearch {south west north east} $side] $base \
        [list $port $side [lindex $layers 0] $span $pitch [lindex $directions 0] $clocks]]
    if {[dict exists $clock_ports [lindex $names 0]]} {
        set behind "clock tree"
    } elseif {![llength $registers]} {
        set behind "no timed path in functional mode"
    } else {
        set behind [fold $registers]
    }
    lappend register_rows [list [lsearch {south west north east} $side] $base [list $port $behind]]
}

proc table {title header rows} {
    set widths {}
    foreach column $header { lappend widths [string length $column] }
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set rule [join [lmap width $widths { string repeat = $width }] {  }]
    set text ".. table:: $title\n\n   $rule\n"
    append text "   [string trimright [join [lmap cell $header width $widths { format %-*s $width $cell }] {  }]]\n   $rule\n"
    foreach row $rows {
        append text "   [string trimright [join [lmap cell $row width $widths { format %-*s $width $cell }] {  }]]\n"
    }
    append text "   $rule\n"
}

proc ordered {rows} { lmap row [lsort -integer -index 0 [lsort -dictionary -index 1 $rows]] { lindex $row 2 } }
set rows [ordered $rows]
set register_rows [ordered $register_rows]

# supply straps
set supply_rows {}
dict for {net shapes} $supplies {
    set xs [lsort -integer [lmap shape $shapes { lindex $shape 1 }]]
    set pitch [expr {[lindex $xs 1] - [lindex $xs 0]}]
    foreach low [lrange $xs 0 end-1] high [lrange $xs 1 end] {
        if {$high - $low != $pitch} { error "$net straps are not evenly spaced" }
    }
    lassign [lindex $shapes 0] layer x y width bottom top
    lappend supply_rows [list "``$net``" $layer [llength $shapes] [um $width] [um $pitch] \
        "[um [lindex $xs 0]] to [um [lindex $xs end]]" "[um $bottom] to [um $top]"]
}

set file [open $output w]
puts $file ".. generated by scripts/pin_table.tcl from [file tail $def] (make doc/integration_pins.rst), do not edit\n"
puts $file [table "Signal pins (offsets in um from the lower-left corner of the die, pin centres)" \
    {port edge layer offset pitch direction clock} $rows]
puts $file [table "Registers behind the ports" {port register} $register_rows]
puts $file [table "Supply pins (vertical straps, x at their centres)" \
    {net layer straps width pitch x y} $supply_rows]
close $file
puts "pins: [dict size $signals] signal pins in [llength $rows] ports and buses, [dict size $supplies] supply nets, written to $output"
