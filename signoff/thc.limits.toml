# Pachino-THC transmit harmonic canceller, one flat macro on ASAP7
kind = "block"
kit = "asap7"

# planned size about 85,000 placed cells; at six lanes synthesis gives about 82,700
# and the routed block about 94,100; this is a ceiling at twice the plan
cells = 170000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeram7_128x64 = 1.5

# main clock, 12 x 122.88 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.678168
uncertainty_ns = [0.008, 0.020]

# fabric clock, asynchronous to clk
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

# scan shift at 100 MHz on both clocks
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

# transmit and receive inputs
[[timing.port]]
name = ["tx_*", "rx*_in_*"]
modes = ["func"]
input_ns = [0.0, 0.270]

# receive outputs, the modem is across the die
[[timing.port]]
name = ["rx*_out_*"]
modes = ["func"]
output_ns = [0.0, 0.370]

# AHB-Lite slave on the fabric clock
[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# any other port in functional mode, test ports included
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.370]

# scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# every branch sustains one cancelled sample per 12 cycles
[[goal]]
figure = "bench_sample_cycles"
max = 12.0

# six lanes cover all 68 entries within one capture
[[goal]]
figure = "bench_update_cycles"
max = 3072

# receive input pin to cancelled output, the modem's budget
[[goal]]
figure = "bench_rx_latency_cycles"
max = 6

# outline fixed at RTL freeze: core 186.624 x 155.52 um (1.2 to 1, 63% starting
# utilization after the scan swap, rounded to whole rows and tracks), die 190.944 x 159.84 um
[[goal]]
figure = "die_area_um2"
max = 30521
