set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set_thread_count $::env(NUM_CORES)

# the spliced DEF becomes the database that the last stage starts from
source flow/eco_lefs.tcl
read_def $results/spliced.def
write_db $results/spliced.odb
