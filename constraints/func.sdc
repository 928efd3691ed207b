# clocks
create_clock -name clk -period 678.168 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# functional mode
# scan shift and clock gate test enables are held off outside test
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# transmit and receive on clk
set outside [at_mean_arrival clk]
set sample_inputs [get_ports {tx_* rx*_in_*}]
set_input_delay {*}$outside -max 270 $sample_inputs
set_input_delay {*}$outside -min 0 $sample_inputs

set sample_outputs [get_ports {rx*_out_*}]
set_output_delay {*}$outside -max 370 $sample_outputs
set_output_delay {*}$outside -min 0 $sample_outputs

# test ports on clk
# scan chains 0 to 15 hold the clk flops and chain 16 the hclk flops
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend clk_scan_in "scan_in\[$chain\]"
    lappend clk_scan_out "scan_out\[$chain\]"
}
set test_inputs [get_ports [list scan_en test_mode {*}$clk_scan_in]]
set_input_delay {*}$outside -max 270 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set test_outputs [get_ports $clk_scan_out]
set_output_delay {*}$outside -max 370 $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs

# reset
set_input_delay {*}$outside -max 270 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
if {[catch {mean_clock_arrival clk} core_arrival]} { set core_arrival [mean_clock_arrival clk slow] }
# rst_n is asynchronous and reaches only the reset synchronizers, whose release is bounded to one clk period; the
# input delay counts from the mean clock arrival, which the bound ignores, so the bound adds that arrival back (with
# the flow's two corners loaded, the slow one's)
set_max_delay -ignore_clock_latency [expr {678 + $core_arrival}] -from [get_ports rst_n]
# removal of the asynchronous reset is left to the synchronizers
set_false_path -hold -from [get_ports rst_n]

# ahb-lite slave on hclk
set fabric [at_mean_arrival hclk]
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready hresetn}]
set_input_delay {*}$fabric -max 2000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs

set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_output_delay {*}$fabric -max 2000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# hclk scan chain ends
set_input_delay {*}$fabric -max 270 [get_ports {scan_in[16]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$fabric -max 370 [get_ports {scan_out[16]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[16]}]

if {[catch {mean_clock_arrival hclk} fabric_arrival]} { set fabric_arrival [mean_clock_arrival hclk slow] }
# hresetn also releases the fabric reset synchronizer on clk, which is asynchronous to it, so that path gets its
# 2000 ps budget plus one clk period, counted from the mean hclk arrival as its input delay is
set_max_delay -ignore_clock_latency [expr {2678 + $fabric_arrival}] -from [get_ports hresetn] -to [get_clocks clk]
# removal on clk is left to the fabric reset synchronizer
set_false_path -hold -from [get_ports hresetn] -to [get_clocks clk]

# clk and hclk crossings
# clk and hclk are asynchronous and every path between them goes through a synchronizer or its qualified data, so each
# is bounded to one clk period
set_max_delay -ignore_clock_latency 678 -from [get_clocks clk] -to [get_clocks hclk]
# hold is not checked across the asynchronous crossing
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# the same bound from the fabric side
set_max_delay -ignore_clock_latency 678 -from [get_clocks hclk] -to [get_clocks clk]
# hold is not checked across the asynchronous crossing
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# lane accumulators
set accumulators [get_cells {*acc_re* *acc_im*}]
group_path -name accumulator -from $accumulators -to $accumulators
