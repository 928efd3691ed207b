set start_db pdn
source flow/setup.tcl

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# global placement
global_placement -timing_driven -density 0.70

# repair
estimate_parasitics -placement
buffer_ports
repair_design
if {[info exists ::env(POST_REPAIR_TCL)]} { source $::env(POST_REPAIR_TCL) }

# setup repair
repair_timing -setup

# region members
source flow/regions.tcl
set joined [join_lane_regions $block]
puts "placement: $joined repair cells joined a region"

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -scenes slow -format full > $results/place_setup.rpt
report_checks -path_delay min -group_path_count 3 -scenes fast -format full > $results/place_hold.rpt
set worst {}
set total {}
set ends {}
foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -scenes slow] {
    set group [$end path_group_name]
    set slack [sta::time_sta_ui [$end slack]]
    dict set worst $group [expr {[dict exists $worst $group] ? min($slack, [dict get $worst $group]) : $slack}]
    dict set total $group [expr {min($slack, 0.0) + ([dict exists $total $group] ? [dict get $total $group] : 0.0)}]
    dict incr ends $group
}
dict for {group count} $ends {
    puts [format "timing: %-14s endpoints %6d  worst %8.1f ps  tns %10.1f ps" $group $count [dict get $worst $group] [dict get $total $group]]
}
puts [format "timing: %-14s %16s  worst %8.1f ps  tns %10.1f ps" all "" [worst_slack -max] [total_negative_slack -max]]
puts [format "timing: %-14s %16s  worst %8.1f ps  tns %10.1f ps" hold "" [worst_slack -min] [total_negative_slack -min]]

# macro gate enables
if {[info exists ::env(MACRO_CLOCK_GATES)] && $::env(MACRO_CLOCK_GATES)} { set stage place; source flow/macro_gate_timing.tcl }

set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    incr cells
}
puts [format "placement: %d cells, %.1f um2" $cells [expr {$cell_area / [$block getDbUnitsPerMicron] ** 2}]]
report_design_area

write_db $results/placed.odb
write_def $results/placed.def
write_verilog $results/placed.v
