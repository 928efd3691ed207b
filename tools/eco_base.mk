# the netlist, the proof's stages and the routed database of the release that an ECO starts from
$(BUILD)/synth.v: $(ECO_BASE)/synth.v
	mkdir -p $(@D)
	cp $< $@

$(BUILD)/stages/hints.lec: $(ECO_BASE)/stages/hints.lec
	rm -rf $(@D)
	cp -r $(ECO_BASE)/stages $(@D)

equivalence equivalence-bad equivalence-synth: $(BUILD)/stages/hints.lec

$(BUILD)/base.odb: $(ECO_BASE)/final.odb
	mkdir -p $(@D)
	cp $< $@

include tools/eco_route.mk
