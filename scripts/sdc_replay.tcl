set platform $::env(PLATFORM_DIR)
set tag [string toupper $::env(REPLAY_CORNER)]

set_thread_count $::env(NUM_CORES)

# the kit's own views of the corner
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_[dict get {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} $group].lib*]
    }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib

# netlist, constraints and parasitics, as a parent reads them
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_verilog $::env(REPLAY_NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(REPLAY_SDC)
read_spef $::env(REPLAY_SPEF)

# a port or pin whose net reaches nothing else
proc idle {name} {
    if {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
        return [expr {$net in {"" NULL} || ![llength [get_pins -quiet -of_objects $net]]}]
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    expr {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1}
}

# a report's text, which the timer writes past the Tcl channels
proc report_text {command} {
    set path $::env(REPLAY_OUT).txt
    uplevel 1 [concat $command [list > $path]]
    set file [open $path]
    set text [read $file]
    close $file
    file delete $path
    return $text
}

# fill, decap and tap cells have no timing view, and every other cell must have one
foreach instance [get_cells *] {
    if {[get_property $instance liberty_cell] eq "" && [llength [get_pins -quiet -of_objects $instance]]} {
        error "[get_full_name $instance] has no timing view at $tag"
    }
}

set facts [open $::env(REPLAY_OUT) w]

# parasitics of every net that connects something
set annotation [report_text {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} { error "no count in report_parasitic_annotation" }
foreach line [split $annotation \n] {
    if {[regexp {^\s+(\S+)$} $line -> pin] && ![idle $pin]} { puts $facts "unannotated\t$pin" }
}

# worst path of every endpoint in each path group
foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
        puts $facts [join [list slack $side [$end check_role] [format %.4f [expr {[$end slack] * 1e12}]] \
            [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]]] \t]
    }
}

# endpoints that no check reaches, but for unused inputs and outputs
set unconstrained [report_text {check_setup -verbose -unconstrained_endpoints}]
set count 0
if {[string match "*unconstrained endpoint*" $unconstrained] && ![regexp {There (?:is|are) (\d+) unconstrained endpoints?} $unconstrained -> count]} {
    error "no count in check_setup"
}
set listed 0
foreach line [split $unconstrained \n] {
    if {![regexp {^\s+(\S+)$} $line -> pin]} continue
    incr listed
    puts $facts "[expr {[idle $pin] ? {idle} : {unconstrained}}]\t$pin"
}
if {$listed != $count} { error "check_setup counts $count unconstrained endpoints and lists $listed" }

puts $facts end
close $facts
