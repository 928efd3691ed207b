set start_db final
set ::clock_tree_built 1
source flow/setup.tcl

# constraints as the final session resolves them
read_spef $results/final.spef
read_sdc $::env(SDC_FILE)
write_sdc -digits 4 $results/views-work/thc.sdc
