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
read_spef -corner $corner $results/final.spef
source $platform/setRC.tcl

# constraints without the port drivers, which the parent gives
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
puts [format "views: %-5s setup worst %8.1f ps  hold worst %8.1f ps" $corner \
    [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]

write_timing_model -corner $corner -library_name thc_$tag $results/views-work/thc_$tag.lib
