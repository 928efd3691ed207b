source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# core size
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[string match DFFHQN* [$master getName]]} { incr flops }
    }
}
# each flop grows by 0.073 um2 when it becomes a scan flop
set scan_area [expr {0.073 * $flops}]

# outline, fixed at RTL freeze
# the frozen netlist holds 18,146 um2 of cells after the scan swap and macros, which at 63% and 1.2 to 1 rounds up to this
# core; its height is a multiple of 2.16 um, which is whole rows and whole M4 tracks, so macros flush with the north edge
# sit on track
set margin 2.16
set core_width 186.624
set core_height 155.52
set start_utilization [expr {100.0 * ($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]
if {$start_utilization > 66.0} { error [format "starting utilization %.1f%% in the frozen outline" $start_utilization] }
set core_x1 $margin
set core_y1 $margin
set core_x2 [expr {$margin + $core_width}]
set core_y2 [expr {$margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_x2 + $margin}] [expr {$core_y2 + $margin}]] \
    -core_area [list $core_x1 $core_y1 $core_x2 $core_y2]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: cells %.1f um2, %d flops, scan %.1f um2, macros %.1f um2, core %.2f x %.2f um, %.1f%% used" \
    $cell_area $flops $scan_area $macro_area $core_width $core_height $start_utilization]

# lanes
# a lane is found by its accumulator and takes every cell under its instance
set lanes {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*[.])acc_re\[0\]} [string map {\\ {}} [$inst getName]] -> prefix]} { lappend lanes $prefix }
}
set lanes [lsort -dictionary $lanes]
if {![llength $lanes] || [llength $lanes] > 6} { error "[llength $lanes] lanes for three channels" }

set lane_cells [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach prefix $lanes {
        if {[string first $prefix $name] == 0} { dict lappend lane_cells $prefix $inst; break }
    }
}

set lane_area [dict create]
dict for {prefix insts} $lane_cells {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[string match DFFHQN* [$master getName]]} { set area [expr {$area + 0.073}] }
    }
    dict set lane_area $prefix $area
}

# macro band
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
proc macro_named {pattern index} {
    foreach inst $::macros {
        if {[string match "*.${pattern}\\\[${index}\\\].*" [string map {\\ {}} [$inst getName]]]} { return [$inst getName] }
    }
    error "no macro for ${pattern}\[$index\]"
}

set ram_width 8.36
set ram_height 42.0
set halo 2.0

# a lane channel holds two lanes at 70% density, with a strip on each side for the interface registers of the macros that face it
set strip 2.0
set largest [tcl::mathfunc::max {*}[dict values $lane_area]]
set lane_channel [expr {ceil((2 * $largest / 0.7 / (2 * $ram_height) + 2 * ($halo + $strip)) / 0.216) * 0.216}]
set history_channel [expr {ceil(20.0 / 0.216) * 0.216}]
# stacked macros keep a gap, because wires to the top pin of the lower one broke M4 spacing to the upper one where they abutted
set stack_gap 2.16
set band_bottom [expr {$core_y2 - 2 * $ram_height - $stack_gap}]
set band_width [expr {7 * $ram_width + 3 * $lane_channel + $history_channel}]
if {$band_width > $core_width} { error [format "macro band %.2f um wide in a core of %.2f um" $band_width $core_width] }

# seven columns from the east edge, R0 with its pins to the west and MY to the east, so pairs face a channel
# a capture stream keeps its set 0 buffer over its set 1 buffer, and the history pair faces the channel of the reference path
set columns {
    {u_history_ram 2 3 R0 history}
    {u_history_ram 0 1 MY {}}
    {u_capture_ram 4 9 R0 lanes}
    {u_capture_ram 3 8 MY {}}
    {u_capture_ram 2 7 R0 lanes}
    {u_capture_ram 1 6 MY {}}
    {u_capture_ram 0 5 R0 lanes}
}
set x $core_x2
set channels {}
foreach column $columns {
    lassign $column pattern upper lower orient west
    set x [expr {$x - $ram_width}]
    place_macro -macro_name [macro_named $pattern $lower] -location [list $x $band_bottom] -orientation $orient -exact
    place_macro -macro_name [macro_named $pattern $upper] -location [list $x [expr {$core_y2 - $ram_height}]] -orientation $orient -exact
    odb::dbBlockage_create $block [expr {round($x * $dbu)}] [expr {round(($band_bottom + $ram_height) * $dbu)}] \
        [expr {round(($x + $ram_width) * $dbu)}] [expr {round(($core_y2 - $ram_height) * $dbu)}]
    if {$west eq "history"} {
        set history_x [list [expr {$x - $history_channel}] $x]
        set x [expr {$x - $history_channel}]
    } elseif {$west eq "lanes"} {
        lappend channels [list [expr {$x - $lane_channel}] $x]
        set x [expr {$x - $lane_channel}]
    }
}
set channels [lsort -real -index 0 $channels]

# correlation macro in the middle of the area under the band
foreach inst $macros {
    if {[string match *.u_correlation_ram.* [$inst getName]]} { set correlation [$inst getName] }
}
set correlation_x [expr {floor((($core_x1 + $core_x2) / 2 - 8.36) / 0.216) * 0.216}]
set correlation_y [expr {floor((($core_y1 + $band_bottom) / 2 - 10.8) / 0.048) * 0.048}]
place_macro -macro_name $correlation -location [list $correlation_x $correlation_y] -orientation R0 -exact

