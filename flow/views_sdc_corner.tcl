set platform $::env(PLATFORM_DIR)
set tag [string toupper $::env(VIEWS_CORNER)]

set_thread_count $::env(NUM_CORES)

# this corner alone
# the reset bounds take the mean clock arrival, which with several corners loaded would be the slow one's
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_[dict get {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} $group].lib*]
    }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib

# routed layout, as DEF
set def $::env(VIEWS_DEF)
source scripts/read_layout.tcl

# fill, decap and tap cells have no timing view, and every other cell must have one
foreach instance [get_cells *] {
    if {[get_property $instance liberty_cell] eq "" && [llength [get_pins -quiet -of_objects $instance]]} {
        error "[get_full_name $instance] has no timing view at $tag"
    }
}

# the sign-off's parasitics, read before the constraints so that the mean clock arrival sees them
read_spef $::env(VIEWS_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} { set_propagated_clock $clock }
}
puts [format "views: %s %s setup worst %.1f ps, hold worst %.1f ps" $tag [file tail $::env(VIEWS_SDC)] \
    [worst_slack -max] [worst_slack -min]]

write_sdc -no_timestamp -digits 4 $::env(VIEWS_SDC_OUT)
