PYTHON ?= python3

# release 1.0 is built by the flow, release 1.1 by a functional ECO on the routed layout of 1.0, and release 1.2 by the
# flow again from the 1.1 function with the macro clocks gated
# each later release's RTL change is one patch, applied to a copy of the release before with its own design file
RELEASE ?= 1.0
ECO_BUILD := build/thc-1.1
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCH := eco/thc-1.1.patch
POWER_BUILD := build/thc-1.2
POWER_SRC := $(POWER_BUILD)/src
POWER_PATCH := eco/thc-1.2.patch
ifeq ($(RELEASE),1.3)
# the function of 1.2 with the RTL mends of 1.3, laid out anew with the pins and abstract of 1.2.1, the VSS rails of the
# lane channel east of the third capture macro column fed at both ends by the grid, and views from the sign-off's
# parasitics
BUILD := build/thc-1.3
MEND_SRC := $(BUILD)/src
MEND_PATCH := eco/thc-1.3.patch
DESIGN_JSON := $(BUILD)/design.json
SIGNOFF_CONFIG := signoff/thc-1.3.toml
SIGNOFF_OUT := build/signoff/run-1.3
VIEWS_DIR := views-1.3
export MACRO_CLOCK_GATES := 1
export PIN_LEF := views/thc.lef
export GRID_FEED_STRAP_X := 115860
export GRID_FEED_REACH := 300
# the scan enable's hold into the scan flip-flops, which the functional constraints leave untimed, is mended at global
# route under the shift constraints
SHIFT_HOLD_SDC := constraints/shift_scan_en.sdc
SHIFT_HOLD_TCL := flow/shift_hold.tcl
RESET_MODELS = tb/models/ICGx1_ASAP7_75t_L.v tb/models/AND2x2_ASAP7_75t_L.v $(MEND_SRC)/tb/models/ICGx8DC_ASAP7_75t_L.v
VIEWS_FROM_SIGNOFF := 1
export VIEWS_M9_CLEARANCE := 1
VIEW_COPIES := thc.v
SDC_PARASITICS = $(VIEW_PARASITICS)/parasitics
# the abstract equals that of 1.2.1, so only the timing views are committed
VIEWS_COMMITTED = $(filter %.lib,$(VIEW_FILES))
else ifeq ($(RELEASE),1.2.2)
# the routed 1.2.1 layout with the VSS rails east of the third capture macro column fed at their west end too, by a
# metal-only ECO, and views written again from its sign-off's parasitics
BUILD := build/thc-1.2.2
ECO_BASE := build/thc-1.2.1
DESIGN_JSON := $(POWER_BUILD)/design.json
SIGNOFF_CONFIG := signoff/thc-1.2.2.toml
SIGNOFF_OUT := build/signoff/run-1.2.2
VIEWS_DIR := views-1.2.2
export MACRO_CLOCK_GATES := 1
RESET_MODELS = tb/models/ICGx1_ASAP7_75t_L.v tb/models/AND2x2_ASAP7_75t_L.v $(POWER_SRC)/tb/models/ICGx8DC_ASAP7_75t_L.v
NETSIM_CHAINS := $(POWER_BUILD)/chains.txt
VIEWS_FROM_SIGNOFF := 1
export VIEWS_M9_CLEARANCE := 1
VIEW_COPIES := thc.v
SDC_PARASITICS = $(VIEW_PARASITICS)/parasitics
# the abstract is that of 1.2.1, which the ECO keeps, so only the timing views are committed again
VIEWS_COMMITTED = $(filter %.lib,$(VIEW_FILES))
else ifeq ($(RELEASE),1.2.1)
# the routed 1.2 layout, with the scan enable's hold mended by an ECO, and views written from the sign-off's parasitics
BUILD := build/thc-1.2.1
ECO_BASE := $(POWER_BUILD)
DESIGN_JSON := $(POWER_BUILD)/design.json
SIGNOFF_CONFIG := signoff/thc-1.2.1.toml
SIGNOFF_OUT := build/signoff/run-1.2.1
VIEWS_DIR := views-1.2.1
export MACRO_CLOCK_GATES := 1
RESET_MODELS = tb/models/ICGx1_ASAP7_75t_L.v tb/models/AND2x2_ASAP7_75t_L.v $(POWER_SRC)/tb/models/ICGx8DC_ASAP7_75t_L.v
NETSIM_CHAINS := $(ECO_BASE)/chains.txt
# views from the sign-off's parasitics, and an abstract whose supply columns leave the parent's straps their spacing
VIEWS_FROM_SIGNOFF := 1
export VIEWS_M9_CLEARANCE := 1
VIEW_COPIES := thc.v
SDC_PARASITICS = $(VIEW_PARASITICS)/parasitics
else ifeq ($(RELEASE),1.2)
BUILD := $(POWER_BUILD)
DESIGN_JSON := $(POWER_BUILD)/design.json
SIGNOFF_CONFIG := signoff/thc-1.2.toml
SIGNOFF_OUT := build/signoff/run-1.2
VIEWS_DIR := views-1.2
# the clock stage puts each macro's gate on the tree, and the floorplan and the stitching keep every pin of the 1.0 abstract
export MACRO_CLOCK_GATES := 1
export PIN_LEF := views/thc.lef
RESET_MODELS = tb/models/ICGx1_ASAP7_75t_L.v tb/models/AND2x2_ASAP7_75t_L.v $(POWER_SRC)/tb/models/ICGx8DC_ASAP7_75t_L.v
else ifeq ($(RELEASE),1.1)
BUILD := $(ECO_BUILD)
DESIGN_JSON := $(ECO_BUILD)/design.json
ECO_BASE := build/thc
SIGNOFF_CONFIG := signoff/thc-1.1.toml
SIGNOFF_OUT := build/signoff/run-1.1
VIEWS_DIR := views-1.1
NETSIM_CHAINS := $(ECO_BASE)/chains.txt
else
DESIGN_JSON ?= design.json
BUILD ?= build/thc
SIGNOFF_CONFIG := signoff/thc.toml
SIGNOFF_OUT := build/signoff/run
VIEWS_DIR := views
endif

