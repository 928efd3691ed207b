set platform $::env(PLATFORM_DIR)
set def $::env(MEASURE_DEF)
set master [expr {[info exists ::env(MACRO_MASTER)] ? $::env(MACRO_MASTER) : "fakeram7_128x64"}]
set unit [expr {[info exists ::env(MACRO_UNIT)] ? $::env(MACRO_UNIT) : "u_adaptation.u_solver.*"}]
set spef [expr {[info exists ::env(MACRO_SPEF)] ? $::env(MACRO_SPEF) : ""}]
if {$spef eq "" || ![file isfile $spef] || ![file size $spef]} { error "no parasitics in '$spef'" }

foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*] 0]
    }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
source scripts/read_layout.tcl

# macro and unit registers
set macros [get_cells -quiet -hierarchical -filter "ref_name == $master"]
if {![llength $macros]} { error "no instance of $master in $def" }
set unit_registers {}
foreach cell [all_registers -cells] { if {[string match $unit [get_full_name $cell]]} { lappend unit_registers $cell } }
if {![llength $unit_registers]} { error "no registers match $unit" }
puts "macro: [llength $macros] $master, [llength $unit_registers] registers in $unit"

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# the derates of the sign-off, 5% on cells and nets and 10% on the macros, which have only a typical view
# they are set again here so that the figures do not rest on the constraints keeping them
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_*]

# parasitics, with every net on the macros annotated
read_spef $spef
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> missing]} { error "no parasitic annotation report" }
set unannotated {}
foreach line [split $annotation \n] { if {[string match " *" $line]} { dict set unannotated [string trim $line] 1 } }
foreach net [get_nets -of_objects [get_pins -of_objects $macros]] {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {[dict exists $unannotated [get_full_name $pin]]} { error "[get_full_name $pin] has no parasitics in $spef" }
    }
}
puts "macro: SS parasitics from $spef, $missing drivers unannotated, none on the macros"

# worst setup and hold path of a group, which must hold paths in both
# the paths go stale at the next search, so the cells at their ends are kept instead
proc worst {name args} {
    set found {}
    foreach {side check} {max setup min hold} {
        set paths [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 {*}$args]
        if {![llength $paths]} { error "$name has no $check paths" }
        set worst [lindex $paths 0]
        foreach path $paths {
            if {[get_property $path slack] < [get_property $worst slack]} { set worst $path }
        }
        lappend found $check [llength $paths] [get_property $worst slack] \
            [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]
        if {$check eq "setup"} {
            dict set ::starts $name [lsort -unique [lmap path $paths { get_cells -of_objects [get_property $path startpoint] }]]
            dict set ::ends $name [lsort -unique [lmap path $paths { get_cells -of_objects [get_property $path endpoint] }]]
        }
    }
    foreach {check count slack from to} $found {
        puts [format "macro: SS %s %s %+.1f ps over %d ends, from %s to %s" $name $check $slack $count $from $to]
    }
}

proc units_of {cells} {
    lsort -unique [lmap cell $cells { regsub {\.[^.]*$} [get_full_name $cell] {} }]
}

proc data_pins {cells} {
    set pins {}
    foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
        if {[string match */D [get_full_name $pin]]} { lappend pins $pin }
    }
    if {![llength $pins]} { error "no data pins on [llength $cells] registers" }
    return $pins
}

# macro outputs to the registers they load
set outputs [get_pins -of_objects $macros -filter "direction == output"]
worst "macro to read registers" -from $outputs
set read_registers [dict get $ends "macro to read registers"]
puts "macro: SS [llength $read_registers] read registers in [units_of $read_registers]"

worst "read registers to $unit" -from $read_registers -to [data_pins $unit_registers]

# registers driving the macro inputs
set inputs [get_pins -of_objects $macros -filter "direction == input && is_clock == 0"]
worst "write registers to macro" -to $inputs
set write_registers [dict get $starts "write registers to macro"]
puts "macro: SS [llength $write_registers] write registers in [units_of $write_registers]"

worst "$unit to write registers" -from $unit_registers -to [data_pins $write_registers]

# macro gate enables beside the macros' chip enables
# a release with gated macro clocks has one gate for each macro, whose clock pin is early by the gate's own delay
set gates_expected [expr {[info exists ::env(MACRO_CLOCK_GATES)] && $::env(MACRO_CLOCK_GATES) ? 15 : 0}]
set gate_enables [get_pins -quiet -hierarchical *.u_macro_gate.u_icg/ENA]
if {[llength $gate_enables] != $gates_expected} { error "[llength $gate_enables] macro gate enables, expected $gates_expected" }
if {$gates_expected} {
    worst "macro gate enables" -to $gate_enables
    set all_macros [get_cells -hierarchical -filter "ref_name =~ fakeram7_*"]
    worst "macro chip enables" -to [get_pins -of_objects $all_macros -filter "name == ce_in"]
}

puts "macro: SS $def timed"
