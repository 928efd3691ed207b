# release 1.1: the patched RTL is synthesized whole, and its changed registers' cones are copied into the 1.0 netlist
# and layout, because a whole resynthesis moves every multiplier
$(BUILD)/resynth/synth.v: $(RTL) $(DESIGN_JSON) constraints/func.sdc tools/synth.tcl
	mkdir -p $(@D)
	$(GATESYN) --run-record $(@D)/synth.run.json tools/synth.tcl $(@D) $(TOP) constraints/func.sdc $(RTL) \
	    > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(@D)/synth.log

# the synthesized 1.0 netlist with the cones copied in, which the equivalence of the layout is proved against
$(BUILD)/synth.v: $(BUILD)/resynth/synth.v $(ECO_BASE)/synth.v scripts/eco_cone.py
	$(PYTHON) scripts/eco_cone.py --new $< --old $(ECO_BASE)/synth.v --out $@ $(ECO_CONE_ARGS) > $(BUILD)/eco_synth.log
	grep "cells added" $(BUILD)/eco_synth.log

# the same cones against the routed 1.0 netlist, as an edit of the layout
$(BUILD)/eco_cone.tcl: $(BUILD)/resynth/synth.v $(ECO_BASE)/final.odb scripts/eco_cone.py
	$(PYTHON) scripts/eco_cone.py --new $< --old $(ECO_BASE)/final.v --out $(BUILD)/eco_routed.v --tcl $@ $(ECO_CONE_ARGS) \
	    > $(BUILD)/eco_cone.log
	grep "cells added" $(BUILD)/eco_cone.log

$(BUILD)/base.odb: $(ECO_BASE)/final.odb
	mkdir -p $(@D)
	cp $< $@

# edit, placement and repair of the new cells, with every other cell locked
$(BUILD)/patched.odb: $(BUILD)/base.odb $(BUILD)/eco_cone.tcl flow/setup.tcl flow/eco_patch.tcl
	$(LAYPNR_RUN) -log $(BUILD)/eco_patch.log flow/eco_patch.tcl > /dev/null || { grep -h "^eco:" $(BUILD)/eco_patch.log; exit 1; }
	grep -h "^eco:" $(BUILD)/eco_patch.log

include tools/eco_route.mk

# the final database, checked whole, and every clock net's wiring compared with 1.0
$(BUILD)/final.odb: $(BUILD)/spliced.odb $(BUILD)/synth.v flow/setup.tcl flow/eco_finish.tcl scripts/eco_splice.py
	$(LAYPNR_RUN) -log $(BUILD)/eco.log flow/eco_finish.tcl > /dev/null || { grep -h "^eco:\|^timing:\|^route:" $(BUILD)/eco.log; exit 1; }
	grep -h "^eco:\|^timing:\|^route:" $(BUILD)/eco.log
	$(PYTHON) scripts/eco_splice.py --patched $(ECO_BASE)/final.def --compare $(BUILD)/final.def || { rm $@; exit 1; }

# the intermediate netlists that guide the equivalence check from the RTL to the 1.1 netlists: the word-level stages of
# the 1.1 synthesis, and the bit-level stages of the 1.0 synthesis with the same cones copied in, whose structure the
# 1.1 netlists keep; the ladder's register records are those of 1.0
ECO_BIT_STAGES = cells adders mapped sized

$(BUILD)/stages/hints.lec: $(BUILD)/resynth/synth.v $(ECO_BASE)/synth.v scripts/eco_hints.py
	rm -rf $(@D)
	cp -r $(BUILD)/resynth/stages $(@D)
	cp $(ECO_BASE)/stages/ladder.txt $(ECO_BASE)/stages/hints.lec $(@D)/
	for stage in $(ECO_BIT_STAGES); do \
	    $(PYTHON) scripts/eco_hints.py --new $(BUILD)/resynth/stages/$$stage.v --old $(ECO_BASE)/stages/$$stage.v \
	        --out $(@D)/$$stage.v --names $(ECO_BASE)/stages/read.v $(ECO_HINT_ARGS) || exit 1; \
	done

equivalence equivalence-bad equivalence-synth: $(BUILD)/stages/hints.lec
