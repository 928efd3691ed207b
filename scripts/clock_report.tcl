set platform $::env(PLATFORM_DIR)
set corner $::env(CLOCK_CORNER)
if {[info exists ::env(MEASURE_DEF)]} {
    set def $::env(MEASURE_DEF)
} else {
    set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "cts"}]
    set def $::env(RESULTS_DIR)/$stage.def
}
set insertion_limit [expr {[info exists ::env(CLOCK_INSERTION_LIMIT)] ? $::env(CLOCK_INSERTION_LIMIT) : 380}]
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : 60}]
set port_limit [expr {[info exists ::env(CLOCK_PORT_LIMIT)] ? $::env(CLOCK_PORT_LIMIT) : 25}]
set slew_limit [expr {[info exists ::env(CLOCK_SLEW_LIMIT)] ? $::env(CLOCK_SLEW_LIMIT) : 60}]

# a folder of parasitics holds one file for each corner, and a missing one fails before anything is read
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set spef_dir [expr {[info exists ::env(CLOCK_SPEF_DIR)] ? $::env(CLOCK_SPEF_DIR) : ""}]
if {$spef ne "" && $spef_dir ne ""} { error "both CLOCK_SPEF and CLOCK_SPEF_DIR are set" }
if {$spef_dir ne ""} {
    set spef [file join $spef_dir $corner.spef]
    if {![file isfile $spef] || ![file readable $spef] || ![file size $spef]} { error "no parasitics for $corner in $spef" }
}

foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*] 0]
    }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
source scripts/read_layout.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# parasitics
if {$spef ne ""} {
    read_spef $spef
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> missing]} { error "no parasitic annotation report" }
    set unannotated {}
    foreach line [split $annotation \n] { if {[string match " *" $line]} { dict set unannotated [string trim $line] 1 } }
    if {[dict exists $unannotated clk]} { error "clk has no parasitics in $spef" }
    foreach pin [get_pins -hierarchical -filter "direction == output"] {
        if {[sta::is_clock $pin] && [dict exists $unannotated [get_full_name $pin]]} {
            error "clock driver [get_full_name $pin] has no parasitics in $spef"
        }
    }
    puts "clock: $corner parasitics from $spef, $missing drivers off the clock unannotated"
} else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "clock: $corner parasitics estimated from placement"
}
worst_slack -max

# late arrival of the rising edge of clk at each pin, from the edge at the port
# the worst arrival of either transition is the falling edge, half a period later, so the rise is asked for by name
proc arrivals {pins} {
    set found {}
    foreach pin $pins {
        set name [get_full_name $pin]
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path eq "NULL"} { error "no rising clock arrival at $name" }
        set source [$path start_path]
        if {[get_full_name [$source pin]] ne "clk" || [$source edge] ne "^"} {
            error "$name rises on [get_full_name [$source pin]] [$source edge], not on the rising edge of clk"
        }
        dict set found $name [sta::time_sta_ui [expr {[$path arrival] - [$source arrival]}]]
    }
    if {![dict size $found]} { error "no clock pins to measure" }
    return $found
}

proc spread {found} {
    set times [dict values $found]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    list [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]
}

set failures {}
proc fail {text} { lappend ::failures $text }

# the memory views lack is_macro_cell, so macros are told by their LEF class
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] { if {[$master isBlock]} { lappend macro_masters [$master getName] } }
}
proc is_macro {cell} { expr {[get_property $cell ref_name] in $::macro_masters} }

# flops
set flop_pins {}
foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
    if {![is_macro [get_cells -of_objects $pin]]} { lappend flop_pins $pin }
}
set flop_arrivals [arrivals $flop_pins]
lassign [spread $flop_arrivals] early mean late
set skew [expr {$late - $early}]
set order [lsort -real -stride 2 -index 1 $flop_arrivals]
puts [format "clock: %s flops %d insertion %.1f to %.1f ps, mean %.1f ps" $corner [llength $flop_pins] $early $late $mean]
puts "clock: $corner earliest flop [lindex $order 0], latest [lindex $order end-1]"

# clock gates
set gate_pins {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set pin [get_pins -of_objects $cell -filter "is_clock == 1 && direction == input"]
    if {[llength $pin] != 1} { error "clock gate [get_full_name $cell] has [llength $pin] clock inputs" }
    if {"clk" in [lmap clock [get_property $pin clocks] { get_name $clock }]} { lappend gate_pins $pin }
}
if {![llength $gate_pins]} { error "no clock gates on clk" }
lassign [spread [arrivals $gate_pins]] gate_early gate_mean gate_late
puts [format "clock: %s clock gates %d insertion %.1f to %.1f ps, mean %.1f ps" \
    $corner [llength $gate_pins] $gate_early $gate_late $gate_mean]

# macros
set macro_pins {}
foreach master $macro_masters {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
        foreach pin [get_pins -of_objects $cell -filter "is_clock == 1 && direction == input"] {
            if {"clk" in [lmap clock [get_property $pin clocks] { get_name $clock }]} { lappend macro_pins $pin }
        }
    }
}
if {![llength $macro_pins]} { error "no macro clock pins on clk" }
set macro_arrivals [arrivals $macro_pins]
lassign [spread $macro_arrivals] macro_early macro_mean macro_late
puts [format "clock: %s macros %d insertion %.1f to %.1f ps, mean %.1f ps" \
    $corner [llength $macro_pins] $macro_early $macro_late $macro_mean]
