set platform $::env(PLATFORM_DIR)
set def $::env(MEASURE_DEF)
source scripts/read_layout.tcl

# the leaf buffer of the named macro's clock pin
set pattern [expr {[info exists ::env(CLOCK_SRAM)] ? $::env(CLOCK_SRAM) : "*"}]
set macro ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [string map {\\ {}} [$inst getName]]]} { set macro $inst; break }
}
if {$macro eq ""} { error "no macro named $pattern" }
set net [[$macro findITerm clk] getNet]
if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} { error "[$macro getName] clk has no driver" }
set buffer [[$net getFirstOutput] getInst]

# a delay cell in its place keeps the names of nets and pins, so the layout's own parasitics still apply
# a macro's own clock gate becomes the weakest gate instead, which has the same pins
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
if {[string match ICG* [[$buffer getMaster] getName]]} { set master [[ord::get_db] findMaster ICGx1_ASAP7_75t_L] }
puts "slow: [$macro getName] clk on [$net getName], [$buffer getName] from [[$buffer getMaster] getName] to [$master getName]"
$buffer swapMaster $master

write_def $::env(BAD_DEF)
