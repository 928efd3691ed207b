set platform $::env(PLATFORM_DIR)
set def $::env(MEASURE_DEF)
set limit [expr {[info exists ::env(UTILIZATION_LIMIT)] ? $::env(UTILIZATION_LIMIT) : 80}]

source scripts/read_layout.tcl
set um2 [expr {double($dbu) * $dbu}]

# core from the rows
set rows [$block getRows]
if {![llength $rows]} { error "$def has no rows, so the core is unknown" }
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $um2}]
if {$core_area <= 0} { error "$def has an empty core" }
puts [format "utilization: core %.2f x %.2f um (%.1f um2) from %d rows" \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area [llength $rows]]

# cell area by class
# the kit gives its fill and decap cells the class CORE SPACER, so that class alone is left out
array set count {cell 0 tap 0 macro 0 spacer 0}
array set area {cell 0.0 tap 0.0 macro 0.0 spacer 0.0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    switch -glob -- [$master getType] {
        BLOCK* { set kind macro }
        CORE_SPACER { set kind spacer }
        CORE_WELLTAP { set kind tap }
        CORE* { set kind cell }
        default { error "[$inst getName] is a [$master getType] cell ([$master getName]), which the measure does not place in a class" }
    }
    incr count($kind)
    set area($kind) [expr {$area($kind) + double([$master getWidth]) * [$master getHeight] / $um2}]
}
puts [format "utilization: standard cells %d (%.1f um2), taps %d (%.1f um2), macros %d (%.1f um2)" \
    $count(cell) $area(cell) $count(tap) $area(tap) $count(macro) $area(macro)]
puts [format "utilization: fill and decap %d (%.1f um2), left out" $count(spacer) $area(spacer)]
if {!$count(cell)} { error "$def has no standard cells" }

set used [expr {$area(cell) + $area(tap) + $area(macro)}]
set utilization [expr {100 * $used / $core_area}]
if {$utilization > $limit} {
    puts [format "utilization: FAIL %.1f%% of the core, above the limit of %s%%" $utilization $limit]
    exit 1
}
puts [format "utilization: %.1f%% of the core, limit %s%%" $utilization $limit]
