set start_db spliced
set ::clock_tree_built 1
source flow/setup.tcl

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# the spliced wiring, checked whole
drt::check_drc -output_file $results/eco_drc.rpt
set violations [llength [lsearch -all [split [read [open $results/eco_drc.rpt]] \n] "violation type:*"]]
puts "route: $violations router violations"
check_antennas

write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# timing on the new extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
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

# the new paths alone
# the delay cells of a hold edit sit on the scan enable, which the functional constraints hold constant, so
# ECO_NEW_PATHS=0 leaves their paths to the timing in shift mode
if {![info exists ::env(ECO_NEW_PATHS)] || $::env(ECO_NEW_PATHS)} {
    set pins [get_pins {eco_*/Y eco_*/A*}]
    foreach scene {slow fast} {
        set setup [find_timing_paths -through $pins -path_delay max -scene $scene -group_path_count 1]
        set hold [find_timing_paths -through $pins -path_delay min -scene $scene -group_path_count 1]
        if {![llength $setup] || ![llength $hold]} { error "eco: no timed path through the new cells" }
        puts [format "eco: %-5s new paths setup %8.1f ps  hold %8.1f ps, extracted" $scene \
            [get_property [lindex $setup 0] slack] [get_property [lindex $hold 0] slack]]
    }
    report_checks -path_delay max -through $pins -scenes slow -format full > $results/eco_new_setup.rpt
    report_checks -path_delay min -through $pins -scenes fast -format full > $results/eco_new_hold.rpt
}
report_design_area