VIEW_COPIES ?= thc.v thc.spef

# the registers whose next state the patch changes, by instance and data pin
ECO_CONE_ARGS = --register 'u_adaptation.u_registers.clear$$_SDFF_PP0_/D' \
    --lef '$(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef' --lef '$(PLATFORM_DIR)/lef/fakeram7_*.lef'
ECO_HINT_ARGS = --register '\u_adaptation.u_registers.clear'

export DESIGN_NAME := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])' 2>/dev/null)
RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
TOP := $(DESIGN_NAME)

export NUM_CORES ?= 8
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export RESULTS_DIR := $(BUILD)
export SDC_FILE ?= constraints/func.sdc

all: place

include tools/tools.mk
include scripts/measure.mk
include scripts/readback.mk
include scripts/sdc_replay.mk

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
scan: $(BUILD)/scan.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/placed.odb
stitch: $(BUILD)/stitched.odb
cts: $(BUILD)/cts.odb
grt: $(BUILD)/grt.odb
route: $(BUILD)/routed.odb
eco: $(BUILD)/final.odb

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

# router violations and negative slack fail unless the pending list holds them open
route-gate: $(BUILD)/final.odb
	$(PYTHON) scripts/route_gate.py --log $(BUILD)/eco.log --pending signoff/pending

# a routing log with violations and negative slack against a list that holds neither, which the gate must refuse
route-gate-bad:
	$(PYTHON) scripts/route_gate.py --log tests/route_gate/route.log --pending tests/route_gate/pending > $(BUILD)/route_gate_bad.log; test $$? -eq 1
	grep -q "FAIL 3 router violations" $(BUILD)/route_gate_bad.log
	grep -q "FAIL slow setup worst -12.5 ps" $(BUILD)/route_gate_bad.log

early: $(BUILD)/placed.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/placed.def --out build/signoff/early-$(RELEASE)

check-floorplan: $(BUILD)/placed.odb
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# a copy of the placed layout with one receive output moved to the north edge, which the check must refuse
check-floorplan-bad: $(BUILD)/placed.odb
	$(PYTHON) scripts/move_pin.py $(BUILD)/placed.def $(BUILD)/bad_pin.def rx0_out_valid north
	CHECK_DEF=$(BUILD)/bad_pin.def openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/bad_pin.log 2>&1; test $$? -eq 1
	grep "FAIL port rx0_out_valid on the north edge" $(BUILD)/bad_pin.log

picture: $(BUILD)/placed.png
$(BUILD)/placed.png: $(BUILD)/placed.odb scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit scripts/picture.tcl

