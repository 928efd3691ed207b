set start_db stitched
source flow/setup.tcl
source flow/regions.tcl

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# sram clock pins off the tree
# the tree builder gives macros a tree of their own that runs well ahead of the registers, so their pins wait until the
# register tree stands and then join its leaves
# with gated macro clocks each macro's own gate leaves the tree instead, and its output net gets no tree
set macro_gates [expr {[info exists ::env(MACRO_CLOCK_GATES)] && $::env(MACRO_CLOCK_GATES)}]
set sram_pins {}
set macro_nets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    if {$macro_gates} {
        set driver [expr {[$pin getNet] eq "NULL" ? "NULL" : [[$pin getNet] getFirstOutput]}]
        if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
            error "[$inst getName] clk has no clock gate of its own"
        }
        lappend macro_nets [[$pin getNet] getName]
        set pin [[$driver getInst] findITerm CLK]
    } elseif {[$pin getNet] eq "NULL" || [[$pin getNet] getName] ne "clk"} { error "[$inst getName] clk is not on clk" }
    $pin disconnect
    lappend sram_pins $pin
}

# clock trunk
# buffers placed here carry the clock from its pin to the centroid of the lane cells, and the tree is built from the last
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set clock_pin [$block findBTerm [get_full_name [get_property [get_clocks clk] sources]]]
set pin_box [$clock_pin getBBox]
set pin_x [$pin_box xCenter]
set pin_y [$pin_box yCenter]

set lane_count 0
set sum_x 0.0
set sum_y 0.0
foreach inst [$block getInsts] {
    if {![string match {u_adaptation.u_lane\[*} [string map {\\ {}} [$inst getName]]]} continue
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + [$box xCenter]}]
    set sum_y [expr {$sum_y + [$box yCenter]}]
    incr lane_count
}
if {!$lane_count} { error "no lane cells for the clock trunk" }
set end_x [expr {round($sum_x / $lane_count)}]
set end_y [expr {round($sum_y / $lane_count)}]

# trunk buffers
# the trunk runs east just inside the core and then north, with a buffer beside the pin, one at the centroid and as many
# between as keep each wire within trunk_step
set trunk_step 200.0
set start_y [expr {max($pin_y, [$core yMin])}]
set east [expr {abs($end_x - $pin_x)}]
set length [expr {$east + abs($end_y - $start_y)}]
set steps [expr {int(ceil($length / ($trunk_step * $dbu)))}]
set places {}
for {set step 0} {$step <= $steps} {incr step} {
    set along [expr {$length * $step / $steps}]
    if {$along <= $east} {
        lappend places [list [expr {round($pin_x + ($end_x > $pin_x ? 1 : -1) * $along)}] $start_y]
    } else {
        lappend places [list $end_x [expr {round($start_y + ($end_y > $start_y ? 1 : -1) * ($along - $east))}]]
    }
}

