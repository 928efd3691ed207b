set start_db final
if {[info exists ::env(ECO_CHECK_DB)]} { set start_db $::env(ECO_CHECK_DB) }
set read_constraints 0
set ::clock_tree_built 1
source flow/setup.tcl

set block [ord::get_db_block]

# shift timing on the extraction of the layout checked
set spef $results/final.spef
if {[info exists ::env(ECO_CHECK_SPEF)]} { set spef $::env(ECO_CHECK_SPEF) }
read_spef $spef
read_sdc $::env(SDC_FILE)

set edit $results/eco_hold.tcl
if {[info exists ::env(ECO_EDIT)]} { set edit $::env(ECO_EDIT) }
source $edit
set failed 0

# the mended endpoints
set endpoints {}
foreach move $eco_moved {
    lassign $move register pin_name before after
    set inst [$block findInst $register]
    if {$inst eq "NULL"} { error "eco: register $register not found" }
    set iterm [$inst findITerm $pin_name]
    set pin [sta::db_to_sta_pin $iterm]
    set name [get_full_name $pin]
    lappend endpoints $pin
    if {[[$iterm getNet] getName] ne $after} {
        puts "eco: FAIL $name is on [[$iterm getNet] getName], not $after"
        incr failed
    }
    foreach {scene delay} {fast min slow min slow max} {
        set paths [find_timing_paths -to $pin -path_delay $delay -scene $scene]
        if {![llength $paths]} { error "eco: no timed path to $name" }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set start [get_full_name [get_property $path startpoint]]
        set check [expr {$delay eq "min" ? "hold" : "setup"}]
        puts [format "eco: shift %-4s %-5s %s %.1f ps from %s" $scene $check $name $slack $start]
        if {$delay eq "min" && $slack < $hold_margin} {
            puts [format "eco: FAIL %s shift hold %.1f ps at %s, under the margin of %.1f ps" $name $slack $scene $hold_margin]
            incr failed
        }
        if {$delay eq "max" && $slack < 0} {
            puts [format "eco: FAIL %s shift setup %.1f ps at %s" $name $slack $scene]
            incr failed
        }
    }
}
set count [llength $endpoints]
report_checks -path_delay min -to $endpoints -scenes fast -group_path_count $count -endpoint_path_count 1 -format full \
    -fields {slew cap fanout} > $results/${start_db}_shift_hold.rpt
report_checks -path_delay max -to $endpoints -scenes slow -group_path_count $count -endpoint_path_count 1 -format full \
    -fields {slew cap fanout} > $results/${start_db}_shift_setup.rpt

# every other scan enable endpoint
set port [get_ports scan_en]
set paths [find_timing_paths -from $port -path_delay min -scene fast -slack_max $hold_margin -group_path_count 100000 \
    -endpoint_path_count 1]
foreach path $paths {
    puts [format "eco: FAIL scan_en to %s shift hold %.1f ps at fast, under the margin of %.1f ps" \
        [get_full_name [get_property $path endpoint]] [get_property $path slack] $hold_margin]
    incr failed
}
set next [find_timing_paths -from $port -path_delay min -scene fast -group_path_count 1]
if {[llength $next]} {
    puts [format "eco: worst scan_en hold at fast %.1f ps, to %s" [get_property [lindex $next 0] slack] \
        [get_full_name [get_property [lindex $next 0] endpoint]]]
}
foreach scene {slow fast} {
    puts [format "timing: shift %-5s setup worst %8.1f ps  hold worst %8.1f ps, extracted" $scene \
        [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}

# functional timing against the base
# the functional constraints hold the scan enable constant, so its edit must leave every functional slack as it was
proc functional {log} {
    set found [dict create]
    set source [open $log]
    foreach line [split [read $source] \n] {
        if {[regexp {^timing: (slow|fast) +setup worst +(\S+) ps .* hold worst +(\S+) ps .*extracted} $line -> scene setup hold]} {
            dict set found $scene [list $setup $hold]
        }
    }
    close $source
    foreach scene {slow fast} { if {![dict exists $found $scene]} { error "eco: no $scene timing line in $log" } }
    return $found
}
set log $results/eco.log
if {[info exists ::env(ECO_CHECK_LOG)]} { set log $::env(ECO_CHECK_LOG) }
set before [functional $::env(ECO_BASE_LOG)]
set after [functional $log]
foreach scene {slow fast} {
    lassign [dict get $before $scene] setup_before hold_before
    lassign [dict get $after $scene] setup_after hold_after
    puts [format "eco: functional %-5s setup %8.1f ps (base %8.1f ps)  hold %8.1f ps (base %8.1f ps)" $scene \
        $setup_after $setup_before $hold_after $hold_before]
    foreach {check now base} [list setup $setup_after $setup_before hold $hold_after $hold_before] {
        if {$now < $base} {
            puts "eco: FAIL functional $scene $check $now ps, worse than $base ps of the base"
            incr failed
        }
    }
}

if {$failed} {
    puts "eco: FAIL $failed findings"
    exit 1
}
puts "eco: shift hold of the scan enable mended, functional timing kept"
