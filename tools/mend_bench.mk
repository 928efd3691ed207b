# benches of the 1.3 mends, each run on the 1.3 copy, where it must pass, and on the 1.2 copy, whose RTL release 1.2.2
# carries, where it must fail with its own message
MEND_SIM = $(BUILD)/mend-sim
MEND_THREADS ?= 2
MEND_POPPY = $(POPPY_SIM) --threads $(MEND_THREADS) --build-threads $(MEND_THREADS)
MEND_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(1)/design.json"))["files"]))')

# source, top, bench file, run, log
define mend_run
$(MEND_POPPY) $(addprefix $(1)/,$(call MEND_RTL_FILES,$(1))) $(wildcard $(1)/tb/models/*.v) +incdir+$(MEND_SRC)/tb \
    --top $(2) $(MEND_SRC)/$(3) +test=$(4) > $(5) 2>&1
endef

SKEW_RUNS := write_skew read_skew

reset-skew: $(BUILD)/design.json
	mkdir -p $(MEND_SIM)
	for run in $(SKEW_RUNS); do \
	    $(call mend_run,$(MEND_SRC),thc_reset_skew_tb,tb/reset/thc_reset_skew_tb.sv,$$run,$(MEND_SIM)/$$run.log) \
	        || { tail -5 $(MEND_SIM)/$$run.log; exit 1; }; \
	    grep "^SKEW PASS: $$run$$" $(MEND_SIM)/$$run.log || { tail -5 $(MEND_SIM)/$$run.log; exit 1; }; \
	done

reset-skew-before: $(BUILD)/design.json
	mkdir -p $(MEND_SIM)
	for run in $(SKEW_RUNS); do \
	    $(call mend_run,$(POWER_SRC),thc_reset_skew_tb,tb/reset/thc_reset_skew_tb.sv,$$run,$(MEND_SIM)/$${run}_before.log); \
	    test $$? -eq 1 || { echo "FAIL $$run did not fail on the 1.2 RTL"; exit 1; }; \
	    grep -m1 "SKEW FAIL" $(MEND_SIM)/$${run}_before.log || exit 1; \
	done

.PHONY: reset-skew reset-skew-before

# the main bench at two lanes, with the runs that hold two-lane cases
LANES_RUNS := lanes_update lanes_spacing
LANES_BENCH = $(wildcard $(MEND_SRC)/tb/models/*.v) $(MEND_SRC)/tb/thc_tb.sv +incdir+$(MEND_SRC)/tb +define+THC_LANES=2 \
    --top thc_tb +cases=$(MEND_SRC)/tests/cases +period_ns=0.678168

bench-lanes2: $(BUILD)/design.json
	mkdir -p $(MEND_SIM)
	for run in $(LANES_RUNS); do \
	    $(MEND_POPPY) $(addprefix $(MEND_SRC)/,$(call MEND_RTL_FILES,$(MEND_SRC))) $(LANES_BENCH) +test=$$run \
	        > $(MEND_SIM)/$$run.log 2>&1 || { tail -5 $(MEND_SIM)/$$run.log; exit 1; }; \
	    tail -1 $(MEND_SIM)/$$run.log | grep "^BENCH PASS" || { tail -5 $(MEND_SIM)/$$run.log; exit 1; }; \
	done

# the 1.2 top takes its lane count from the same define here, as the 1.3 top does
bench-lanes2-before: $(BUILD)/design.json
	mkdir -p $(MEND_SIM)/before
	sed 's/^  parameter int LANES = 6$$/  parameter int LANES = `THC_LANES/' $(POWER_SRC)/rtl/thc.sv > $(MEND_SIM)/before/thc.sv
	grep -q '^  parameter int LANES = `THC_LANES$$' $(MEND_SIM)/before/thc.sv
	for run in $(LANES_RUNS); do \
	    $(MEND_POPPY) $(filter-out %/thc.sv,$(addprefix $(POWER_SRC)/,$(call MEND_RTL_FILES,$(POWER_SRC)))) \
	        $(MEND_SIM)/before/thc.sv $(LANES_BENCH) +test=$$run \
	        > $(MEND_SIM)/$${run}_before.log 2>&1; \
	    test $$? -eq 1 || { echo "FAIL $$run did not fail on the 1.2 RTL"; exit 1; }; \
	    grep -m1 "BENCH FAIL" $(MEND_SIM)/$${run}_before.log || exit 1; \
	done
	grep -m1 "FAIL case lanes_update: UPDATE reads 0x00000000" $(MEND_SIM)/lanes_update_before.log

.PHONY: bench-lanes2 bench-lanes2-before

# the main bench's runs of the history read, alone
PACED_RUNS := paused_stream delay_drop paced_steps
PACED_BENCH = $(wildcard $(MEND_SRC)/tb/models/*.v) $(MEND_SRC)/tb/thc_tb.sv +incdir+$(MEND_SRC)/tb --top thc_tb \
    +cases=$(MEND_SRC)/tests/cases +period_ns=0.678168

history-paced: $(BUILD)/design.json
	mkdir -p $(MEND_SIM)
	for run in $(PACED_RUNS); do \
	    $(MEND_POPPY) $(addprefix $(MEND_SRC)/,$(call MEND_RTL_FILES,$(MEND_SRC))) $(PACED_BENCH) +test=$$run \
	        > $(MEND_SIM)/$$run.log 2>&1 || { tail -5 $(MEND_SIM)/$$run.log; exit 1; }; \
	    tail -1 $(MEND_SIM)/$$run.log | grep "^BENCH PASS" || { tail -5 $(MEND_SIM)/$$run.log; exit 1; }; \
	done

history-paced-before: $(BUILD)/design.json
	mkdir -p $(MEND_SIM)
	for run in $(PACED_RUNS); do \
	    $(MEND_POPPY) $(addprefix $(POWER_SRC)/,$(call MEND_RTL_FILES,$(POWER_SRC))) $(PACED_BENCH) +test=$$run \
	        > $(MEND_SIM)/$${run}_before.log 2>&1; \
	    test $$? -eq 1 || { echo "FAIL $$run did not fail on the 1.2 RTL"; exit 1; }; \
	    grep -m1 "^BENCH FAIL [0-9]* failures in test $$run$$" $(MEND_SIM)/$${run}_before.log || exit 1; \
	done

.PHONY: history-paced history-paced-before
