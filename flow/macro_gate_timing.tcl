# macro gate enables at the slow corner
# a gate's clock pin is early by its own delay, so its enable is timed as a group of its own beside the macro's chip enable
set gate_ends [get_pins -quiet -hierarchical *.u_macro_gate.u_icg/ENA]
if {[llength $gate_ends] != 15} { error "[llength $gate_ends] macro gate enables, expected 15" }
set gate_paths [find_timing_paths -path_delay max -to $gate_ends -group_path_count 100 -endpoint_path_count 1 -scenes slow]
if {[llength $gate_paths] != [llength $gate_ends]} { error "[llength $gate_paths] of [llength $gate_ends] macro gate enables timed" }
set gate_worst {}
set gate_total 0.0
foreach path $gate_paths {
    set slack [get_property $path slack]
    if {$gate_worst eq "" || $slack < $gate_worst} { set gate_worst $slack }
    set gate_total [expr {$gate_total + min($slack, 0.0)}]
}
puts [format "timing: %-14s endpoints %6d  worst %8.1f ps  tns %10.1f ps" macro_gates [llength $gate_paths] $gate_worst $gate_total]
report_checks -path_delay max -to $gate_ends -group_path_count 3 -endpoint_path_count 1 -scenes slow -format full \
    > $results/${stage}_macro_gates.rpt
