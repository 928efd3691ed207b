# scan shift of release 1.2.1 and later: as the shift constraints of the earlier releases, but with the scan enable
# timed as a tester input on clk instead of held on, so that its path to every scan flip-flop and clock gate test
# enable is checked
# the releases before 1.2.1 are signed off with the shift constraints that hold it on

# clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 120 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# shift mode
# the tester holds both resets off while it shifts
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports hresetn]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the sram views are typical only, so they carry twice the cell derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7*]

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# tester ports on clk
# the scan enable is a tester input like the scan data, with the shift budget
# scan chains 0 to 15 hold the clk flops and chain 16 the hclk flops
set outside [at_mean_arrival clk]
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend clk_scan_in "scan_in\[$chain\]"
    lappend clk_scan_out "scan_out\[$chain\]"
}
set tester_inputs [get_ports [list tx_* rx*_in_* scan_en test_mode rst_n {*}$clk_scan_in]]
set_input_delay {*}$outside -max 3000 $tester_inputs
set_input_delay {*}$outside -min 0 $tester_inputs

set tester_outputs [get_ports [list rx*_out_* {*}$clk_scan_out]]
set_output_delay {*}$outside -max 3000 $tester_outputs
set_output_delay {*}$outside -min 0 $tester_outputs

# tester ports on hclk
set fabric [at_mean_arrival hclk]
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready hresetn scan_in[16]}]
set_input_delay {*}$fabric -max 3000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs

set ahb_outputs [get_ports {hrdata[*] hreadyout hresp scan_out[16]}]
set_output_delay {*}$fabric -max 3000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# clk and hclk crossings
# clk and hclk stay asynchronous in shift and every path between them goes through a synchronizer or its qualified
# data, so each is bounded to 678 ps
set_max_delay -ignore_clock_latency 678 -from [get_clocks clk] -to [get_clocks hclk]
# hold is not checked across the asynchronous crossing
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# the same bound from the fabric side
set_max_delay -ignore_clock_latency 678 -from [get_clocks hclk] -to [get_clocks clk]
# hold is not checked across the asynchronous crossing
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# the scan enable also shifts chain 16 on hclk, where it must settle within one shift period of the mean clk
# arrival that its input delay counts from, so that crossing gets its own bound in place of the 678 ps one
if {[catch {mean_clock_arrival clk} core_arrival]} { set core_arrival [mean_clock_arrival clk slow] }
set_max_delay -ignore_clock_latency [expr {10000 + $core_arrival}] -from [get_ports scan_en] -to [get_clocks hclk]

# lane accumulators
set accumulators [get_cells {*acc_re* *acc_im*}]
group_path -name accumulator -from $accumulators -to $accumulators
