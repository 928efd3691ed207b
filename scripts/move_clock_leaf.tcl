set platform $::env(PLATFORM_DIR)

set def $::env(MEASURE_DEF)
source scripts/read_layout.tcl

# the buffer that clocks the most of the named flops
set pattern [expr {[info exists ::env(CLOCK_LEAF_FLOPS)] ? $::env(CLOCK_LEAF_FLOPS) : "*"}]
set leaf ""
set most 0
foreach net [$block getNets] {
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]] &&
                   [string match $pattern [[$iterm getInst] getName]]} {
            incr sinks
        }
    }
    if {$driver ne "" && $sinks > $most && [string match BUF* [[$driver getMaster] getName]]} {
        set leaf $driver
        set most $sinks
    }
}
if {$leaf eq ""} { error "no buffer clocks flops named $pattern" }

# mirror it through the core centre, far from its flops
set core [$block getCoreArea]
set box [$leaf getBBox]
set x [expr {[$core xMin] + [$core xMax] - [$box xMax]}]
set y [expr {[$core yMin] + [$core yMax] - [$box yMax]}]
puts [format "move: %s (%s, %d flops) from (%.2f, %.2f) to (%.2f, %.2f) um" \
    [$leaf getName] [[$leaf getMaster] getName] $most \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
$leaf setLocation $x $y

write_def $::env(BAD_DEF)
