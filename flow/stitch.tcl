set start_db placed
source flow/setup.tcl
source flow/regions.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock of every scan flop
# the trace passes clock gates and buffers, so a gated register keeps the clock of its root port
set clock_of [dict create]
foreach port {clk hclk} {
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                dict set clock_of [$inst getName] $port
            } elseif {[regexp {^(ICG|BUF|INV|CKINV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
}
set untraced 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $clock_of [$inst getName]]} {
        puts "stitch: [$inst getName] has no clock from clk or hclk"
        incr untraced
    }
}
if {$untraced} { error "$untraced scan flops without a traced clock" }

# chain order
# each chain runs up the west half of its strip and back down the east half, in bands of eight rows that alternate in
# direction, so that both ends lie at the south edge next to the scan pins
proc strip_order {flops band} {
    set flops [lsort -integer -index 0 $flops]
    set half [expr {[llength $flops] / 2}]
    set order {}
    foreach side [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]] direction {up down} {
        set bands [dict create]
        foreach flop $side { dict lappend bands [expr {[lindex $flop 1] / $band}] $flop }
        set keys [lsort -integer [dict keys $bands]]
        if {$direction eq "down"} { set keys [lreverse $keys] }
        set count 0
        foreach key $keys {
            set members [lsort -integer -index 0 [dict get $bands $key]]
            if {$count % 2} { set members [lreverse $members] }
            lappend order {*}[lmap flop $members { lindex $flop 2 }]
            incr count
        }
    }
    return $order
}

set flops_of [dict create clk {} hclk {}]
dict for {name port} $clock_of {
    set box [[$block findInst $name] getBBox]
    dict lappend flops_of $port [list [$box xCenter] [$box yCenter] $name]
}
set band [expr {round(8 * 0.27 * $dbu)}]

# chains
# 16 strips of equal flop count share the clk flops from west to east, and chain 16 takes every hclk flop
set chains {}
set clk_flops [lsort -integer -index 0 [dict get $flops_of clk]]
set count [llength $clk_flops]
for {set chain 0} {$chain < 16} {incr chain} {
    set first [expr {$chain * $count / 16}]
    set last [expr {($chain + 1) * $count / 16 - 1}]
    lappend chains [list clk [strip_order [lrange $clk_flops $first $last] $band]]
}
lappend chains [list hclk [strip_order [dict get $flops_of hclk] $band]]

# scan pins of an earlier abstract
# a release that must keep the 1.0 abstract reads each scan pin's place from it, and its chains start and end at the
# flops nearest those pins
set fixed_pins [dict create]
if {[info exists ::env(PIN_LEF)] && $::env(PIN_LEF) ne ""} {
    set lef [open $::env(PIN_LEF)]
    set pin_name ""
    while {[gets $lef line] >= 0} {
        if {[regexp {^  PIN (scan_(in|out)\[\d+\])$} $line -> name]} { set pin_name $name }
        if {$pin_name ne "" && [regexp {^\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
            if {$y1 != 0} { error "$pin_name is not on the south edge of $::env(PIN_LEF)" }
            dict set fixed_pins $pin_name [expr {($x1 + $x2) / 2.0}]
            set pin_name ""
        }
    }
    close $lef
    if {[dict size $fixed_pins] != 2 * [llength $chains]} {
        error "[dict size $fixed_pins] scan pins in $::env(PIN_LEF) for [llength $chains] chains"
    }
    proc nearest {flops x} {
        set best {}
        foreach flop $flops {
            set distance [expr {abs([lindex $flop 0] - $x) + [lindex $flop 1]}]
            if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $flop] }
        }
        lindex $best 1
    }
    set index 0
    foreach entry $chains {
        lassign $entry port names
        set flops [lmap name $names {
            set box [[$block findInst $name] getBBox]
            list [$box xCenter] [$box yCenter] $name
        }]
        set first [nearest $flops [expr {round([dict get $fixed_pins "scan_in\[$index\]"] * $dbu)}]]
        set flops [lsearch -all -inline -not -exact $flops $first]
        set last [nearest $flops [expr {round([dict get $fixed_pins "scan_out\[$index\]"] * $dbu)}]]
        set flops [lsearch -all -inline -not -exact $flops $last]
        lset chains $index 1 [list [lindex $first 2] {*}[strip_order $flops $band] [lindex $last 2]]
        incr index
    }
}

# a chain never ends on the first stage of a synchronizer, whose output would then also drive scan_out
set synchronizer_first {_sync\.stage\[0\]}
set index 0
foreach entry $chains {
    lassign $entry port flops
    if {[llength $flops] > 1000} { error "chain $index has [llength $flops] flops" }
    if {[regexp $synchronizer_first [string map {\\ {}} [lindex $flops end]]]} {
        set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
        lset chains $index 1 $flops
    }
    incr index
}

