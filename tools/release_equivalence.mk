# release 1.2 against the 1.1 rtl
# eqcheck compares the macros at their pins, so every sram clock pin of the routed 1.2 netlist is put back on clk in a
# copy first. The proof then covers all of the change but the gating of the macro clocks itself.
PREVIOUS_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_BUILD)/design.json"))["files"]))')
PREVIOUS_JOB = $(PYTHON) tools/eqcheck_job.py --build $(POWER_BUILD) --top $(TOP) --design $(ECO_BUILD)/design.json \
    --budget $(EQUIVALENCE_BUDGET) --threads $(EQUIVALENCE_THREADS)
MACRO_CLOCKS_BACK = $(PYTHON) scripts/macro_clocks_back.py $(POWER_BUILD)/final.v

equivalence-1.1: $(POWER_BUILD)/final.odb $(ECO_BUILD)/design.json scripts/macro_clocks_back.py
	mkdir -p $(POWER_BUILD)/equivalence-1.1
	$(MACRO_CLOCKS_BACK) $(POWER_BUILD)/equivalence-1.1/final.v --expect 15 > $(POWER_BUILD)/equivalence-1.1/macro_clocks.log \
	    || { grep FAIL $(POWER_BUILD)/equivalence-1.1/macro_clocks.log; exit 1; }
	tail -1 $(POWER_BUILD)/equivalence-1.1/macro_clocks.log
	$(PREVIOUS_JOB) --netlist $(POWER_BUILD)/equivalence-1.1/final.v --work $(POWER_BUILD)/equivalence-1.1/eqcheck $(PREVIOUS_RTL)
	cd $(realpath $(POWER_BUILD))/equivalence-1.1/eqcheck && $(EQCHECK) --config job.yaml

# the same copy with the correlation macro's clock left on its gate, which the check must refute at that pin
equivalence-1.1-bad: $(POWER_BUILD)/final.odb $(ECO_BUILD)/design.json scripts/macro_clocks_back.py
	mkdir -p $(POWER_BUILD)/equivalence-1.1-bad
	$(MACRO_CLOCKS_BACK) $(POWER_BUILD)/equivalence-1.1-bad/final.v --expect 14 --leave u_correlation_ram \
	    > $(POWER_BUILD)/equivalence-1.1-bad/macro_clocks.log || { grep FAIL $(POWER_BUILD)/equivalence-1.1-bad/macro_clocks.log; exit 1; }
	tail -1 $(POWER_BUILD)/equivalence-1.1-bad/macro_clocks.log
	$(PREVIOUS_JOB) --netlist $(POWER_BUILD)/equivalence-1.1-bad/final.v --work $(POWER_BUILD)/equivalence-1.1-bad/eqcheck \
	    $(PREVIOUS_RTL)
	cd $(realpath $(POWER_BUILD))/equivalence-1.1-bad/eqcheck && { $(EQCHECK) --config job.yaml > run.log 2>&1; test $$? -eq 1; }
	grep "Found difference for PO: u_adaptation.u_correlation.u_correlation_ram.u_macro.clk " \
	    $(POWER_BUILD)/equivalence-1.1-bad/eqcheck/eqcheck.log

.PHONY: equivalence-1.1 equivalence-1.1-bad
