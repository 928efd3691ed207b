set platform $::env(PLATFORM_DIR)
set def $::env(MEASURE_DEF)
set spef [expr {[info exists ::env(MACRO_SPEF)] ? $::env(MACRO_SPEF) : ""}]
if {$spef eq "" || ![file isfile $spef] || ![file size $spef]} { error "no parasitics in '$spef'" }

foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_2*.lib*] 0]
    }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
source scripts/read_layout.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# the sign-off's derates, as in macro_timing.tcl
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_*]
read_spef $spef

# hold at every macro input but the clock
set macros [get_cells -hierarchical -filter "ref_name =~ fakeram7_*"]
if {[llength $macros] != 15} { error "[llength $macros] macros in $def" }
set inputs [get_pins -of_objects $macros -filter "direction == input && is_clock == 0"]
set paths [find_timing_paths -path_delay min -to $inputs -group_path_count 100000 -endpoint_path_count 1]
if {![llength $paths]} { error "no hold paths to the macro inputs" }
set worst [lindex $paths 0]
foreach path $paths { if {[get_property $path slack] < [get_property $worst slack]} { set worst $path } }
puts [format "macro: FF macro inputs hold %+.1f ps over %d ends, from %s to %s" [get_property $worst slack] [llength $paths] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
