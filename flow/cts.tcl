set start_db stitched
source flow/setup.tcl
source flow/regions.tcl

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# sram clock pins off the tree
# the tree builder gives macros a tree of their own that runs well ahead of the registers, so their pins wait until the
# register tree stands and then join its leaves
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    if {[$pin getNet] eq "NULL" || [[$pin getNet] getName] ne "clk"} { error "[$inst getName] clk is not on clk" }
    $pin disconnect
    lappend sram_pins $pin
}

# clock tree
# clock wires are estimated as M5, where the platform default is nearly three times its resistance
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_skew 40 -max_sink_slew 60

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
foreach pin $sram_pins {
    incr index
    lassign [$pin getAvgXY] found x y
    set best {}
    foreach leaf $leaves {
        lassign $leaf leaf_x leaf_y net
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $net] }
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
report_design_area

write_db $results/cts.odb
write_def $results/cts.def