# the small picture of the README, made from the placed design
doc/images/thc_placed.png: $(BUILD)/placed.odb scripts/picture.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=640 RESULTS_DIR=$(BUILD) openroad -no_init -no_splash -gui -exit scripts/picture.tcl
	cp $(BUILD)/placed.png $@
	rm $(BUILD)/placed.png

# the picture of the routed design, M4 and M5 wires over the cells
doc/images/thc_routed.png: $(BUILD)/final.odb scripts/picture.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=final PICTURE_WIDTH=640 RESULTS_DIR=$(BUILD) openroad -no_init -no_splash -gui -exit scripts/picture.tcl
	cp $(BUILD)/final.png $@
	rm $(BUILD)/final.png

# hand-off views of the routed block
views: $(VIEW_FILES)

$(BUILD)/views/thc.gds: $(BUILD)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(addprefix $(BUILD)/views/,$(VIEW_COPIES)): $(BUILD)/views/thc.%: $(BUILD)/final.odb
	mkdir -p $(@D)
	cp $(BUILD)/final.$* $@

# the timing views are written without the port drivers, which the parent gives
$(BUILD)/views-work/model.sdc: $(SDC_FILE)
	mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@
	! grep -q set_driving_cell $@

views-check: $(VIEW_FILES)
	VIEWS_CHECK_FILES="$(notdir $(VIEW_FILES))" tclsh scripts/views_check.tcl $(BUILD)/views $(BUILD)/final.def

# a copy of the views with a pin taken out of the LEF and its size changed, the slow timing view in place of the fast
# one and an empty extraction, which the check must refuse on each count
views-check-bad: $(VIEW_FILES)
	rm -rf $(BUILD)/views-bad
	mkdir -p $(BUILD)/views-bad
	cp $(BUILD)/views/thc.gds $(BUILD)/views/thc.v $(filter %.sdc,$(VIEW_FILES)) $(BUILD)/views-bad/
	sed -e '/^  PIN rx0_out_valid$$/,/^  END rx0_out_valid$$/d' -e 's/^  SIZE 190.944 BY/  SIZE 190.8 BY/' \
	    $(BUILD)/views/thc.lef > $(BUILD)/views-bad/thc.lef
	cp $(BUILD)/views/thc_ss.lib $(BUILD)/views-bad/thc_ff.lib
	cp $(BUILD)/views/thc_ss.lib $(BUILD)/views-bad/thc_ss.lib
	touch $(BUILD)/views-bad/thc.spef
	VIEWS_CHECK_FILES="$(notdir $(VIEW_FILES))" tclsh scripts/views_check.tcl $(BUILD)/views-bad $(BUILD)/final.def \
	    > $(BUILD)/views-bad/check.log; test $$? -eq 1
	grep "FAIL thc.spef present and not empty" $(BUILD)/views-bad/check.log
	grep "FAIL LEF size 190.8 x" $(BUILD)/views-bad/check.log
	grep "FAIL pin rx0_out_valid of the DEF missing from the LEF" $(BUILD)/views-bad/check.log
	grep "FAIL clk to rx0_out_valid" $(BUILD)/views-bad/check.log

# the committed copies of the abstract and the timing views
VIEWS_COMMITTED ?= $(filter %.lef %.lib,$(VIEW_FILES))

views-commit: $(VIEW_FILES)
	mkdir -p $(VIEWS_DIR)
	cp $(VIEWS_COMMITTED) $(VIEWS_DIR)/

# the 1.2.1 abstract keeps the pins, outline and supplies of 1.0 and differs only in its M9 obstruction
VIEW_WITHOUT_M9 = awk '/^  OBS/ { obs = 1 } obs && /^    LAYER/ { m9 = ($$2 == "M9") } !(obs && m9 && /RECT/)'

abstract-pins: $(BUILD)/views/thc.lef
	tail -n +2 $< | $(VIEW_WITHOUT_M9) > $(BUILD)/views-work/thc_without_m9.lef
	tail -n +2 views/thc.lef | $(VIEW_WITHOUT_M9) > $(BUILD)/views-work/thc_1.0_without_m9.lef
	diff $(BUILD)/views-work/thc_without_m9.lef $(BUILD)/views-work/thc_1.0_without_m9.lef
	! cmp -s $< views/thc.lef

