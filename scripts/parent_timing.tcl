set platform $::env(PLATFORM_DIR)
set work $::env(PARENT_WORK)
set kind $::env(PARENT_KIND)
set mode $::env(PARENT_MODE)
set tag $::env(PARENT_CORNER)
set views $::env(PARENT_VIEWS)
set corner [string toupper $tag]

set_thread_count $::env(NUM_CORES)

# kit views of one corner
foreach lef [concat [glob $platform/lef/asap7_tech_1x_*.lef] [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] \
    [glob $platform/lef/fakeram7_*.lef]] {
    read_lef $lef
}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set date [dict get {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} $group]
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
    }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib

# the block as its Liberty view, or flat from its netlist and the sign-off's parasitics
if {$kind eq "liberty"} {
    read_lef $views/thc.lef
    read_liberty $::env(PARENT_LIBERTY)
    read_verilog $work/parent.v
    link_design thc_parent
} else {
    # the parent holds nothing but wires from its ports to the block's pins, so the flat run times the block's netlist
    # as the top, which keeps the extracted networks of the pin nets whole
    read_verilog $views/thc.v
    link_design thc
    read_spef $::env(PARENT_SPEF)
}

set ::clock_tree_built 1
read_sdc $work/parent_${mode}_${tag}.sdc
# the flat block takes its own derates and the exceptions that remove its checks, which the Liberty view carries
if {$kind eq "flat"} { read_sdc $work/block_${mode}_${tag}.sdc }

set out [open $work/checks_${kind}_${mode}_${tag}.tsv w]
proc role_name {end} {
    if {[$end is_output_delay]} { return [expr {[$end min_max] eq "max" ? "output_setup" : "output_hold"}] }
    if {[$end is_path_delay]} { return "path_delay" }
    return [string map {" " _} [$end check_role]]
}

# the worst check per block pin, clock, kind and edge
set clocks [list [get_ports clk] [get_ports hclk]]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {clk hclk}} continue
    set direction [get_property $port direction]
    foreach edge {rise fall} {
        foreach delay {max min} {
            if {$direction eq "input"} {
                set ends [sta::find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1000000 \
                    -endpoint_path_count 4]
            } else {
                set ends [sta::find_timing_paths -${edge}_to $port -path_delay $delay -group_path_count 1000000 \
                    -endpoint_path_count 4]
            }
            set worst [dict create]
            foreach end $ends {
                if {[$end is_unconstrained]} continue
                set clock [get_name [$end target_clk]]
                if {$direction ne "input"} { set clock [get_name [get_property $end startpoint_clock]] }
                set key [list [role_name $end] $clock]
                set slack [get_property $end slack]
                if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
                    dict set worst $key [list $slack [get_full_name [get_property $end endpoint]]]
                }
            }
            dict for {key value} $worst {
                lassign $key role clock
                lassign $value slack endpoint
                puts $out [join [list check $name $clock $role $edge $delay [format %.3f $slack] $endpoint] \t]
            }
        }
    }
}

# clock arrival at the registers, and the insertion that the Liberty view states
# each register's rising edge, early and late, as report_arrival gives it
proc rising_arrival {pin clock} {
    sta::redirect_string_begin
    report_arrival -digits 3 $pin
    set text [sta::redirect_string_end]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no rising arrival of $clock at [get_full_name $pin]"
    }
    return [list $early $late]
}
if {$kind eq "liberty"} {
    foreach clock {clk hclk} {
        set pin [get_pins u_thc/$clock]
        lassign [rising_arrival $pin $clock] early late
        puts $out [join [list pin $clock [format %.3f $early] [format %.3f $late] [format %.3f [get_property $pin slew_max]]] \t]
    }
} else {
    source /opt/signoff/sdc.tcl
    foreach clock {clk hclk} {
        foreach group {flops gates} {
            set pins {}
            foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
                set cell [get_cells -of_objects $pin]
                set macro [get_property $cell is_macro]
                if {($group eq "macros") != $macro} continue
                if {$group eq "gates"} continue
                lappend pins $pin
            }
            if {$group eq "gates"} {
                set pins [get_pins -quiet -hierarchical */CLK -filter "lib_pin_name == CLK"]
                set pins [lmap pin $pins { expr {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]] ? $pin : [continue]} }]
            }
            set early {}
            set late {}
            foreach pin $pins {
                if {[catch {rising_arrival $pin $clock} times]} continue
                lappend early [lindex $times 0]
                lappend late [lindex $times 1]
            }
            if {![llength $early]} continue
            puts $out [join [list arrival $clock $group min [format %.3f [tcl::mathfunc::min {*}$early]] [llength $early]] \t]
            puts $out [join [list arrival $clock $group max [format %.3f [tcl::mathfunc::max {*}$late]] [llength $late]] \t]
        }
        puts $out [join [list mean $clock [format %.3f [mean_clock_arrival $clock]]] \t]
    }
}
close $out

# the parent's own timing with the notes' exceptions on top
read_sdc $work/parent_exceptions_${mode}_${tag}.sdc
puts [format "parent: %-7s %-5s %s setup %8.1f ps  hold %8.1f ps" $kind $mode $corner \
    [worst_slack -max] [worst_slack -min]]
