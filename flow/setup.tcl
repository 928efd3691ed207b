set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)

set_thread_count $::env(NUM_CORES)

# corners
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_[dict get {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} $group].lib*]
        }
    }
    # the srams have one typical view, read at both corners
    read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x32.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeram7_128x64.lib
}

# layout views and netlist
if {[info exists start_db]} {
    read_db $results/$start_db.odb
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    read_lef $platform/lef/fakeram7_256x32.lef
    read_lef $platform/lef/fakeram7_128x64.lef
    read_verilog $results/synth.v
    link_design $::env(DESIGN_NAME)
}

if {![info exists read_constraints] || $read_constraints} { read_sdc $::env(SDC_FILE) }
source $platform/setRC.tcl

# the platform bars the fractional drives to ease routing, DFFHQx4 has no scan twin, and sequential cells stay LVT
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*
    DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL
    DHL*_ASAP7_75t_R DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_R DLL*_ASAP7_75t_SL}