# the grid ECO keeps the abstract and the netlist of 1.2.1
abstract-same: $(BUILD)/views/thc.lef
	cmp $< views-1.2.1/thc.lef

netlist-same: $(BUILD)/final.odb
	cmp $(BUILD)/final.v $(ECO_BASE)/final.v

# a copy of the shape list after the ECO with one VDD strap shape gone, which the change list must refuse
grid-changes-bad: $(BUILD)/grid_changes.txt
	awk '!done && /^supply VDD M5 / { done = 1; next } 1' $(BUILD)/final.shapes > $(BUILD)/bad_final.shapes
	! cmp -s $(BUILD)/final.shapes $(BUILD)/bad_final.shapes
	$(PYTHON) scripts/layout_changes.py --before $(BUILD)/base.shapes --after $(BUILD)/bad_final.shapes --supply VSS \
	    --out $(BUILD)/bad_changes.txt > $(BUILD)/bad_changes.log 2>&1; test $$? -eq 1
	grep "changes: supply VDD lost a shape on M5" $(BUILD)/bad_changes.log
	rm $(BUILD)/bad_final.shapes

# a copy of the 1.2.2 layout with one clock wire moved, which the comparison of clock nets with 1.2.1 must refuse
grid-clock-bad: $(BUILD)/final.odb
	awk '/^NETS/ { nets = 1 } nets && /USE CLOCK/ { clock = 1 } clock && !done && /\+ ROUTED/ { sub(/\( [0-9]+/, "( 1"); done = 1 } 1' \
	    $(BUILD)/final.def > $(BUILD)/bad_clock.def
	$(PYTHON) scripts/eco_splice.py --patched $(ECO_BASE)/final.def --compare $(BUILD)/bad_clock.def \
	    > $(BUILD)/bad_clock.log; test $$? -eq 1
	grep "FAIL 1 of .* clock nets differ, 0 added" $(BUILD)/bad_clock.log

# rail ends fed from one side, before and after the grid ECO, with the power of the sign-off's instance table
RAIL_ENDS_TABLE = $(SIGNOFF_OUT)/power/instances.tsv

rail-ends: $(BUILD)/final.odb
	test -s $(RAIL_ENDS_TABLE) || { echo "FAIL no instance table $(RAIL_ENDS_TABLE)"; exit 1; }
	$(PYTHON) scripts/rail_ends.py --def $(ECO_BASE)/final.def --instances $(RAIL_ENDS_TABLE) --out $(BUILD)/rail_ends_before.rst
	$(PYTHON) scripts/rail_ends.py --def $(BUILD)/final.def --instances $(RAIL_ENDS_TABLE) --out $(BUILD)/rail_ends.rst

# the instance table without one clock buffer of the channel, which the measurement must refuse
rail-ends-bad: $(BUILD)/final.odb
	awk -F'\t' '$$1 != "clkbuf_5_11__f_clock_trunk2"' $(RAIL_ENDS_TABLE) > $(BUILD)/bad_instances.tsv
	! cmp -s $(RAIL_ENDS_TABLE) $(BUILD)/bad_instances.tsv
	$(PYTHON) scripts/rail_ends.py --def $(BUILD)/final.def --instances $(BUILD)/bad_instances.tsv \
	    --out $(BUILD)/bad_rail_ends.rst > $(BUILD)/bad_rail_ends.log 2>&1; test $$? -eq 1
	grep "rails: FAIL 1 placed standard cells on a rail have no row in .*, first clkbuf_5_11__f_clock_trunk2" \
	    $(BUILD)/bad_rail_ends.log

# drc windows checked by the sign-off's draws against the windows that the grid ECO changed
DRC_PYTHON ?= $(PYTHON_EXE)
DRC_DRAWS = $(SIGNOFF_OUT)/drc $(sort $(wildcard build/signoff/drc-$(RELEASE)-seed*/drc))

drc-coverage: $(BUILD)/grid_changes.txt
	$(DRC_PYTHON) scripts/drc_windows.py $(DRC_DRAWS) --changes $< | tee $(BUILD)/drc_coverage.log

# a change list with one line cut short, which the window count must refuse
drc-coverage-bad: $(BUILD)/grid_changes.txt
	sed '1s/ [^ ]*$$//' $< > $(BUILD)/bad_grid_changes.txt
	$(DRC_PYTHON) scripts/drc_windows.py $(SIGNOFF_OUT)/drc --changes $(BUILD)/bad_grid_changes.txt \
	    > $(BUILD)/bad_drc_coverage.log 2>&1; test $$? -eq 1
	grep "drc windows: FAIL .*:1 unparsed" $(BUILD)/bad_drc_coverage.log

