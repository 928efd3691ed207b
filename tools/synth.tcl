lassign $argv out_dir top sdc
set sources [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7

set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]

# libraries, LVT first so flops and clock buffers are LVT
set libraries {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_[dict get {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} $group].lib*]
    }
}
lappend libraries $platform/lib/NLDM/fakeram7_256x32.lib $platform/lib/NLDM/fakeram7_128x64.lib
read_liberty {*}$libraries

# flops and latches stay LVT with the clock gates, DFFHQx4 has no scan twin, and the scan swap after the floorplan brings in SDFH
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_R DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_R DLL*_ASAP7_75t_SL
    DFFHQx4_ASAP7_75t_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x32.lef $platform/lef/fakeram7_128x64.lef
flow_source $platform/setRC.tcl

# the lane count follows the trial runs; LANES overrides the RTL's default for them
set parameters {}
if {[info exists ::env(LANES)]} { lappend parameters -parameter LANES=$::env(LANES) }
read_rtl -top $top {*}$parameters {*}$sources

# registers as written
# the sign-off rtl check pairs registers by name, so none may be merged or dropped for being constant or equal
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# lanes keep their names for the floorplan regions
set_keep_hierarchy thc_lane

read_sdc -read_dir /opt/signoff $sdc

# instantiated clock gates stay, the always-enabled ones too, and so do the reset bypass gates
set clock_gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} { set_dont_touch $clock_gates }
set bypass_gates [get_cells -quiet -hierarchical -filter "ref_name =~ AND2x2_ASAP7_75t_L"]
if {[llength $bypass_gates] != 3} { error "[llength $bypass_gates] reset bypass gates, expected 3" }
set_dont_touch $bypass_gates

synthesize -stages $out_dir/stages
report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
write_register_record -flat $out_dir/synth_registers.tsv
write_netlist -flat -paths $out_dir/synth.v
