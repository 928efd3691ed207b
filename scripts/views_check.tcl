lassign $argv views def
set outputs {rx0_out_valid clk hreadyout hclk}
set failed 0

proc report {ok text} {
    if {$ok} { puts "PASS $text" } else { puts "FAIL $text"; set ::failed 1 }
}

proc slurp {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# the group that opens at the first brace after start, braces included
proc group {text start} {
    set open [string first "\{" $text $start]
    if {$open < 0} { return "" }
    set depth 0
    for {set at $open} {$at < [string length $text]} {incr at} {
        switch -- [string index $text $at] {
            "\{" { incr depth }
            "\}" { if {[incr depth -1] == 0} { return [string range $text $open $at] } }
        }
    }
    return ""
}

# first entry of the late clock-to-output tables of one output, as {rise fall}
proc clock_to_output {lib pin clock} {
    set at [string first "pin(\"$pin\")" $lib]
    if {$at < 0} { return {} }
    set body [group $lib $at]
    set found {}
    set from 0
    while {[set at [string first "timing()" $body $from]] >= 0} {
        set arc [group $body $at]
        set from [expr {$at + [string length $arc]}]
        if {![string match "*related_pin : \"$clock\";*" $arc] || ![string match "*timing_type : rising_edge;*" $arc]} continue
        # the early times stand in the groups with an sdf_cond
        if {[string match "*sdf_cond*" $arc]} continue
        if {[regexp {cell_rise\([^)]*\) \{\s*values\("([-0-9.]+)} $arc -> rise] &&
            [regexp {cell_fall\([^)]*\) \{\s*values\("([-0-9.]+)} $arc -> fall]} {
            set found [list $rise $fall]
        }
    }
    return $found
}

# every view there and not empty
set view_files {thc.gds thc.v thc.spef thc.sdc thc.lef thc_ss.lib thc_ff.lib}
if {[info exists ::env(VIEWS_CHECK_FILES)]} { set view_files $::env(VIEWS_CHECK_FILES) }
foreach view $view_files {
    set path [file join $views $view]
    report [expr {[file exists $path] && [file size $path] > 0}] "$view present and not empty"
}

# outline and pins of the def
set units 0
set die {}
set def_pins {}
set in_pins 0
set file [open $def]
while {[gets $file line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} continue
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
        set die [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
        continue
    }
    if {[string match "PINS *" $line]} { set in_pins 1; continue }
    if {[string match "END PINS*" $line]} break
    if {!$in_pins} continue
    if {[regexp {^\s*- (\S+) \+ NET} $line -> pin]} { dict set def_pins $pin "" }
    if {[info exists pin] && [dict get $def_pins $pin] eq "" && [regexp {\+ LAYER (\S+)} $line -> layer]} { dict set def_pins $pin $layer }
}
close $file
if {!$units || ![llength $die] || ![dict size $def_pins]} { error "no outline or pins in $def" }

# abstract against the def
set lef_path [file join $views thc.lef]
if {[file exists $lef_path]} {
    set lef [slurp $lef_path]
    if {[regexp {\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $lef -> width height]} {
        set die_width [expr {[lindex $die 0] / double($units)}]
        set die_height [expr {[lindex $die 1] / double($units)}]
        report [expr {abs($width - $die_width) < 0.0005 && abs($height - $die_height) < 0.0005}] \
            "LEF size $width x $height um, DEF die $die_width x $die_height um"
    } else {
        report 0 "LEF has a size"
    }
    set missing {}
    set moved {}
    dict for {pin layer} $def_pins {
        regsub -all {[^A-Za-z0-9_]} $pin {\\&} name
        if {![regexp "\n  PIN $name\n(.*?)\n  END $name\n" $lef -> body]} {
            lappend missing $pin
        } elseif {![regexp {LAYER (\S+) ;} $body -> lef_layer] || $lef_layer ne $layer} {
            lappend moved $pin
        }
    }
    foreach pin $missing { report 0 "pin $pin of the DEF missing from the LEF" }
    foreach pin $moved { report 0 "pin $pin on another layer than in the DEF" }
    set placed [expr {[dict size $def_pins] - [llength $missing] - [llength $moved]}]
    report [expr {$placed == [dict size $def_pins]}] "$placed of [dict size $def_pins] DEF pins in the LEF on their layers"
    foreach {pin use} {VDD POWER VSS GROUND} {
        report [regexp "\n  PIN $pin\n\[^\n\]*\n    USE $use ;\n    PORT\n      LAYER M9 ;" $lef] "$pin a $use pin on M9"
    }
}

# clock-to-output at the fast corner below the slow one
set ss_path [file join $views thc_ss.lib]
set ff_path [file join $views thc_ff.lib]
if {[file exists $ss_path] && [file exists $ff_path]} {
    set ss [slurp $ss_path]
    set ff [slurp $ff_path]
    foreach {pin clock} $outputs {
        set slow [clock_to_output $ss $pin $clock]
        set fast [clock_to_output $ff $pin $clock]
        if {![llength $slow] || ![llength $fast]} {
            report 0 "$clock to $pin arc in both Liberty views"
            continue
        }
        lassign $slow slow_rise slow_fall
        lassign $fast fast_rise fast_fall
        report [expr {$fast_rise < $slow_rise && $fast_fall < $slow_fall}] \
            "$clock to $pin rise $fast_rise ps at FF, $slow_rise ps at SS, fall $fast_fall ps at FF, $slow_fall ps at SS"
    }
}

exit $failed
