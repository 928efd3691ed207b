# release 1.2.2: the routed layout of 1.2.1 with the VSS rails that start just east of a strap fed at that end too, by new
# supply shapes in the halo, with the signal nets that they displace routed again and every cell left as it is
GRID_STRAP_X := 115860
GRID_REACH := 300

include tools/eco_base.mk

# the rails carried over the strap with a via stack each, sites under clock wiring left out
$(BUILD)/patched.odb: $(BUILD)/base.odb flow/setup.tcl flow/eco_grid.tcl
	GRID_STRAP_X=$(GRID_STRAP_X) GRID_REACH=$(GRID_REACH) \
	    $(LAYPNR_RUN) -log $(BUILD)/eco_grid.log flow/eco_grid.tcl > /dev/null || { grep -h "^eco:" $(BUILD)/eco_grid.log; exit 1; }
	grep -h "^eco:" $(BUILD)/eco_grid.log

# the final database, checked whole and timed, and every clock net's wiring compared with 1.2.1
$(BUILD)/final.odb: $(BUILD)/spliced.odb $(BUILD)/synth.v flow/setup.tcl flow/eco_finish.tcl scripts/eco_splice.py
	ECO_NEW_PATHS=0 $(LAYPNR_RUN) -log $(BUILD)/eco.log flow/eco_finish.tcl > /dev/null \
	    || { grep -h "^eco:\|^timing:\|^route:" $(BUILD)/eco.log; exit 1; }
	grep -h "^eco:\|^timing:\|^route:" $(BUILD)/eco.log
	$(PYTHON) scripts/eco_splice.py --patched $(ECO_BASE)/final.def --compare $(BUILD)/final.def || { rm $@; exit 1; }

# every wiring shape before and after, and the list of what changed, which the drc coverage is counted against
$(BUILD)/%.shapes: $(BUILD)/%.odb scripts/wire_shapes.tcl
	SHAPES_DB=$< SHAPES_FILE=$@.tmp $(LAYPNR) -no_init -no_splash -threads 1 -exit scripts/wire_shapes.tcl > $(BUILD)/shapes_$*.log 2>&1 \
	    || { tail -5 $(BUILD)/shapes_$*.log; exit 1; }
	mv $@.tmp $@

$(BUILD)/grid_changes.txt: $(BUILD)/base.shapes $(BUILD)/final.shapes scripts/layout_changes.py
	$(PYTHON) scripts/layout_changes.py --before $(BUILD)/base.shapes --after $(BUILD)/final.shapes --supply VSS --out $@ \
	    > $(BUILD)/grid_changes.log || { cat $(BUILD)/grid_changes.log; rm -f $@; exit 1; }
	cat $(BUILD)/grid_changes.log

grid-changes: $(BUILD)/grid_changes.txt

.PHONY: grid-changes