# scan_out drivers
# the rtl ties scan_out low, so the port buffers lose that tie and the tie cell goes once it drives nothing
set ties {}
set outputs {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} { error "scan_out\[$chain\] has no port buffer" }
    set input [$driver findITerm A]
    set tie_net [$input getNet]
    foreach iterm [$tie_net getITerms] {
        if {[string match TIELO* [[[$iterm getInst] getMaster] getName]]} { dict set ties [[$iterm getInst] getName] 1 }
    }
    $input disconnect
    lappend outputs $input
}

# stitching
set chain_file [open $results/chains.txt w]
puts $chain_file "# generated by flow/stitch.tcl, do not edit"
puts $chain_file "# chain clock position instance"
set index 0
foreach entry $chains output $outputs {
    lassign $entry port flops
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $previous
    }
    set position 0
    foreach name $flops {
        set inst [$block findInst $name]
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} { $si disconnect }
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain${index}_$position"]
            [$inst findITerm QN] connect $previous
        }
        puts $chain_file "$index $port $position [string map {\\ {}} $name]"
        incr position
    }
    $output connect $previous
    puts [format "stitch: chain %2d on %-4s %4d flops, ends at %s" $index $port [llength $flops] [string map {\\ {}} [lindex $flops end]]]
    incr index
}
close $chain_file

# scan pins
# the pins were placed before the chains existed, so each moves along the south edge under its chain's end flop, and
# its port buffer follows it
set pin_box [[lindex [[$block findBTerm "scan_in\[0\]"] getBPins] 0] getBBox]
set pin_size [list [expr {double([$pin_box dx]) / $dbu}] [expr {double([$pin_box dy]) / $dbu}]]
# pins on the south edge that stay where they are, scan_en and test_mode among them
set taken {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_(in|out)\[} [$bterm getName]]} continue
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        if {[$box yMin] == 0} { lappend taken [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] }
    }
}
set index 0
foreach entry $chains {
    set flops [lindex $entry 1]
    foreach pin [list "scan_in\[$index\]" "scan_out\[$index\]"] name [list [lindex $flops 0] [lindex $flops end]] {
        if {[dict size $fixed_pins]} {
            set x [dict get $fixed_pins $pin]
        } else {
            set x [expr {double([[[$block findInst $name] getBBox] xCenter]) / $dbu}]
            # a chain end that lands on another pin moves east in steps of four M5 tracks
            set x [expr {round($x / 0.048) * 0.048}]
            while {[llength [lmap other $taken { if {abs($other - $x) < 0.19} { set other } else continue }]]} {
                set x [expr {$x + 0.192}]
            }
        }
        lappend taken $x
        place_pin -pin_name [string map {\\ {}} $pin] -layer M5 -location [list $x 0] -pin_size $pin_size -force_to_die_boundary
        set bterm [$block findBTerm $pin]
        set pin_x [[lindex [$bterm getBPins] 0] getBBox]
        set pin_x [expr {([$pin_x xMin] + [$pin_x xMax]) / 2}]
        foreach iterm [[$bterm getNet] getITerms] {
            set buffer [$iterm getInst]
            if {[string match BUF* [[$buffer getMaster] getName]]} {
                $buffer setLocation $pin_x [[$block getCoreArea] yMin]
                $buffer setPlacementStatus PLACED
            }
        }
    }
    incr index
}

foreach name [dict keys $ties] {
    set inst [$block findInst $name]
    set loads 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} { set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}] }
    }
    if {!$loads} {
        set net [[$inst findITerm L] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        puts "stitch: removed tie [string map {\\ {}} $name]"
    }
}

# port buffers
# buffer_ports passes over test_mode, which case analysis holds, and the scan inputs were tied when it ran
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] eq "CLOCK" || [$bterm getNet] eq "NULL"} continue
    set name [$bterm getName]
    if {$name in {clk hclk}} continue
    set bare 0
    foreach iterm [[$bterm getNet] getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
    }
    if {$bare} {
        insert_buffer -net [get_nets -of_objects [get_ports $name]] -buffer_cell BUFx4_ASAP7_75t_L -buffer_name port_buffer
        puts "stitch: buffered input $name"
    }
}

# repair of the new nets
estimate_parasitics -placement
repair_design
if {[info exists ::env(POST_REPAIR_TCL)]} { source $::env(POST_REPAIR_TCL) }
puts "stitch: [join_lane_regions $block] repair cells joined a region"
detailed_placement
check_placement -verbose

report_worst_slack -max
report_worst_slack -min

write_db $results/stitched.odb
write_def $results/stitched.def
