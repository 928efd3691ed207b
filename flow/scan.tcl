set start_db floorplan
# the swap replaces the flops that the path groups name, so the constraints wait for the next stage
set read_constraints 0
source flow/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# scan flop swap
# SE goes to scan_en now, so that the netlist keeps its function with scan_en at 0; SI waits for the chain stitching
set scan_en [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach pin {D CLK QN} { lappend nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $scan_en
    if {$group ne "NULL"} { $group addInst $scan_inst }
    incr swapped
}
puts "scan: $swapped flops swapped to SDFH"

write_db $results/scan.odb
write_def $results/scan.def