# the pin and port register tables of the integration reference, from the final layout
doc/integration_pins.rst: $(BUILD)/final.odb scripts/pin_table.tcl scripts/read_layout.tcl $(SDC_FILE)
	PIN_TABLE_FILE=$@ RESULTS_DIR=$(BUILD) openroad -no_init -no_splash -threads 1 -exit scripts/pin_table.tcl \
	    > $(BUILD)/pin_table.log 2>&1 || { tail -20 $(BUILD)/pin_table.log; exit 1; }
	grep "^pins:" $(BUILD)/pin_table.log

# the placement coloured by unit, for the README
doc/images/thc_units.png: $(BUILD)/placed.odb scripts/picture_units.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=480 PICTURE_FILE=$@ RESULTS_DIR=$(BUILD) \
	    openroad -no_init -no_splash -gui -threads 1 -exit scripts/picture_units.tcl

# the same picture of the 1.2 placement, whose macro gates sit beside the macros' clock pins
doc/images/thc_units_1.3.png: build/thc-1.3/placed.odb scripts/picture_units.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=480 PICTURE_FILE=$@ RESULTS_DIR=build/thc-1.3 \
	    openroad -no_init -no_splash -gui -threads 1 -exit scripts/picture_units.tcl

doc/images/thc_routed_1.3.png: build/thc-1.3/final.odb scripts/picture.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=final PICTURE_WIDTH=640 RESULTS_DIR=build/thc-1.3 openroad -no_init -no_splash -gui -exit scripts/picture.tcl
	cp build/thc-1.3/final.png $@
	rm build/thc-1.3/final.png

doc/images/thc_units_1.2.png: $(POWER_BUILD)/placed.odb scripts/picture_units.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=480 PICTURE_FILE=$@ RESULTS_DIR=$(POWER_BUILD) \
	    openroad -no_init -no_splash -gui -threads 1 -exit scripts/picture_units.tcl

validate:
	signoff validate signoff/thc.toml

# the 1.3 copy of the 1.2 source with the mends of 1.3
ifeq ($(RELEASE),1.3)
$(MEND_SRC)/.patched: $(MEND_PATCH) $(POWER_SRC)/.patched
	rm -rf $(MEND_SRC)
	mkdir -p $(MEND_SRC)
	cp -r $(POWER_SRC)/rtl $(POWER_SRC)/tb $(POWER_SRC)/model $(POWER_SRC)/tests $(POWER_SRC)/design.json $(MEND_SRC)/
	patch -p1 --no-backup-if-mismatch -s -d $(MEND_SRC) < $(MEND_PATCH)
	touch $@

$(BUILD)/design.json: $(MEND_SRC)/.patched scripts/eco_design.py
	$(PYTHON) scripts/eco_design.py $(MEND_SRC) $@

mend-source: $(BUILD)/design.json

# the model's own checks on the 1.3 copy, its cases included
mend-model: $(BUILD)/design.json
	$(MAKE) -C $(MEND_SRC)/model check
endif