foreach inst $macros { $inst setPlacementStatus FIRM }

# lane regions at no more than 70% density, two to a channel from its top
set mouths {}
set index 0
foreach prefix $lanes {
    lassign [lindex $channels [expr {$index / 2}]] channel_x1 channel_x2
    set left [expr {$channel_x1 + $halo + $strip}]
    set right [expr {$channel_x2 - $halo - $strip}]
    set area [dict get $lane_area $prefix]
    set height [expr {ceil($area / 0.7 / ($right - $left) / 0.27) * 0.27}]
    if {$index % 2 == 0} {
        set top $core_y2
    } else {
        set top [dict get $mouths [expr {$index / 2}]]
    }
    set bottom [expr {$top - $height}]
    dict set mouths [expr {$index / 2}] $bottom

    set region [odb::dbRegion_create $block lane$index]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
    set group [odb::dbGroup_create $region lane$index]
    foreach inst [dict get $lane_cells $prefix] { $group addInst $inst }
    puts [format "region lane%d: %s %d cells %.1f um2 in %.2f x %.2f um" $index $prefix \
        [llength [dict get $lane_cells $prefix]] $area [expr {$right - $left}] $height]
    incr index
}
puts [format "floorplan: lane channels %.2f um, history channel %.2f um" $lane_channel $history_channel]

# channel mouths
# the placer passes over soft blockages, so the mouth under each channel is a hard blockage that keeps the way to the macro pins open
set mouth_depth 5.0
dict for {index mouth} $mouths {
    lassign [lindex $channels $index] channel_x1 channel_x2
    set mouth [expr {min($band_bottom, $mouth)}]
    odb::dbBlockage_create $block [expr {round($channel_x1 * $dbu)}] [expr {round(($mouth - $mouth_depth) * $dbu)}] \
        [expr {round($channel_x2 * $dbu)}] [expr {round($mouth * $dbu)}]
}

# rows, keep-outs and taps
# rows are cut under the mouth blockages before the taps go in, because a tap or endcap under a hard blockage fails the placement check
foreach row [$block getRows] {
    set row_box [$row getBBox]
    set cuts {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin] &&
            [$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin]} { lappend cuts [list [$box xMin] [$box xMax]] }
    }
    if {![llength $cuts]} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set x [$row_box xMin]
    set x2 [$row_box xMax]
    set y [$row_box yMin]
    odb::dbRow_destroy $row
    set piece 0
    foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut cut_x1 cut_x2
        set sites [expr {($cut_x1 - $x) / $site_width}]
        if {$sites > 0} { odb::dbRow_create $block ${name}_[incr piece] $site $x $y $orient HORIZONTAL $sites $site_width }
        set x [expr {$x + (($cut_x2 - $x + $site_width - 1) / $site_width) * $site_width}]
    }
    set sites [expr {($x2 - $x) / $site_width}]
    if {$sites > 0} { odb::dbRow_create $block ${name}_[incr piece] $site $x $y $orient HORIZONTAL $sites $site_width }
}

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

# pins
set die_x2 [expr {$core_x2 + $margin}]
set die_y2 [expr {$core_y2 + $margin}]
set_io_pin_constraint -pin_names [get_ports {tx_*}] -region top:[join $history_x -]
set_io_pin_constraint -pin_names [get_ports {rx*_in_*}] -region left:*
set_io_pin_constraint -pin_names [get_ports {rx*_out_*}] -region right:*
set_io_pin_constraint -pin_names [get_ports {clk rst_n}] -region bottom:0-12
set south [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready hrdata* hreadyout hresp
    hclk hresetn scan_en test_mode scan_in* scan_out*}]
set_io_pin_constraint -pin_names $south -region bottom:12-$die_x2

# east pins stay below the band
# a release that must drop into the place of an earlier one takes every pin from that release's abstract instead
if {[info exists ::env(PIN_LEF)] && $::env(PIN_LEF) ne ""} {
    set lef [open $::env(PIN_LEF)]
    set pin_name ""
    set placed 0
    while {[gets $lef line] >= 0} {
        if {[regexp {^  PIN (\S+)$} $line -> name]} { set pin_name $name }
        if {[regexp {^  END } $line]} { set pin_name "" }
        if {$pin_name eq "" || [$block findBTerm $pin_name] eq "NULL"} continue
        if {[[$block findBTerm $pin_name] getSigType] in {POWER GROUND}} continue
        regexp {^\s+LAYER (\S+) ;} $line -> layer
        if {[regexp {^\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
            place_pin -pin_name $pin_name -layer $layer -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
                -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]] -force_to_die_boundary
            incr placed
            set pin_name ""
        }
    }
    close $lef
    set ports [llength [lmap bterm [$block getBTerms] { if {[$bterm getSigType] in {POWER GROUND}} continue; set bterm }]]
    if {$placed != $ports} { error "$placed of $ports pins placed from $::env(PIN_LEF)" }
    puts "floorplan: $placed pins placed from $::env(PIN_LEF)"
} else {
    set excludes [list -exclude right:[expr {$band_bottom - 2.0}]-$die_y2]
    place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 {*}$excludes
}

write_db $results/floorplan.odb
write_def $results/floorplan.def
