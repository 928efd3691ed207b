set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set corner $::env(VIEWS_CORNER)
set tag [dict get {slow ss fast ff} $corner]

set_thread_count $::env(NUM_CORES)

# one corner alone
# with both corners loaded the fast model took the slow corner's minimum period
define_corners $corner
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_[string toupper $tag]_nldm_[dict get {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} $group].lib*]
    }
}
read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty -corner $corner $platform/lib/NLDM/fakeram7_128x64.lib

read_db $results/final.odb
# the flow's extraction, or the sign-off's where a release names it
set spef $results/final.spef
if {[info exists ::env(VIEWS_SPEF)]} { set spef $::env(VIEWS_SPEF) }
read_spef -corner $corner $spef
source $platform/setRC.tcl

# constraints without the port drivers, which the parent gives
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
puts [format "views: %-5s setup worst %8.1f ps  hold worst %8.1f ps" $corner \
    [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]

set library thc_$tag
if {[info exists ::env(VIEWS_LIBRARY)]} { set library $::env(VIEWS_LIBRARY) }
write_timing_model -corner $corner -library_name $library $results/views-work/$library.lib

# the earliest and latest rising clock arrival at the flip-flops of each clock, which a release can write into the
# view's clock tree paths, since the model writer gives these without the derates
if {[info exists ::env(VIEWS_MEASURE)] && $::env(VIEWS_MEASURE)} {
    foreach clock {clk hclk} {
        set early {}
        set late {}
        foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
            if {[get_property [get_cells -of_objects $pin] is_macro]} continue
            with_output_to_variable text { report_arrival -digits 3 $pin }
            set head "($clock ^) r "
            set at [string first $head $text]
            if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f first last] != 2} {
                error "views: no rising arrival of $clock at [get_full_name $pin]"
            }
            lappend early $first
            lappend late $last
        }
        if {![llength $early]} { error "views: no flip-flops on $clock" }
        puts [format "views: insertion %s min %.3f max %.3f over %d flip-flops" $clock \
            [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] [llength $early]]
    }
}

# the hold slack of each data input against each clock with the parent's port driver on every input and no input
# delay, launched by a virtual copy of the clock, against which a release can calibrate the view's hold checks, since
# the writer times each input net from an ideal source and so counts its wire twice
if {[info exists ::env(VIEWS_MEASURE)] && $::env(VIEWS_MEASURE)} {
    set data_inputs [lmap port [all_inputs] { expr {[get_full_name $port] in {clk hclk} ? [continue] : $port} }]
    set_driving_cell -lib_cell $::env(VIEWS_DRIVER) -pin Y [all_inputs]
    foreach clock {clk hclk} {
        create_clock -name probe_$clock -period [get_property [get_clocks $clock] period]
        set_input_delay 0 -clock probe_$clock -add_delay $data_inputs
    }
    foreach port $data_inputs {
        foreach edge {rise fall} {
            set worst [dict create]
            foreach end [sta::find_timing_paths -${edge}_from $port -path_delay min -group_path_count 100000 -endpoint_path_count 4] {
                if {[$end is_unconstrained]} continue
                set launch [get_name [get_property $end startpoint_clock]]
                set capture [get_name [$end target_clk]]
                if {$launch ne "probe_$capture"} continue
                set slack [get_property $end slack]
                if {![dict exists $worst $capture] || $slack < [dict get $worst $capture]} { dict set worst $capture $slack }
            }
            dict for {capture slack} $worst {
                puts [format "views: hold %s %s %s %.3f" [get_full_name $port] $edge $capture $slack]
            }
        }
    }
}
