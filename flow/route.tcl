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

source flow/fill.tcl

# detailed route
detailed_route -output_drc $results/route_drc.rpt -droute_time_limit 2400
set violations [llength [lsearch -all [split [read [open $results/route_drc.rpt]] \n] "violation type:*"]]
puts "route: $violations router violations"
check_antennas

write_db $results/routed.odb

# parasitics for the repair that follows, after the database is written because extraction drops the router's patches
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/routed.spef
