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
grt: $(BUILD)/grt.odb
route: $(BUILD)/final.odb

# gds merge of the routed layout with the cells' layouts; the srams have no layout and stay empty
KLAYOUT ?= klayout
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --reference-dir $(BUILD) --lef-files $(CELL_LEFS)

gds: $(BUILD)/final.gds
$(BUILD)/final.gds: $(BUILD)/final.odb $(BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram7_.*' $(KLAYOUT) -zz -rd design_name=$(TOP) -rd in_def=$(BUILD)/final.def -rd in_files="$(CELL_GDS)" \
	    -rd seal_file= -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	    > $(BUILD)/gds.log 2>&1 || { tail -20 $(BUILD)/gds.log; exit 1; }
	grep "ERROR" $(BUILD)/gds.log && exit 1 || true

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

.PHONY: all synth floorplan scan pdn place stitch cts grt route gds clock-report early check-floorplan check-floorplan-bad picture validate model bench mutants test ci clean