set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set clock_net [$block findNet clk]
set sinks [$clock_net getITerms]
set trunk_nets [list $clock_net]
set trunk_buffers {}
set net $clock_net
set index 0
foreach place $places {
    incr index
    set buffer [odb::dbInst_create $block $trunk_master clock_trunk_buffer$index]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block clock_trunk$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    lassign $place x y
    $buffer setLocation [expr {$x - [$trunk_master getWidth] / 2}] [expr {$y - [$trunk_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend trunk_nets $net
    lappend trunk_buffers $buffer
}

# sinks onto the trunk's end
set tap_net $net
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $tap_net
}
global_connect
puts "cts: [join_lane_regions $block] trunk buffers joined a lane region"
detailed_placement
foreach buffer $trunk_buffers {
    $buffer setPlacementStatus FIRM
    set box [$buffer getBBox]
    puts [format "cts: trunk %s at (%.2f, %.2f) um" [$buffer getName] \
        [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
}
puts [format "cts: trunk from (%.2f, %.2f) to the lane centroid (%.2f, %.2f) um, %.1f um long, %d buffers" \
    [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}] [expr {double($end_x) / $dbu}] [expr {double($end_y) / $dbu}] \
    [expr {double($length) / $dbu}] [llength $trunk_buffers]]

# wide trunk wires
# the kit allows M6 and M7 wires of 0.032 and 0.16 um but nothing between, and the router lays a wire of twice the width
# at the default one, so the trunk takes the wide width with the spacing of its table
create_ndr -name clock_trunk -width {M6:M7 0.16} -spacing {M6:M7 0.072}
foreach net $trunk_nets { assign_ndr -ndr clock_trunk -net [$net getName] }
set_dont_touch [concat [lmap buffer $trunk_buffers { $buffer getName }] [lmap net [lrange $trunk_nets 0 end-1] { $net getName }]]

# clock tree
# the builder starts from the trunk's end and from the hclk pin, and the nets behind the clock gates must be named too,
# since a tree on named nets leaves every other net as it stands
# the gated trees are built first, because the builder balances a net against the delay behind its clock gates only where
# their trees already stand, and from one call the registers came 230 ps apart
set gated_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated_net [[[$inst findITerm GCLK] getNet] getName]
    if {$gated_net ni $macro_nets} { lappend gated_nets $gated_net }
}
set root_nets [list [$tap_net getName] [get_full_name [get_nets -of_objects [get_property [get_clocks hclk] sources]]]]
# clock wires are estimated as M5, where the platform default is nearly three times its resistance
set_wire_rc -clock -layer M5
estimate_parasitics -placement
foreach tree_nets [list $gated_nets $root_nets] {
    clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
        -max_skew 40 -max_sink_slew 60 -clk_nets $tree_nets
}

# srams on the register tree
# each macro takes the leaf net of the nearest register that the ungated tree drives, since the leaves behind a clock gate
# stop while it is closed
proc ungated_leaf {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[$net getName] eq "clk"} { return 1 }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return 0 }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}
set leaves {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    if {![ungated_leaf $net]} continue
    set box [$inst getBBox]
    lappend leaves [list [$box xCenter] [$box yCenter] $net]
}
set index 0
set gate_leaves {}
foreach pin $sram_pins {
    incr index
    set place_pin $pin
    if {$macro_gates} {
        foreach iterm [[[[$pin getInst] findITerm GCLK] getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} { set place_pin $iterm }
        }
    }
    lassign [$place_pin getAvgXY] found x y
    set best {}
    foreach leaf $leaves {
        lassign $leaf leaf_x leaf_y net
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $net] }
    }
    if {$macro_gates} {
        # the register strip beside a capture macro is full, and the legalizer keeps a cell of no group out of the lane
        # regions, so a gate within 10 um of a region joins it at the edge next to its pin
        set gate [$pin getInst]
        set gate_x [expr {round($x)}]
        set gate_y [expr {round($y)}]
        set width [[$gate getMaster] getWidth]
        set height [[$gate getMaster] getHeight]
        set nearest {}
        foreach group [$block getGroups] {
            set region [$group getRegion]
            if {$region eq "NULL"} continue
            foreach box [$region getBoundaries] {
                set inside_x [expr {min(max($gate_x, [$box xMin]), [$box xMax] - $width)}]
                set inside_y [expr {min(max($gate_y, [$box yMin]), [$box yMax] - $height)}]
                set distance [expr {abs($inside_x - $gate_x) + abs($inside_y - $gate_y)}]
                if {$distance < 10 * $dbu && (![llength $nearest] || $distance < [lindex $nearest 0])} {
                    set nearest [list $distance $group $inside_x $inside_y]
                }
            }
        }
        # a strong buffer of its own feeds the gate and drives the wire to it, because the gate's clock pin or a long
        # wire on a tree net slows that net's leaves
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] sram_clock_buffer$index]
        set net [odb::dbNet_create $block sram_clock$index]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        $pin connect $net
        if {[llength $nearest]} {
            lassign $nearest distance group gate_x gate_y
            $group addInst $gate
        }
        $gate setLocation $gate_x $gate_y
        $gate setPlacementStatus PLACED
        $buffer setLocation $gate_x $gate_y
        $buffer setPlacementStatus PLACED
        lappend gate_leaves [list [$buffer findITerm A] $pin [lindex $best 1]]
        continue
    }
    # a leaf buffer of its own, on the net that feeds the nearest leaf, keeps the macro's pin load off that leaf's registers
    set leaf_buffer [[[lindex $best 1] getFirstOutput] getInst]
    set parent [[$leaf_buffer findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] sram_clock_buffer$index]
    set net [odb::dbNet_create $block sram_clock$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    puts "cts: [[$pin getInst] getName] clk on [$net getName] beside [[lindex $best 1] getName]"
}
global_connect
detailed_placement

# timing with the tree
# the sdc is read again once the tree has parasitics, because the port budgets and reset bounds count from its arrival
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
if {$macro_gates} { source flow/macro_gates.tcl }
report_clock_skew

# repair
repair_timing -setup
repair_timing -hold -hold_margin 5
puts "cts: [join_lane_regions $block] repair cells joined a region"
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -scenes slow -format full > $results/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -scenes fast -format full > $results/cts_hold.rpt
foreach scene {slow fast} {
    puts [format "timing: %-5s setup worst %8.1f ps  tns %10.1f ps  hold worst %8.1f ps  tns %10.1f ps" $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}

# macro gate enables
if {[info exists ::env(MACRO_CLOCK_GATES)] && $::env(MACRO_CLOCK_GATES)} { set stage cts; source flow/macro_gate_timing.tcl }

report_design_area

write_db $results/cts.odb
write_def $results/cts.def