# the 1.2 copy of the 1.1 function, whose bench and cases must be those of 1.1 but for added models of kit cells
$(POWER_SRC)/.patched: $(POWER_PATCH) $(ECO_SRC)/.patched
	rm -rf $(POWER_SRC)
	mkdir -p $(POWER_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $(ECO_SRC)/design.json $(POWER_SRC)/
	patch -p1 --no-backup-if-mismatch -s -d $(POWER_SRC) < $(POWER_PATCH)
	touch $@

$(POWER_BUILD)/design.json: $(POWER_SRC)/.patched $(ECO_BUILD)/design.json scripts/eco_design.py scripts/bench_same.py
	$(PYTHON) scripts/bench_same.py $(ECO_SRC) $(POWER_SRC)
	$(PYTHON) scripts/eco_design.py $(POWER_SRC) $@

power-source: $(POWER_BUILD)/design.json

# a copy of the 1.2 source with one case changed and one bench file added, which the comparison must refuse
bench-same-bad: $(POWER_BUILD)/design.json
	rm -rf $(POWER_BUILD)/bad-src
	cp -r $(POWER_SRC) $(POWER_BUILD)/bad-src
	case=$$(find $(POWER_BUILD)/bad-src/tests/cases -type f | sort | head -1); echo 0 >> $$case
	touch $(POWER_BUILD)/bad-src/tb/thc_tb_extra.svh
	$(PYTHON) scripts/bench_same.py $(ECO_SRC) $(POWER_BUILD)/bad-src > $(POWER_BUILD)/bench_same_bad.log; test $$? -eq 1
	grep -q "FAIL tests/cases/.* differs" $(POWER_BUILD)/bench_same_bad.log
	grep -q "FAIL tb/thc_tb_extra.svh added" $(POWER_BUILD)/bench_same_bad.log

# the 1.2 abstract equals the committed 1.0 one, so that 1.2 drops into the same place in the chip
power-lef: $(POWER_BUILD)/views/thc.lef
	cmp $< views/thc.lef

# model and generated cases
model:
	$(MAKE) -C model

# testbench and mutants through the sign-off command
bench:
	signoff run signoff/thc.toml --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run signoff/thc.toml --only mutants --out build/signoff/mutants

# the test command that the README names and CI runs
# release 1.3 from the committed files: the documents, the sign-off's function checks, the mends' benches both ways,
# the layout through detailed routing and its repair, with a gate that fails on router violations or negative slack
# that signoff/pending does not hold open, the equivalence proof and the own checks that need no sign-off parasitics,
# each with its bad input
# the ECO stages of releases 1.1, 1.2.1 and 1.2.2 are no longer built here; their make targets stay for their commits
test:
	$(MAKE) docs docs-bad
	$(MAKE) RELEASE=1.2 power-source
	$(MAKE) RELEASE=1.3 mend-source mend-model
	signoff run signoff/thc-1.3.toml --only lock,design,bench,coverage,mutants --out build/signoff/test
	$(MAKE) RELEASE=1.3 $(MEND_TESTS)
	$(MAKE) RELEASE=1.3 eco route-gate route-gate-bad
	$(MAKE) RELEASE=1.3 equivalence equivalence-bad
	$(MAKE) RELEASE=1.3 early
	$(MAKE) RELEASE=1.3 check-floorplan check-floorplan-bad
	$(MAKE) RELEASE=1.3 utilization utilization-bad vt-share vt-share-bad
	$(MAKE) RELEASE=1.3 scan-flush scan-flush-bad reset-x reset-x-bad
	$(MAKE) RELEASE=1.3 interp-assert-bad harmonic-assert-bad
	$(MAKE) RELEASE=1.3 build/thc-1.3/views/thc.lef abstract-pins abstract-same abstract-readback abstract-readback-bad

# the whole sign-off of one release from the committed files: the layout to GDS, the sign-off command in every mode
# and corner, and the project's own checks of what the command does not measure
# the clock report is judged on the sign-off's own parasitics, and given on the flow's beside them
# every step runs, and any failure fails the target
RELEASE_CHECKS_1.0 = interp-assert-bad
RELEASE_CHECKS_1.1 = interp-assert-bad harmonic-assert-bad eco-lef eco-clock-bad eco-except eco-except-bad
# the harmonic generator of 1.2 is that of the 1.1 copy, which its patch leaves alone
RELEASE_CHECKS_1.2 = interp-assert-bad harmonic-assert-bad power-lef bench-same-bad equivalence-1.1 equivalence-1.1-bad
# release 1.2.1 keeps the 1.2 function, so its proof against 1.1 runs on the 1.2 build, and its views are read back
RELEASE_CHECKS_1.2.1 = interp-assert-bad harmonic-assert-bad eco-hold-select-bad eco-hold-select-start-bad eco-hold-select-tree-bad \
    eco-hold-check-bad abstract-pins \
    abstract-readback abstract-readback-bad readback-timing readback-timing-bad sdc-replay sdc-replay-bad
RELEASE_CHECKS_ON_1.2_1.2.1 = bench-same-bad equivalence-1.1 equivalence-1.1-bad
# release 1.2.2 keeps the 1.2.1 netlist and abstract and reads its views back, and the checks of the hold ECO run on the
# 1.2.1 build that it starts from
RELEASE_CHECKS_1.2.2 = interp-assert-bad harmonic-assert-bad netlist-same abstract-same grid-clock-bad grid-changes \
    grid-changes-bad rail-ends rail-ends-bad drc-coverage drc-coverage-bad \
    abstract-readback abstract-readback-bad readback-timing readback-timing-bad sdc-replay sdc-replay-bad
RELEASE_CHECKS_ON_1.2_1.2.2 = bench-same-bad equivalence-1.1 equivalence-1.1-bad
# release 1.3 is a new layout of the mended function with the abstract of 1.2.1, and each mend's bench must pass on it
# and fail on the 1.2 RTL
MEND_TESTS = reset-skew reset-skew-before bench-lanes2 bench-lanes2-before history-paced history-paced-before
RELEASE_CHECKS_1.3 = interp-assert-bad harmonic-assert-bad mend-model $(MEND_TESTS) abstract-same abstract-pins \
    abstract-readback abstract-readback-bad readback-timing readback-timing-bad sdc-replay sdc-replay-bad
RELEASE_CHECKS_ON_1.2.1_1.2.2 = route-gate eco-hold-select-bad eco-hold-select-start-bad eco-hold-select-tree-bad \
    eco-hold-check-bad

whole-signoff:
	$(MAKE) RELEASE=$(RELEASE) gds views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) RELEASE=$(RELEASE) route-gate || status=1; \
	$(MAKE) RELEASE=$(RELEASE) measure measure-bad CLOCK_SPEF_DIR=$(SIGNOFF_OUT)/parasitics || status=1; \
	$(MAKE) RELEASE=$(RELEASE) macro-timing macro-timing-bad macro-hold CLOCK_SPEF_DIR=$(SIGNOFF_OUT)/parasitics || status=1; \
	$(MAKE) RELEASE=$(RELEASE) scan-flush scan-flush-bad reset-x reset-x-bad || status=1; \
	$(MAKE) RELEASE=$(RELEASE) equivalence equivalence-bad || status=1; \
	$(MAKE) RELEASE=$(RELEASE) views-check views-check-bad || status=1; \
	$(MAKE) RELEASE=$(RELEASE) $(RELEASE_CHECKS_$(RELEASE)) || status=1; \
	$(if $(RELEASE_CHECKS_ON_1.2_$(RELEASE)),$(MAKE) RELEASE=1.2 $(RELEASE_CHECKS_ON_1.2_$(RELEASE)) || status=1;) \
	$(if $(RELEASE_CHECKS_ON_1.2.1_$(RELEASE)),$(MAKE) RELEASE=1.2.1 $(RELEASE_CHECKS_ON_1.2.1_$(RELEASE)) || status=1;) \
	$(MAKE) RELEASE=$(RELEASE) power-breakdown || status=1; \
	exit $$status

