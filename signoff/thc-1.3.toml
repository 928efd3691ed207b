include = "signoff/thc.limits.toml"
design = "build/thc-1.3/design.json"
# release 1.3, the function of 1.2 with the mends of 1.3 in a new layout, whose grid feeds the VSS rails east of the third
# capture macro column at both ends
patience = 4

[files]
synth = "build/thc-1.3/synth.v"
def = "build/thc-1.3/final.def"
gds = "build/thc-1.3/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_scan_en.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/thc-1.3/src/tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/thc-1.3/src/tb/models/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by placement"

[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]"]
reason = "the slave ignores burst and protection types and starts a transfer on htrans[1] alone, so NONSEQ and SEQ, and IDLE and BUSY, are handled alike (Pachino-THC interface, AHB-Lite slave)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_core.stage"]
modes = ["func"]
reason = "asynchronous core reset into clk, taken only at the set pins of the three stages of u_rst_core and released through them. rst_core asserts at any time against clk, and every flip-flop it clears stays in reset for at least four more clk edges, so flip-flops that take it an edge apart all end at their reset values. Through rst_bus it reaches the main end of the handshake, where sampled alone decides an access and bus_ack alone its acknowledge, and the words loaded under them have no reset"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_core_h.stage"]
modes = ["func"]
reason = "asynchronous core reset into hclk, taken only at the set pins of the two stages of u_rst_core_h and released through them. core_rst_h asserts at any time against hclk, so each response decision samples it in one flip-flop (hresp, bus_req and the hreadyout of a write), and a read completes on core_rst_q, its copy retimed by one hclk flip-flop, for hreadyout and hrdata alike"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_rst_fabric.stage"]
modes = ["func"]
reason = "the fabric reset is synchronous to hclk and reaches clk only at the set pins of the three stages of u_rst_fabric, which release it. rst_fabric asserts at any time against clk and clears only the main end of the handshake, where sampled alone decides an access and bus_ack alone its acknowledge, and the words loaded under them have no reset, so a write in progress is done whole or not at all"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.bus_req", "u_adaptation.u_registers.bus_ack"]
reason = "request and acknowledge of the four-phase handshake, each through a thc_sync (three stages into clk, two into hclk)"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.bus_write", "u_ahb.bus_addr", "u_ahb.bus_wdata"]
to = ["u_adaptation.u_registers.write", "u_adaptation.u_registers.addr", "u_adaptation.u_registers.wdata"]
reason = "transfer words held while the request is high, loaded in clk under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_adaptation.u_registers.bus_rdata", "u_adaptation.u_registers.bus_err"]
to = ["u_ahb.hrdata", "u_ahb.hreadyout", "u_ahb.hresp"]
reason = "read data and error held while the acknowledge is high, loaded in hclk under the synchronized acknowledge"

# the power that the gated macro clocks must recover, against 137.1 mW of release 1.1
[[goal]]
figure = "power_mw"
max = 100

# the static drop that leaves the parent's grid at least 0.5% of the 2% that the block and the chip share
[[goal]]
figure = "ir_drop_pct"
max = 1.5

# a macro gate enabled one cycle late, and the read data register on the macro's gated clock, which the bench must catch
[[fault]]
patch = "eco/faults/macro_gate_late_1.3.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/read_data_gated_1.3.patch"
fails = "bench"

# hand-off views, written by make views from the sign-off's parasitics of each corner, and the abstract of 1.2.1, whose
# pins, outline and supply columns the new layout keeps
[[rebuilt]]
committed = "views-1.2.1/thc.lef"
built = "build/thc-1.3/views/thc.lef"

[[rebuilt]]
committed = "views-1.3/thc_ss.lib"
built = "build/thc-1.3/views/thc_ss.lib"

[[rebuilt]]
committed = "views-1.3/thc_ff.lib"
built = "build/thc-1.3/views/thc_ff.lib"

[[rebuilt]]
committed = "views-1.3/thc_shift_ss.lib"
built = "build/thc-1.3/views/thc_shift_ss.lib"

[[rebuilt]]
committed = "views-1.3/thc_shift_ff.lib"
built = "build/thc-1.3/views/thc_shift_ff.lib"
