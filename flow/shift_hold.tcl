set start_db grt
set read_constraints 0
set ::clock_tree_built 1
source flow/setup.tcl

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# shift timing on the global routes
# the parasitics come before the constraints, which take the tester's clock reference from the clock arrivals
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)

# scan enable endpoints under the margin at the fast corner
# the functional constraints hold the scan enable off, so the flow's own hold repair never sees these paths; the margin
# is the one that the hold ECO of release 1.2.1 took on extraction
set margin 25.0
set port [get_ports scan_en]
set groups [dict create]
set failed 0
foreach path [find_timing_paths -from $port -path_delay min -scene fast -slack_max $margin \
        -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set start [get_full_name [get_property [lindex [find_timing_paths -to $pin -path_delay min -scene fast] 0] startpoint]]
    if {$start ne "scan_en"} {
        puts "shift: FAIL $name has its worst hold from $start, not scan_en"
        incr failed
        continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    puts [format "shift: %s hold %.1f ps at fast, on %s" $name [get_property $path slack] [$net getName]]
    dict lappend groups [$net getName] $name
}
if {$failed} { exit 1 }

# one delay cell in front of the endpoints of each driver net
global_route -start_incremental
set index 0
dict for {net pins} $groups {
    insert_buffer -buffer_cell HB2xp67_ASAP7_75t_R -load_pins [get_pins $pins] -buffer_name shift_hold_$index \
        -net_name shift_hold_net_$index
    incr index
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts [format "shift: %d delay cells, scan_en hold worst %.1f ps at fast, shift hold worst %.1f ps at fast" $index \
    [get_property [lindex [find_timing_paths -from $port -path_delay min -scene fast] 0] slack] [worst_slack -min -scene fast]]

write_db $results/grt.odb
