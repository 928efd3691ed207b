ECO_SIM ?= $(ECO_SRC)/../sim
ECO_SIM_THREADS ?= 2
ECO_POPPY = $(POPPY_SIM) --threads $(ECO_SIM_THREADS) --build-threads $(ECO_SIM_THREADS)

# the harmonic generator alone: starts before any reset go unjudged, and one start while busy after the reset must fire
# the assertion, so the run must fail with exactly that message
HARMONIC_SIM = $(ECO_POPPY) --top thc_harmonic_tb $(ECO_SRC)/tb/harmonic/thc_harmonic_tb.sv \
    $(ECO_SRC)/rtl/thc_multiplier.sv $(ECO_SRC)/rtl/thc_complex_multiplier.sv $(ECO_SRC)/rtl/thc_harmonic.sv

harmonic-assert-bad:
	mkdir -p $(ECO_SIM)
	$(HARMONIC_SIM) > $(ECO_SIM)/harmonic_assert_bad.log 2>&1; test $$? -eq 1
	grep -q "^harmonic: done" $(ECO_SIM)/harmonic_assert_bad.log
	awk '/^harmonic: busy start/ { armed = 1 } /harmonic generator start while busy/ { fired++; early += !armed } \
	    END { exit !(fired == 1 && early == 0) }' $(ECO_SIM)/harmonic_assert_bad.log

.PHONY: harmonic-assert-bad

# four-state runs of the patched bench, each reading the copy's own cases
ECO_DESIGN_JSON = $(ECO_SRC)/design.json
ECO_BENCH_RUNS = $(shell $(PYTHON) -c 'import json; print(" ".join(a.split("=")[1] for a in json.load(open("$(ECO_DESIGN_JSON)"))["bench"]["plusargs"]))')
ECO_BENCH_FILES = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(ECO_DESIGN_JSON)")); print(" ".join(d["files"] + d["bench"]["files"]))')

$(ECO_SIM)/files.f: $(ECO_DESIGN_JSON)
	mkdir -p $(ECO_SIM)
	printf '$(ECO_SRC)/%s\n' $(ECO_BENCH_FILES) > $@

eco-sim: $(ECO_SIM)/files.f
	for run in $(ECO_BENCH_RUNS); do \
	    $(ECO_POPPY) -f $< +incdir+$(ECO_SRC)/tb --top thc_tb +test=$$run +cases=$(ECO_SRC)/tests/cases +period_ns=0.678168 \
	        > $(ECO_SIM)/$$run.log 2>&1; \
	    tail -1 $(ECO_SIM)/$$run.log | grep -q "^BENCH PASS" || { echo "$$run failed, see $(ECO_SIM)/$$run.log"; exit 1; }; \
	    echo "$$run: BENCH PASS"; \
	done

.PHONY: eco-sim
