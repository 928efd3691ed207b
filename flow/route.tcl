set start_db grt
set ::clock_tree_built 1
source flow/setup.tcl

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# detailed route only from a global route that is close to setup
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
set setup [worst_slack -max -scene slow]
if {$setup < -20.0} {
    puts "route: setup at global route is $setup ps, so detailed routing is not run"
    exit 1
}

# fill
# every row is filled ahead of detailed routing, so the router sees the fill's rails
# each threshold flavour has its own fill, so that the implant layers stay continuous beside its cells
set fillers {}
foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fillers ${cell}_ASAP7_75t_$vt }
}
filler_placement $fillers
global_connect
check_placement -verbose

# detailed route
detailed_route -output_drc $results/route_drc.rpt -droute_time_limit 2400
set violations [llength [lsearch -all [split [read [open $results/route_drc.rpt]] \n] "violation type:*"]]
puts "route: $violations router violations"
check_antennas

# the final database and DEF come before extraction, which drops the patches of the router
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# timing on extracted parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
read_sdc $::env(SDC_FILE)
report_checks -path_delay max -group_path_count 10 -scenes slow -format full > $results/route_setup.rpt
report_checks -path_delay min -group_path_count 10 -scenes fast -format full > $results/route_hold.rpt
foreach scene {slow fast} {
    puts [format "timing: %-5s setup worst %8.1f ps  tns %10.1f ps  hold worst %8.1f ps  tns %10.1f ps, extracted" $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
report_design_area
