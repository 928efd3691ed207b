set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set corner $::env(CLOCK_CORNER)
set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "cts"}]

foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*] 0]
    }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $results/$stage.def

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
worst_slack -max

# late arrival of the rising edge at each register clock pin
proc arrivals {pins} {
    set found {}
    foreach pin $pins {
        if {[get_property [get_cells -of_objects $pin] is_macro]} continue
        set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
        if {$path eq "NULL"} { error "no clock arrival at [get_full_name $pin]" }
        dict set found [get_full_name $pin] [sta::time_sta_ui [$path arrival]]
    }
    if {![dict size $found]} { error "no register clock pins" }
    return $found
}

proc spread {found} {
    set times [dict values $found]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    list [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]
}

set clock_pins [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins]
lassign [spread [arrivals $clock_pins]] early mean late
puts [format "clock: %s clk registers %d insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
    $corner [llength $clock_pins] $early $late $mean [expr {$late - $early}]]

# port registers
set port_pins {}
foreach path [find_timing_paths -from [get_ports {tx_* rx*_in_*}] -group_path_count 100000 -endpoint_path_count 1] {
    set cell [get_cells -of_objects [$path pin]]
    lappend port_pins [get_pins -of_objects $cell -filter "is_clock == 1"]
}
# an output register is found through the port buffers
foreach port [get_ports {rx*_out_*}] {
    set net [get_nets [get_full_name $port]]
    for {set depth 0} {$depth < 4} {incr depth} {
        set cell [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
        set clock [get_pins -quiet -of_objects $cell -filter "is_clock == 1"]
        if {[llength $clock]} { lappend port_pins $clock; break }
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        if {[llength $inputs] != 1} { error "[get_full_name $port] is driven by [get_full_name $cell], which is no buffer or register" }
        set net [get_nets -of_objects $inputs]
    }
}
set port_arrivals [arrivals $port_pins]
lassign [spread $port_arrivals] early mean late
puts [format "clock: %s port registers %d around %.1f ps, from %+.1f to %+.1f ps" \
    $corner [dict size $port_arrivals] $mean [expr {$early - $mean}] [expr {$late - $mean}]]