# release 1.0 alone, as it was signed off
signoff-1.0:
	$(MAKE) RELEASE=1.0 whole-signoff

# release 1.1: the 1.0 layout, the ECO on it, and the sign-off of the result
signoff-1.1:
	$(MAKE) RELEASE=1.0 gds views eco-source
	$(MAKE) RELEASE=1.1 whole-signoff

# release 1.3, the newest: a new layout of the mended function, and views read back in a parent
signoff:
	$(MAKE) RELEASE=1.2 power-source
	$(MAKE) RELEASE=1.3 mend-source
	$(MAKE) RELEASE=1.3 whole-signoff

# release 1.2.2 as it was signed off: the 1.2 layout, the hold ECO of 1.2.1 and the grid ECO on it, and views read back
# in a parent
signoff-1.2.2:
	$(MAKE) RELEASE=1.2 power-source
	$(MAKE) RELEASE=1.2 eco
	$(MAKE) RELEASE=1.2.1 eco build/thc-1.2.1/stages/hints.lec
	$(MAKE) RELEASE=1.2.2 whole-signoff

# release 1.2.1 as it was signed off: the 1.2 layout with the scan enable's hold mended by ECO
signoff-1.2.1:
	$(MAKE) RELEASE=1.2 power-source
	$(MAKE) RELEASE=1.2 eco
	$(MAKE) RELEASE=1.2.1 whole-signoff

# release 1.2 as it was signed off, its own layout of the patched 1.1 copy
signoff-1.2:
	$(MAKE) RELEASE=1.2 power-source
	$(MAKE) RELEASE=1.2 whole-signoff

# where the power of a signed-off release goes, from the sign-off's instance table and workload activity
power-breakdown:
	$(PYTHON) scripts/power_breakdown.py --signoff-out $(SIGNOFF_OUT) --limits signoff/thc.limits.toml \
	    --out $(BUILD)/power_breakdown.rst

