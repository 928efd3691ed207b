set start_db routed
set ::clock_tree_built 1
source flow/setup.tcl

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# timing on the routed layout's extracted parasitics
read_spef $results/routed.spef
read_sdc $::env(SDC_FILE)
foreach scene {slow fast} {
    puts [format "eco: before %-5s setup worst %8.1f ps  hold worst %8.1f ps" $scene \
        [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}

# repair
# the estimates of global routing read slews and hold short of extraction, so the last misses are mended here
set places [dict create]
foreach inst [$block getInsts] { dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]] }
remove_fillers
global_route -start_incremental
# the scan enable and test mode trees sit under case analysis, where the timer gives their nets no slew, so the case is
# lifted while they are repaired
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 25
read_sdc $::env(SDC_FILE)
repair_timing -hold -hold_margin 8
detailed_placement

# nets whose cells are new, moved or resized lose their wires, and the router lays them again
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

# fill and route
source flow/fill.tcl
detailed_route -output_drc $results/eco_drc.rpt -droute_time_limit 2400
set violations [llength [lsearch -all [split [read [open $results/eco_drc.rpt]] \n] "violation type:*"]]
puts "route: $violations router violations"
check_antennas

# the final database and DEF come before extraction, which drops the patches of the router
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
# timing keeps the parasitics read earlier until the new extraction is read back
read_spef $results/final.spef
read_sdc $::env(SDC_FILE)
report_checks -path_delay max -group_path_count 10 -scenes slow -format full > $results/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -scenes fast -format full > $results/final_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $results/final_electrical.rpt
foreach scene {slow fast} {
    puts [format "timing: %-5s setup worst %8.1f ps  tns %10.1f ps  hold worst %8.1f ps  tns %10.1f ps, extracted" $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}

# macro gate enables
if {[info exists ::env(MACRO_CLOCK_GATES)] && $::env(MACRO_CLOCK_GATES)} { set stage eco; source flow/macro_gate_timing.tcl }

report_design_area
