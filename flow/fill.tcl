# fill
# every row is filled ahead of detailed routing, so the router sees the fill's rails
# each threshold flavour has its own fill, so that the implant layers stay continuous beside its cells
set fillers {}
foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fillers ${cell}_ASAP7_75t_$vt }
}
filler_placement $fillers
global_connect
check_placement -verbose
