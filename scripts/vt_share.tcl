set platform $::env(PLATFORM_DIR)
set def $::env(MEASURE_DEF)
set limit [expr {[info exists ::env(VT_SHARE_LIMIT)] ? $::env(VT_SHARE_LIMIT) : 28}]

source scripts/read_layout.tcl
set um2 [expr {double($dbu) * $dbu}]

# standard cells by threshold
array set count {L 0 R 0 SL 0}
array set area {L 0.0 R 0.0 SL 0.0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {BLOCK CORE_SPACER CORE_WELLTAP}} continue
    if {![string match CORE* [$master getType]]} {
        error "[$inst getName] is a [$master getType] cell ([$master getName]), which the measure does not place in a class"
    }
    if {![regexp {_(L|R|SL)$} [$master getName] -> vt]} {
        error "[$inst getName] is a [$master getName], whose name gives no threshold"
    }
    incr count($vt)
    set area($vt) [expr {$area($vt) + double([$master getWidth]) * [$master getHeight] / $um2}]
}
set cells [expr {$count(L) + $count(R) + $count(SL)}]
set total_area [expr {$area(L) + $area(R) + $area(SL)}]
if {!$cells} { error "$def has no standard cells" }
foreach vt {L R SL} {
    puts [format "vt: %-2s %6d cells (%.1f%%), %8.1f um2 (%.1f%%)" $vt $count($vt) \
        [expr {100.0 * $count($vt) / $cells}] $area($vt) [expr {100 * $area($vt) / $total_area}]]
}

# the limit is on the count, and the area share is for information
set share [expr {100.0 * $count(SL) / $cells}]
set area_share [expr {100 * $area(SL) / $total_area}]
if {$share > $limit} {
    puts [format "vt: FAIL SLVT share %.1f%% of %d standard cells, above the limit of %s%% (%.1f%% by area)" $share $cells $limit $area_share]
    exit 1
}
puts [format "vt: SLVT share %.1f%% of %d standard cells, limit %s%% (%.1f%% by area)" $share $cells $limit $area_share]
