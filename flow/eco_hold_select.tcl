set start_db base
set read_constraints 0
set ::clock_tree_built 1
source flow/setup.tcl

set block [ord::get_db_block]

# shift timing of the routed base on the flow's extraction
# the parasitics are read before the constraints, which take the tester's clock reference from the clock arrivals
read_spef $::env(ECO_BASE_SPEF)
read_sdc $::env(SDC_FILE)

# hold margin at the fast corner
# the flow's extraction reads clock arrivals 8 to 16 ps earlier than the sign-off's, so an endpoint is mended unless it
# clears the whole 16 ps here and the 8 ps hold margin that the flow's repair keeps elsewhere
set margin 25.0
set port [get_ports scan_en]
set worst [dict create]
foreach path [find_timing_paths -from $port -path_delay min -scene fast -slack_max $margin \
        -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set slack [get_property $path slack]
    set name [get_full_name $pin]
    if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 1]} {
        dict set worst $name [list $pin $slack]
    }
}
if {![dict size $worst]} {
    puts "eco: FAIL no scan_en endpoint under $margin ps of hold at fast"
    exit 1
}
set next [find_timing_paths -from $port -path_delay min -scene fast -slack_min $margin -group_path_count 1]
if {[llength $next]} {
    puts [format "eco: next scan_en endpoint %s at %.1f ps" [get_full_name [get_property [lindex $next 0] endpoint]] \
        [get_property [lindex $next 0] slack]]
}

# each endpoint must hang on the scan enable's tree of buffers and inverters, and have no worse hold path from
# elsewhere, so that a delay cell in front of it delays the scan enable alone
proc tree_root {net} {
    while 1 {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return "" }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
    }
}
set failed 0
set groups [dict create]
foreach name [lsort [dict keys $worst]] {
    lassign [dict get $worst $name] pin slack
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set start [get_full_name [get_property [lindex [find_timing_paths -to $pin -path_delay min -scene fast] 0] startpoint]]
    if {[tree_root $net] ne "scan_en" || $start ne "scan_en"} {
        puts "eco: FAIL $name at [format %.1f $slack] ps is not a scan_en path (worst hold from $start)"
        incr failed
        continue
    }
    puts [format "eco: %s hold %.1f ps at fast, on %s" $name $slack [$net getName]]
    dict lappend groups [$net getName] [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}
if {$failed} { exit 1 }

# the edit, one delay cell for each driver net
# HB2xp67 (RVT) is the smallest cell whose fast delay at this slew and load, about 46 ps, lifts the worst endpoint of
# 1.2 (-8 ps here) over the margin. HB1xp67 gives about 32 ps and BUFx2 about 28 ps.
set cell HB2xp67_ASAP7_75t_R
set added {}
set nets {}
set moved {}
set index 0
dict for {driver pins} $groups {
    set name eco_hold_$index
    set output eco_hold_net_$index
    if {[$block findInst $name] ne "NULL" || [$block findNet $output] ne "NULL"} { error "eco: $name or $output exists already" }
    lappend added [list $name $cell [list A $driver Y $output]]
    lappend nets $output
    foreach pin $pins { lappend moved [list {*}$pin $driver $output] }
    puts "eco: add $name $cell between $driver and [llength $pins] scan enable pins"
    incr index
}

set edit $results/eco_hold.tcl
if {[info exists ::env(ECO_EDIT)]} { set edit $::env(ECO_EDIT) }
set out [open $edit w]
puts $out "# written by flow/eco_hold_select.tcl from $results/base.odb and $::env(ECO_BASE_SPEF)"
puts $out [list set hold_margin $margin]
puts $out [list set eco_added $added]
puts $out [list set eco_nets $nets]
puts $out [list set eco_moved $moved]
puts $out [list set eco_removed {}]
close $out
puts "eco: [dict size $worst] endpoints under $margin ps, [llength $added] delay cells"