# the patched copy of the RTL, bench, model and cases, and its design file
ECO_SOURCES := $(shell find rtl tb model tests -type f 2>/dev/null) design.json

$(ECO_SRC)/.patched: $(ECO_PATCH) $(ECO_SOURCES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests design.json $(ECO_SRC)/
	patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) < $(ECO_PATCH)
	touch $@

$(ECO_BUILD)/design.json: $(ECO_SRC)/.patched scripts/eco_design.py
	$(PYTHON) scripts/eco_design.py $(ECO_SRC) $@

eco-source: $(ECO_BUILD)/design.json

# the ECO of release 1.1 from the committed files
eco-1.1:
	$(MAKE) RELEASE=1.0 eco eco-source
	$(MAKE) RELEASE=1.1 eco

# the 1.1 abstract equals the committed 1.0 one, since the ECO keeps pins, outline and obstructions
eco-lef: $(ECO_BUILD)/views/thc.lef
	cmp $< views/thc.lef

# a copy of the 1.1 layout with one clock wire moved, which the comparison of clock nets must refuse
eco-clock-bad: $(ECO_BUILD)/final.odb
	awk '/^NETS/ { nets = 1 } nets && /USE CLOCK/ { clock = 1 } clock && !done && /\+ ROUTED/ { sub(/\( [0-9]+/, "( 1"); done = 1 } 1' \
	    $(ECO_BUILD)/final.def > $(ECO_BUILD)/bad_clock.def
	$(PYTHON) scripts/eco_splice.py --patched build/thc/final.def --compare $(ECO_BUILD)/bad_clock.def \
	    > $(ECO_BUILD)/bad_clock.log; test $$? -eq 1
	grep "FAIL 1 of .* clock nets differ, 0 added" $(ECO_BUILD)/bad_clock.log

# the frozen table of the 1.1 configuration excepts exactly the logic cells that the ECO stage removed
eco-except: $(ECO_BUILD)/final.odb
	$(PYTHON) scripts/eco_except.py $(ECO_BUILD)/eco_except.txt signoff/thc-1.1.toml

# a copy of the 1.1 configuration without the removed gate among the frozen exceptions, which must be refused
eco-except-bad: $(ECO_BUILD)/final.odb
	sed '/^except = /s/"_087825_",\? *//' signoff/thc-1.1.toml > $(ECO_BUILD)/bad_except.toml
	! cmp -s signoff/thc-1.1.toml $(ECO_BUILD)/bad_except.toml
	$(PYTHON) scripts/eco_except.py $(ECO_BUILD)/eco_except.txt $(ECO_BUILD)/bad_except.toml > $(ECO_BUILD)/bad_except.log; \
	    test $$? -eq 1
	grep "_087825_ removed by the ECO but not excepted" $(ECO_BUILD)/bad_except.log

# every document of doc/, runs/ and tools/ parses, a warning failing it
DOCS = $(wildcard doc/*.rst runs/*.rst tools/*.rst)
DOCS_PYTHON ?= $(PYTHON)

docs:
	$(DOCS_PYTHON) scripts/docs_check.py $(DOCS)

# a copy of the first table of the drc seed record with one cell a column off, which must fail
docs-bad:
	mkdir -p build/docs
	$(DOCS_PYTHON) scripts/docs_table_bad.py runs/drc-seeds.rst --out build/docs/bad_table.rst
	$(DOCS_PYTHON) scripts/docs_check.py build/docs/bad_table.rst > build/docs/bad_table.log; test $$? -eq 1
	grep "Malformed table" build/docs/bad_table.log

ci: test

clean:
	rm -rf $(BUILD)


.PHONY: abstract-same netlist-same grid-changes-bad grid-clock-bad rail-ends rail-ends-bad drc-coverage drc-coverage-bad
.PHONY: mend-source mend-model signoff-1.2.2 whole-signoff signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.2.1 abstract-pins power-source bench-same-bad power-lef power-breakdown eco-source eco-1.1 eco-lef eco-clock-bad eco-except eco-except-bad
.PHONY: views views-check views-check-bad views-commit all synth floorplan scan pdn place stitch cts grt route eco gds route-gate route-gate-bad early check-floorplan check-floorplan-bad picture validate model bench mutants docs docs-bad test ci signoff clean
