# macro gates on the tree
# each gate's buffer goes on its nearest ungated leaf net or on one of the four levels above it, whichever lands the
# macro pin closest to that leaf's registers at the slow corner, because the gate's delay against a leaf buffer's
# depends on the corner
proc rising_arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} { error "no rising clock arrival at [get_full_name $pin]" }
    sta::time_sta_ui [$path arrival]
}

proc sta_pin {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL"} { error "no timing pin for [[$iterm getInst] getName]" }
    return $pin
}

# late gated branches
# the gated branches are built ahead of the root tree, which balances them only coarsely, so a branch whose registers
# sit more than 20 ps after the mean of all registers at the slow corner takes its gate's clock from one level up
proc branch_registers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match SDFH* $master] || [string match DFF* $master]} {
            lappend found [sta_pin $iterm]
        } elseif {[string match BUF* $master]} {
            set output [[$iterm getInst] findITerm Y]
            if {[$output getNet] ne "NULL"} { lappend found {*}[branch_registers [$output getNet]] }
        }
    }
    return $found
}

proc mean_arrival {pins} {
    expr {[tcl::mathop::+ {*}[lmap pin $pins { rising_arrival $pin }]] / [llength $pins]}
}

set all_registers [lmap pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set pin
}]
set register_mean [mean_arrival $all_registers]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match *u_macro_gate* [$inst getName]]} continue
    set registers [branch_registers [[$inst findITerm GCLK] getNet]]
    if {![llength $registers]} continue
    set offset [expr {[mean_arrival $registers] - $register_mean}]
    if {$offset <= 20.0} continue
    set clock_pin [$inst findITerm CLK]
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set parent [[[$driver getInst] findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $parent
    puts [format "cts: %s clock from %s, its %d registers %+.1f ps from the mean of %.1f ps" \
        [$inst getName] [$parent getName] [llength $registers] $offset $register_mean]
}
estimate_parasitics -placement

# the buffer sits beside the driver of the tree net that it joins, so the tree net gains only a short stub
proc join_tree {input_pin net} {
    if {[$input_pin getNet] ne "NULL"} { $input_pin disconnect }
    $input_pin connect $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "[$net getName] has no driver to put a macro clock buffer beside" }
    lassign [[$driver getInst] getLocation] x y
    [$input_pin getInst] setLocation $x $y
}

set choices {}
foreach entry $gate_leaves {
    lassign $entry input_pin gate_pin net
    set register_pin {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} { set register_pin [sta_pin $iterm]; break }
    }
    if {$register_pin eq ""} { error "leaf [$net getName] has no register" }
    set macro_pin {}
    foreach iterm [[[[$gate_pin getInst] findITerm GCLK] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { set macro_pin [sta_pin $iterm] }
    }
    set nets {}
    while {[llength $nets] < 5} {
        lappend nets $net
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    lappend choices [list $input_pin $gate_pin $macro_pin $register_pin $nets]
}

# one trial for each level, with every gate on it at once
set trials {}
for {set level 0} {$level < 5} {incr level} {
    foreach choice $choices {
        lassign $choice input_pin gate_pin macro_pin register_pin nets
        if {$level >= [llength $nets]} continue
        join_tree $input_pin [lindex $nets $level]
    }
    estimate_parasitics -placement
    set index 0
    foreach choice $choices {
        lassign $choice input_pin gate_pin macro_pin register_pin nets
        if {$level < [llength $nets]} {
            dict set trials $index $level [expr {[rising_arrival $macro_pin] - [rising_arrival $register_pin]}]
        }
        incr index
    }
}

set index 0
foreach choice $choices {
    lassign $choice input_pin gate_pin macro_pin register_pin nets
    set best [lindex [lsort -real -stride 2 -index 1 [dict map {level offset} [dict get $trials $index] { expr {abs($offset)} }]] 0]
    join_tree $input_pin [lindex $nets $best]
    puts [format "cts: %s gate through %s on %s, %d levels above the leaf, %+.1f ps from the leaf's registers" \
        [[$gate_pin getInst] getName] [[$input_pin getInst] getName] [[lindex $nets $best] getName] $best \
        [dict get $trials $index $best]]
    incr index
}
estimate_parasitics -placement
