POPPY ?= poppy
SEED ?= 1

NETSIM_OUT ?= $(BUILD)/netsim
NETSIM_NETLIST ?= $(BUILD)/final.v
NETSIM_CHAINS ?= $(BUILD)/chains.txt
NETSIM_MACROS = tb/models/fakeram7_256x32.v tb/models/fakeram7_128x64.v
KIT_CELL_FILES = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v))
KIT_CELL_MODELS = $(KIT_CELL_FILES) $(PLATFORM_DIR)/verilog/stdcell/empty.v

POPPY_NETSIM = $(POPPY) sim --seed $(SEED) -nospecify

# cell models
# the kit models only the RVT cells, so every model is renamed once for each threshold that the netlist uses
$(NETSIM_OUT)/cells.v: $(KIT_CELL_MODELS)
	test -n "$(KIT_CELL_FILES)"
	mkdir -p $(NETSIM_OUT)
	for vt in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(KIT_CELL_MODELS) || exit 1; done > $@

# scan flush
$(NETSIM_OUT)/thc_scan_chains.svh: $(NETSIM_CHAINS) scripts/scan_chains.py
	mkdir -p $(NETSIM_OUT)
	$(PYTHON) scripts/scan_chains.py $< -o $@

$(NETSIM_OUT)/scan_bad.v: $(NETSIM_NETLIST) $(NETSIM_CHAINS) scripts/scan_break.py scripts/scan_chains.py
	mkdir -p $(NETSIM_OUT)
	$(PYTHON) scripts/scan_break.py $(NETSIM_NETLIST) $(NETSIM_CHAINS) $@

SCAN_SIM = $(POPPY_NETSIM) +incdir+$(NETSIM_OUT) --top thc_scan_tb tb/scan/thc_scan_tb.sv $(NETSIM_OUT)/cells.v $(NETSIM_MACROS)

scan-flush: $(NETSIM_OUT)/cells.v $(NETSIM_OUT)/thc_scan_chains.svh $(NETSIM_NETLIST)
	$(SCAN_SIM) $(NETSIM_NETLIST) > $(NETSIM_OUT)/scan_flush.log 2>&1 || { tail -20 $(NETSIM_OUT)/scan_flush.log; exit 1; }
	tail -1 $(NETSIM_OUT)/scan_flush.log | grep "^SCAN PASS"

# chain 5 skips one flop in the copy, so the flush must fail there and nowhere else
scan-flush-bad: $(NETSIM_OUT)/cells.v $(NETSIM_OUT)/thc_scan_chains.svh $(NETSIM_OUT)/scan_bad.v
	$(SCAN_SIM) $(NETSIM_OUT)/scan_bad.v > $(NETSIM_OUT)/scan_flush_bad.log 2>&1; test $$? -ne 0
	grep "SCAN FAIL: 1 of" $(NETSIM_OUT)/scan_flush_bad.log
	grep "^scan: chain 5 (" $(NETSIM_OUT)/scan_flush_bad.log

# reset from unknown state
$(NETSIM_OUT)/reset_bad.v: $(NETSIM_NETLIST) scripts/reset_cut.py
	mkdir -p $(NETSIM_OUT)
	$(PYTHON) scripts/reset_cut.py $< $@ --port hreadyout --reset hresetn

RESET_SIM = $(POPPY_NETSIM) --top thc_reset_tb tb/reset/thc_reset_tb.sv
RESET_MODELS ?= tb/models/ICGx1_ASAP7_75t_L.v tb/models/AND2x2_ASAP7_75t_L.v

reset-x: $(NETSIM_OUT)/cells.v $(NETSIM_NETLIST)
	$(RESET_SIM) $(NETSIM_OUT)/cells.v $(NETSIM_MACROS) $(NETSIM_NETLIST) > $(NETSIM_OUT)/reset_netlist.log 2>&1 \
	    || { tail -20 $(NETSIM_OUT)/reset_netlist.log; exit 1; }
	tail -1 $(NETSIM_OUT)/reset_netlist.log | grep "^RESET PASS"
	$(RESET_SIM) $(RESET_MODELS) $(NETSIM_MACROS) $(RTL) > $(NETSIM_OUT)/reset_rtl.log 2>&1 \
	    || { tail -20 $(NETSIM_OUT)/reset_rtl.log; exit 1; }
	tail -1 $(NETSIM_OUT)/reset_rtl.log | grep "^RESET PASS"

reset-x-bad: $(NETSIM_OUT)/cells.v $(NETSIM_OUT)/reset_bad.v
	$(RESET_SIM) $(NETSIM_OUT)/cells.v $(NETSIM_MACROS) $(NETSIM_OUT)/reset_bad.v > $(NETSIM_OUT)/reset_bad.log 2>&1; \
	    test $$? -ne 0
	grep "RESET FAIL" $(NETSIM_OUT)/reset_bad.log
	grep "^reset: power-up: hreadyout is x" $(NETSIM_OUT)/reset_bad.log

.PHONY: scan-flush scan-flush-bad reset-x reset-x-bad
