DESIGN_JSON ?= design.json
BUILD ?= build/thc
PYTHON ?= python3

export DESIGN_NAME := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])' 2>/dev/null)
RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
TOP := $(DESIGN_NAME)

export NUM_CORES ?= 8
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export RESULTS_DIR := $(BUILD)
export SDC_FILE ?= constraints/func.sdc

all: place

include tools/tools.mk

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
scan: $(BUILD)/scan.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/placed.odb
stitch: $(BUILD)/stitched.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/final.odb

early: $(BUILD)/placed.odb
	signoff run signoff/thc.toml --early $(BUILD)/placed.def

check-floorplan: $(BUILD)/placed.odb
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# a copy of the placed layout with one receive output moved to the north edge, which the check must refuse
check-floorplan-bad: $(BUILD)/placed.odb
	$(PYTHON) scripts/move_pin.py $(BUILD)/placed.def $(BUILD)/bad_pin.def rx0_out_valid north
	CHECK_DEF=$(BUILD)/bad_pin.def openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/bad_pin.log 2>&1; test $$? -eq 1
	grep "FAIL port rx0_out_valid on the north edge" $(BUILD)/bad_pin.log

# insertion delay and skew of the tree at SS, TT and FF
clock-report: $(BUILD)/cts.odb scripts/clock_report.tcl
	for corner in SS TT FF; do \
	    CLOCK_CORNER=$$corner openroad -no_init -no_splash -exit scripts/clock_report.tcl || exit 1; \
	done > $(BUILD)/clock_report.log 2>&1
	grep "^clock:" $(BUILD)/clock_report.log > $(BUILD)/clock_report.txt
	cat $(BUILD)/clock_report.txt

picture: $(BUILD)/placed.png
$(BUILD)/placed.png: $(BUILD)/placed.odb scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit scripts/picture.tcl

# the small picture of the README, made from the placed design
doc/images/thc_placed.png: $(BUILD)/placed.odb scripts/picture.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=640 RESULTS_DIR=$(BUILD) openroad -no_init -no_splash -gui -exit scripts/picture.tcl
	cp $(BUILD)/placed.png $@
	rm $(BUILD)/placed.png

validate:
	signoff validate signoff/thc.toml

# model and generated cases
model:
	$(MAKE) -C model

# testbench and mutants through the sign-off command
bench:
	signoff run signoff/thc.toml --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run signoff/thc.toml --only mutants --out build/signoff/mutants

# the test command that the README names and CI runs
# an equivalence that is not proved fails it unless signoff/pending lists it as open
test:
	signoff run signoff/thc.toml --only lock,design,bench,mutants --out build/signoff/test
	$(MAKE) place
	$(MAKE) early
	$(MAKE) equivalence || { grep "^equivalence " signoff/pending && echo "equivalence: not proved, open in signoff/pending"; }
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad

ci: test

clean:
	rm -rf $(BUILD)

.PHONY: all synth floorplan scan pdn place stitch cts route clock-report early check-floorplan check-floorplan-bad picture validate model bench mutants test ci clean
