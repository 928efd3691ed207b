# the changed nets routed in a scratch session that holds the clock nets
$(BUILD)/rerouted.def: $(BUILD)/patched.odb flow/eco_lefs.tcl flow/eco_route.tcl
	$(LAYPNR_RUN) -log $(BUILD)/eco_route.log flow/eco_route.tcl > /dev/null || { grep -h "^eco:\|^route:" $(BUILD)/eco_route.log; exit 1; }
	grep -h "^eco:\|^route:" $(BUILD)/eco_route.log

$(BUILD)/spliced.def: $(BUILD)/rerouted.def scripts/eco_splice.py
	$(PYTHON) scripts/eco_splice.py --patched $(BUILD)/patched.def --routed $< --out $@ > $(BUILD)/eco_splice.log
	cat $(BUILD)/eco_splice.log

$(BUILD)/spliced.odb: $(BUILD)/spliced.def flow/eco_lefs.tcl flow/eco_spliced.tcl
	$(LAYPNR_RUN) -log $(BUILD)/eco_spliced.log flow/eco_spliced.tcl > /dev/null || { tail -20 $(BUILD)/eco_spliced.log; exit 1; }