set macro_slews [lmap pin $macro_pins { list [get_full_name $pin] [get_property $pin slew_max] }]
lassign [lindex [lsort -real -decreasing -index 1 $macro_slews] 0] slowest macro_slew
# the macros' clock pin slew is held at the typical corner and reported at the others
if {$corner eq "TT"} {
    puts [format "clock: %s macros slew up to %.1f ps at %s, limit %s ps" $corner $macro_slew $slowest $slew_limit]
    if {$macro_slew > $slew_limit} { fail [format "macro clock slew %.1f ps at %s above %s ps" $macro_slew $slowest $slew_limit] }
} else {
    puts [format "clock: %s macros slew up to %.1f ps at %s" $corner $macro_slew $slowest]
}

# every sink
set sink_arrivals [dict merge $flop_arrivals $macro_arrivals]
lassign [spread $sink_arrivals] sink_early sink_mean sink_late
set sink_skew [expr {$sink_late - $sink_early}]
set order [lsort -real -stride 2 -index 1 $sink_arrivals]
puts [format "clock: %s all sinks %d insertion %.1f to %.1f ps, mean %.1f ps, clock gates %.1f to %.1f ps" \
    $corner [dict size $sink_arrivals] $sink_early $sink_late $sink_mean $gate_early $gate_late]
puts "clock: $corner earliest sink [lindex $order 0], latest [lindex $order end-1]"

# limits
# clock gates sit above the balanced leaves, so they count for insertion and not for skew
set late [expr {max($late, $gate_late)}]
puts [format "clock: %s insertion %.1f ps, limit %s ps" $corner $late $insertion_limit]
puts [format "clock: %s skew %.1f ps over the flops, limit %s ps" $corner $skew $skew_limit]
puts [format "clock: %s insertion %.1f ps and skew %.1f ps over all sinks, limits %s and %s ps" \
    $corner $sink_late $sink_skew $insertion_limit $skew_limit]
if {$late > $insertion_limit} { fail [format "insertion %.1f ps above %s ps" $late $insertion_limit] }
if {$skew > $skew_limit} { fail [format "skew %.1f ps above %s ps" $skew $skew_limit] }
if {$sink_late > $insertion_limit} { fail [format "insertion %.1f ps over all sinks above %s ps" $sink_late $insertion_limit] }
if {$sink_skew > $skew_limit} { fail [format "skew %.1f ps over all sinks above %s ps" $sink_skew $skew_limit] }

# port registers
set inputs [get_ports -quiet {tx_* rx*_in_*}]
set outputs [get_ports -quiet {rx*_out_*}]
if {![llength $inputs] || ![llength $outputs]} { error "no sample ports" }
set port_pins {}
foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    if {[get_property $end is_port]} { error "[get_full_name $end] has a path from port [get_full_name [get_property $path startpoint]]" }
    set cell [get_cells -of_objects $end]
    if {[is_macro $cell]} continue
    lappend port_pins [get_pins -of_objects $cell -filter "is_clock == 1"]
}
foreach path [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} { error "[get_full_name [get_property $path endpoint]] has a path from port [get_full_name $start]" }
    lappend port_pins [get_pins -of_objects [get_cells -of_objects $start] -filter "is_clock == 1"]
}
set port_arrivals [arrivals $port_pins]
lassign [spread $port_arrivals] port_early port_mean port_late
puts [format "clock: %s port registers %d around %.1f ps, from %+.1f to %+.1f ps (limit %s)" \
    $corner [dict size $port_arrivals] $port_mean [expr {$port_early - $port_mean}] [expr {$port_late - $port_mean}] $port_limit]
set outliers [dict filter $port_arrivals script {name time} { expr {abs($time - $port_mean) > $port_limit} }]
if {[dict size $outliers]} {
    set worst [lindex [lsort -real -decreasing -stride 2 -index 1 [dict map {name time} $outliers { expr {abs($time - $port_mean)} }]] 0]
    set time [dict get $outliers $worst]
    fail [format "port registers %d more than %s ps from the mean, worst %s at %.1f ps (%+.1f)" \
        [dict size $outliers] $port_limit $worst $time [expr {$time - $port_mean}]]
}

# a report that is not judged prints what is over its limits and passes
if {[info exists ::env(CLOCK_JUDGE)] && $::env(CLOCK_JUDGE) eq "0"} {
    foreach text [lrange $failures 0 19] { puts "clock: $corner over the limits, $text" }
    puts "clock: $corner $def reported, [llength $failures] figures over the limits, not judged"
    exit 0
}
if {[llength $failures]} {
    foreach text [lrange $failures 0 19] { puts "clock: $corner FAIL $text" }
    puts "clock: $corner [llength $failures] failures in $def"
    exit 1
}
puts "clock: $corner $def meets the clock limits"
