ABSTRACT_LEF ?= $(BUILD)/views/thc.lef
ABSTRACT_DIR ?= $(BUILD)/readback/abstract
ABSTRACT_PINS := doc/integration_pins.rst
ABSTRACT_THREADS ?= 4
ABSTRACT_RUN = NUM_CORES=$(ABSTRACT_THREADS) ABSTRACT_PINS=$(ABSTRACT_PINS) \
    $(LAYPNR) -no_init -no_splash -threads $(ABSTRACT_THREADS) -exit

# the abstract and the pin table are taken as they stand and not remade, because their rules would rebuild the layout
# behind them
ABSTRACT_FOUND = test -f $(ABSTRACT_LEF) || { echo "FAIL no abstract $(ABSTRACT_LEF), which make views writes"; exit 1; }

# the abstract read into a parent floorplan, its signal nets routed from the parent edge and its supply straps reached
# on M9
abstract-readback:
	$(ABSTRACT_FOUND)
	mkdir -p $(ABSTRACT_DIR)
	ABSTRACT_LEF=$(ABSTRACT_LEF) ABSTRACT_DIR=$(ABSTRACT_DIR) $(ABSTRACT_RUN) -log $(ABSTRACT_DIR)/readback.log \
	    scripts/abstract_readback.tcl > /dev/null || { grep "^FAIL" $(ABSTRACT_DIR)/readback.log; tail -5 $(ABSTRACT_DIR)/readback.log; exit 1; }
	grep -h "^PASS\|^readback:" $(ABSTRACT_DIR)/readback.log

# the committed abstracts, each in a folder of its own, every one read back before the verdict
ABSTRACT_COMMITTED = $(BUILD)/readback/committed.txt

abstract-readback-committed:
	test -n "$(wildcard views*/thc.lef)" || { echo "FAIL no committed abstract views*/thc.lef"; exit 1; }
	mkdir -p $(dir $(ABSTRACT_COMMITTED))
	status=0; : > $(ABSTRACT_COMMITTED); \
	for lef in $(wildcard views*/thc.lef); do \
	    dir=$(BUILD)/readback/abstract-$$(dirname $$lef); \
	    rm -f $$dir/readback.log; \
	    if $(MAKE) --no-print-directory abstract-readback ABSTRACT_LEF=$$lef ABSTRACT_DIR=$$dir; then \
	        echo "PASS $$lef" >> $(ABSTRACT_COMMITTED); \
	    else \
	        echo "FAIL $$lef" >> $(ABSTRACT_COMMITTED); status=1; \
	        grep -h "^FAIL" $$dir/readback.log | sed 's/^/    /' >> $(ABSTRACT_COMMITTED); \
	    fi; \
	done; \
	cat $(ABSTRACT_COMMITTED); \
	exit $$status

# copies of the abstract with one pin moved to the north edge, one pin covered by an obstruction that reaches past the
# die edge, one supply strap's column obstructed again and one closed down to the strap's width, each of which the
# read-back must refuse
ABSTRACT_BAD = $(ABSTRACT_DIR)/bad
ABSTRACT_BAD_RUN = ABSTRACT_LEF=$(ABSTRACT_BAD)/$$case.lef ABSTRACT_DIR=$(ABSTRACT_BAD)/$$case $(ABSTRACT_RUN) \
    -log $(ABSTRACT_BAD)/$$case/readback.log scripts/abstract_readback.tcl > /dev/null

abstract-readback-bad:
	$(ABSTRACT_FOUND)
	rm -rf $(ABSTRACT_BAD)
	$(PYTHON) scripts/abstract_bad.py $(ABSTRACT_LEF) $(ABSTRACT_BAD)
	for case in moved covered closed narrowed; do \
	    mkdir -p $(ABSTRACT_BAD)/$$case; \
	    $(ABSTRACT_BAD_RUN); test $$? -eq 1 || exit 1; \
	done
	grep "^FAIL pin scan_out\[9\] on the north edge on M5, the integration notes give the south edge on M5" \
	    $(ABSTRACT_BAD)/moved/readback.log
	grep "^FAIL router access to every block pin" $(ABSTRACT_BAD)/covered/readback.log
	grep "No access point for u_thc/rx0_out_valid" $(ABSTRACT_BAD)/covered/readback.log
	grep "^FAIL VDD parent strap at x .* crosses the M9 obstruction" $(ABSTRACT_BAD)/closed/readback.log
	grep "^FAIL [1-9][0-9]* faults on M9 in the router's rule check with the grid in place" $(ABSTRACT_BAD)/narrowed/readback.log

.PHONY: abstract-readback abstract-readback-committed abstract-readback-bad
