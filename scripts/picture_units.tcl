set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set output [expr {[info exists ::env(PICTURE_FILE)] ? $::env(PICTURE_FILE) : "$results/units.png"}]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 480}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $results/placed.def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# units by instance name, in highlight group order
set units {
    lanes                    {u_adaptation.u_lane*}
    {capture and history}    {u_adaptation.u_capture.* u_datapath.u_history.*}
    {reference path}         {u_datapath.u_interp* u_datapath.u_harmonic.* u_datapath.u_nco.* u_datapath.u_decim.*
                              u_datapath.u_transmit_gate* u_datapath.transmit* u_datapath.interp_* u_datapath.tx_strobe*}
    branches                 {u_datapath.u_branch*}
    {correlation and solver} {u_adaptation.u_correlation.* u_adaptation.u_solver.* u_adaptation.u_steering.*}
    {bus slave}              {u_ahb.* u_adaptation.u_registers.* u_rst_*}
}
set unit_names [dict keys $units]

set label [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"} continue
    set name [string map {\\ {}} [$inst getName]]
    set index 0
    foreach patterns [dict values $units] {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { dict set label $inst $index; break }
        }
        if {[dict exists $label $inst]} break
        incr index
    }
}
puts "picture: [dict size $label] cells named after their unit"

# the flat netlist names only registers and lane cells after their instance, so every other cell takes the unit
# that most of its neighbours on small signal nets belong to, spread over a few passes
set neighbours [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set insts {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$master isBlock] && [$master getType] eq "CORE"} { lappend insts $inst }
    }
    if {[llength $insts] < 2 || [llength $insts] > 16} continue
    foreach inst $insts { dict lappend neighbours $inst {*}$insts }
}

for {set pass 1} {$pass <= 12} {incr pass} {
    set found [dict create]
    dict for {inst others} $neighbours {
        if {[dict exists $label $inst]} continue
        set votes [dict create]
        foreach other $others {
            if {[dict exists $label $other]} { dict incr votes [dict get $label $other] }
        }
        if {![dict size $votes]} continue
        dict set found $inst [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
    }
    if {![dict size $found]} break
    set label [dict merge $label $found]
    puts "picture: pass $pass labelled [dict size $found] more cells"
}

set count [dict create]
set x_sum [dict create]
set y_sum [dict create]
dict for {inst index} $label {
    gui::highlight_inst [$inst getName] $index
    dict incr count $index
    lassign [$inst getLocation] x y
    dict incr x_sum $index $x
    dict incr y_sum $index $y
}
foreach index [lsort -integer [dict keys $count]] {
    set cells [dict get $count $index]
    puts [format "picture: %s %d cells around (%.0f, %.0f) um" [lindex $unit_names $index] $cells \
        [expr {double([dict get $x_sum $index]) / $cells / $dbu}] [expr {double([dict get $y_sum $index]) / $cells / $dbu}]]
}

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Regions" visible false
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible false

# legend in a strip under the die, each name in its group's highlight colour
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set strip 20.0
# the gui draws highlight groups 0 to 5 in these colours and offers no way to set them
set colours {#00ff00 #ffff00 #00ffff #ff00ff #ff0000 #008000}
foreach name $unit_names colour $colours index {0 1 2 3 4 5} {
    set x [lindex {2.0 42.0 124.0} [expr {$index % 3}]]
    set y [expr {-6.0 - ($index / 3) * 9.0}]
    gui::add_label $x $y $name "left center" $colour 11
}

gui::fit
save_image -width $width -area [list 0 -$strip $die_width $die_height] [file normalize $output]
