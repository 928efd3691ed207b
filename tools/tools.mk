GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy

LAYPNR_RUN = $(LAYPNR) -no_init -no_splash -threads $(NUM_CORES) -exit

export POST_REPAIR_TCL = tools/hooks/post_repair.tcl

ifeq ($(RELEASE),1.1)
include tools/eco.mk
else ifeq ($(RELEASE),1.2.1)
include tools/eco_hold.mk
else ifeq ($(RELEASE),1.2.2)
include tools/eco_grid.mk
else
# synthesis
$(BUILD)/synth.v: $(RTL) $(DESIGN_JSON) constraints/func.sdc tools/synth.tcl
	mkdir -p $(BUILD)
	$(GATESYN) --run-record $(BUILD)/synth.run.json tools/synth.tcl $(BUILD) $(TOP) constraints/func.sdc $(RTL) \
	    > $(BUILD)/synth.log 2>&1 || { tail -20 $(BUILD)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(BUILD)/synth.log

# layout stages
$(BUILD)/floorplan.odb: $(BUILD)/synth.v flow/setup.tcl flow/floorplan.tcl $(PIN_LEF)
	$(LAYPNR_RUN) -log $(BUILD)/floorplan.log flow/floorplan.tcl > /dev/null

$(BUILD)/scan.odb: $(BUILD)/floorplan.odb flow/setup.tcl flow/scan.tcl
	$(LAYPNR_RUN) -log $(BUILD)/scan.log flow/scan.tcl > /dev/null

$(BUILD)/pdn.odb: $(BUILD)/scan.odb flow/setup.tcl flow/pdn.tcl
	$(LAYPNR_RUN) -log $(BUILD)/pdn.log flow/pdn.tcl > /dev/null

$(BUILD)/placed.odb: $(BUILD)/pdn.odb flow/setup.tcl flow/regions.tcl flow/place.tcl flow/macro_gate_timing.tcl $(POST_REPAIR_TCL)
	$(LAYPNR_RUN) -log $(BUILD)/place.log flow/place.tcl > /dev/null
	grep -h "^timing:" $(BUILD)/place.log

$(BUILD)/stitched.odb: $(BUILD)/placed.odb flow/setup.tcl flow/regions.tcl flow/stitch.tcl $(PIN_LEF) $(POST_REPAIR_TCL)
	$(LAYPNR_RUN) -log $(BUILD)/stitch.log flow/stitch.tcl > /dev/null
	grep -h "^stitch: chain" $(BUILD)/stitch.log

$(BUILD)/cts.odb: $(BUILD)/stitched.odb flow/setup.tcl flow/regions.tcl flow/cts.tcl flow/macro_gates.tcl flow/macro_gate_timing.tcl
	$(LAYPNR_RUN) -log $(BUILD)/cts.log flow/cts.tcl > /dev/null
	grep -h "^timing:" $(BUILD)/cts.log

$(BUILD)/grt.odb: $(BUILD)/cts.odb flow/setup.tcl flow/regions.tcl flow/grt.tcl flow/macro_gate_timing.tcl $(SHIFT_HOLD_TCL)
	$(LAYPNR_RUN) -log $(BUILD)/grt.log flow/grt.tcl > /dev/null
	grep -h "^timing:" $(BUILD)/grt.log
ifdef SHIFT_HOLD_SDC
	SDC_FILE=$(SHIFT_HOLD_SDC) $(LAYPNR_RUN) -log $(BUILD)/shift_hold.log $(SHIFT_HOLD_TCL) > /dev/null \
	    || { grep -h "^shift:" $(BUILD)/shift_hold.log; rm -f $@; exit 1; }
	grep -h "^shift:" $(BUILD)/shift_hold.log
endif

$(BUILD)/routed.odb: $(BUILD)/grt.odb flow/setup.tcl flow/fill.tcl flow/route.tcl
	$(LAYPNR_RUN) -log $(BUILD)/route.log flow/route.tcl > /dev/null || { grep -h "^route:" $(BUILD)/route.log; exit 1; }
	grep -h "^route:" $(BUILD)/route.log

$(BUILD)/final.odb: $(BUILD)/routed.odb flow/setup.tcl flow/fill.tcl flow/eco.tcl flow/macro_gate_timing.tcl
	$(LAYPNR_RUN) -log $(BUILD)/eco.log flow/eco.tcl > /dev/null || { grep -h "^eco:\|^timing:\|^route:" $(BUILD)/eco.log; exit 1; }
	grep -h "^eco:\|^timing:\|^route:" $(BUILD)/eco.log
endif

# equivalence of the synthesized and the routed netlist with the RTL
EQUIVALENCE_BUDGET ?= 900
EQUIVALENCE_THREADS ?= 4
EQUIVALENCE_JOB = $(PYTHON) tools/eqcheck_job.py --build $(BUILD) --top $(TOP) --design $(DESIGN_JSON) \
    --budget $(EQUIVALENCE_BUDGET) --threads $(EQUIVALENCE_THREADS)

equivalence-synth: $(BUILD)/synth.v
	$(EQUIVALENCE_JOB) --netlist $(BUILD)/synth.v --work $(BUILD)/eqcheck-synth $(RTL)
	cd $(realpath $(BUILD))/eqcheck-synth && $(EQCHECK) --config job.yaml

equivalence: $(BUILD)/final.odb
	$(EQUIVALENCE_JOB) --netlist $(BUILD)/final.v --work $(BUILD)/eqcheck $(RTL)
	cd $(realpath $(BUILD))/eqcheck && $(EQCHECK) --config job.yaml

# the synthesized netlist with one sram clock moved onto a clock gate, or off its own gate onto clk where each sram has
# one, which the check must refute with exit 1
equivalence-bad: $(BUILD)/synth.v
	$(EQUIVALENCE_JOB) --netlist $(BUILD)/synth.v --work $(BUILD)/eqcheck-bad --bad $(RTL)
	cd $(realpath $(BUILD))/eqcheck-bad && { $(EQCHECK) --config job.yaml; test $$? -eq 1; }

# simulation, for the bench targets
POPPY_SIM = $(POPPY) sim --seed $(SEED)
SEED ?= 1

.PHONY: equivalence equivalence-synth equivalence-bad

# four-state runs of the testbench
BENCH_RUNS := $(shell $(PYTHON) -c 'import json; print(" ".join(a.split("=")[1] for a in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))' 2>/dev/null)
BENCH_FILES := $(shell $(PYTHON) -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(" ".join(d["files"] + d["bench"]["files"]))' 2>/dev/null)

$(BUILD)/sim/files.f: $(DESIGN_JSON)
	mkdir -p $(BUILD)/sim
	printf '%s\n' $(BENCH_FILES) > $@

sim: $(BUILD)/sim/files.f
	for run in $(BENCH_RUNS); do \
	    $(POPPY_SIM) -f $< --top thc_tb +test=$$run +period_ns=0.678168 > $(BUILD)/sim/$$run.log 2>&1; \
	    tail -1 $(BUILD)/sim/$$run.log | grep -q "^BENCH PASS" || { echo "$$run failed, see $(BUILD)/sim/$$run.log"; exit 1; }; \
	    echo "$$run: BENCH PASS"; \
	done

.PHONY: sim

# the first interpolator alone: strobes before any reset go unjudged, and one strobe while busy after the reset must fire
# the assertion, so the run must fail with exactly that message
INTERP_SIM = $(POPPY_SIM) --top thc_interp_tb tb/interp/thc_interp_tb.sv rtl/thc_clock_gate.sv rtl/thc_multiplier.sv \
    rtl/thc_halfband_interp.sv tb/models/ICGx1_ASAP7_75t_L.v

interp-assert-bad:
	mkdir -p $(BUILD)/sim
	$(INTERP_SIM) > $(BUILD)/sim/interp_assert_bad.log 2>&1; test $$? -eq 1
	grep -q "^interp: done" $(BUILD)/sim/interp_assert_bad.log
	awk '/^interp: busy input/ { armed = 1 } /half-band interpolator input while busy/ { fired++; early += !armed } \
	    END { exit !(fired == 1 && early == 0) }' $(BUILD)/sim/interp_assert_bad.log

.PHONY: interp-assert-bad

include tools/netsim.mk

include tools/views.mk
include tools/eco_bench.mk
include tools/abstract.mk
include tools/release_equivalence.mk
ifeq ($(RELEASE),1.3)
include tools/mend_bench.mk
endif
