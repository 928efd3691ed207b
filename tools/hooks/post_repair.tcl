# scan_en and test_mode sit under case analysis, which repair_design passes over, so buffer their trees here
repair_design -case_ports -slew_margin 10
