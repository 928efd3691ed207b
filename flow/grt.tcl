set start_db cts
set ::clock_tree_built 1
source flow/setup.tcl
source flow/regions.tcl

set block [ord::get_db_block]

# global route
# M1 is left to pin access, as in placement
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3 0.3
# the first route overflowed on M6 at the mouths under the macro band, so M6 keeps more of its tracks
set_global_routing_layer_adjustment M4-M5 0.15
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.15
global_route -congestion_report_file $results/congestion.rpt -verbose

# repair on global routes
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
global_route -start_incremental
repair_design -slew_margin 10
if {[info exists ::env(POST_REPAIR_TCL)]} { source $::env(POST_REPAIR_TCL) }
# the scan enable and test mode trees sit under case analysis, where the timer gives their nets no slew, so the case is
# lifted while they are repaired
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10
read_sdc $::env(SDC_FILE)
repair_timing -setup
repair_timing -hold -hold_margin 5
puts "grt: [join_lane_regions $block] repair cells joined a region"
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# antennas
# the kit's technology file has no antenna rules, so this check stands for the stage and finds nothing to repair
check_antennas

# timing at global route
report_checks -path_delay max -group_path_count 10 -scenes slow -format full > $results/grt_setup.rpt
report_checks -path_delay min -group_path_count 10 -scenes fast -format full > $results/grt_hold.rpt
foreach scene {slow fast} {
    puts [format "timing: %-5s setup worst %8.1f ps  tns %10.1f ps  hold worst %8.1f ps  tns %10.1f ps" $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}

# macro gate enables
if {[info exists ::env(MACRO_CLOCK_GATES)] && $::env(MACRO_CLOCK_GATES)} { set stage grt; source flow/macro_gate_timing.tcl }

report_design_area

write_db $results/grt.odb
