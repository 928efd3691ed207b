VIEWS_THREADS ?= 4
VIEWS_RUN = NUM_CORES=$(VIEWS_THREADS) $(LAYPNR) -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEW_NOTE = written by make views from the routed layout
VIEW_WORK = $(BUILD)/views-work
VIEW_CORNER_ss = slow
VIEW_CORNER_ff = fast

ifeq ($(VIEWS_FROM_SIGNOFF),1)
# timing views on the parasitics that the sign-off extracts, one session a mode and corner, with the writer's output
# corrected where it leaves out the constraints' exceptions and derates
VIEW_NOTE = written by make views from the routed layout and the parasitics of the sign-off
VIEW_MODES := func shift
VIEW_SDC_func := constraints/func.sdc
VIEW_SDC_shift := constraints/shift_scan_en.sdc
VIEW_LIBRARY_func = thc_$(1)
VIEW_LIBRARY_shift = thc_shift_$(1)
VIEW_DRIVER := BUFx4_ASAP7_75t_L
VIEW_DRIVER_LIBRARY = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_$(1)_nldm_220122.lib.gz
VIEW_FIX_ARGS := --late 1.05 --early 0.95 --driver $(VIEW_DRIVER) --hold-uncertainty clk:8 --hold-uncertainty hclk:8
VIEW_PARASITICS := build/signoff/parasitics-$(RELEASE)
VIEW_SDC_NAMES := $(foreach mode,$(VIEW_MODES),$(foreach corner,ss tt ff,thc_$(mode)_$(corner).sdc))
VIEW_PARENT_NAMES := $(foreach mode,$(VIEW_MODES),$(foreach corner,ss ff,thc_parent_$(mode)_$(corner).sdc))
VIEW_FILES := $(addprefix $(BUILD)/views/,thc.gds thc.v thc.spef thc.lef thc_ss.lib thc_ff.lib thc_shift_ss.lib \
    thc_shift_ff.lib $(VIEW_SDC_NAMES) $(VIEW_PARENT_NAMES))

# the sign-off's own extraction of this layout, which its whole run repeats
$(VIEW_PARASITICS)/parasitics/SS.spef: $(BUILD)/final.def $(BUILD)/final.gds
	signoff run $(SIGNOFF_CONFIG) --only parasitics --out $(VIEW_PARASITICS) > $(BUILD)/parasitics.log 2>&1 || \
	    { cat $(BUILD)/parasitics.log; exit 1; }
	for corner in SS TT FF; do test -s $(VIEW_PARASITICS)/parasitics/$$corner.spef || exit 1; done

$(VIEW_WORK)/model_%.sdc: $(VIEW_SDC_func) $(VIEW_SDC_shift)
	mkdir -p $(@D)
	sed '/^set_driving_cell/d' $(VIEW_SDC_$*) > $@
	! grep -q set_driving_cell $@

# mode, corner tag, corner of the kit
define liberty_view
$(BUILD)/views/$(call VIEW_LIBRARY_$(1),$(2)).lib: $(BUILD)/final.odb $(VIEW_WORK)/model_$(1).sdc flow/views.tcl \
    scripts/liberty_fix.py $(VIEW_PARASITICS)/parasitics/SS.spef
	mkdir -p $$(@D)
	VIEWS_CORNER=$(VIEW_CORNER_$(2)) VIEWS_SDC=$(VIEW_WORK)/model_$(1).sdc VIEWS_SPEF=$(VIEW_PARASITICS)/parasitics/$(3).spef \
	    VIEWS_LIBRARY=$(call VIEW_LIBRARY_$(1),$(2)) VIEWS_MEASURE=1 VIEWS_DRIVER=$(VIEW_DRIVER) \
	    $(VIEWS_RUN) -log $(VIEW_WORK)/$(call VIEW_LIBRARY_$(1),$(2)).log flow/views.tcl > /dev/null || \
	    { tail -20 $(VIEW_WORK)/$(call VIEW_LIBRARY_$(1),$(2)).log; exit 1; }
	$(PYTHON) scripts/liberty_fix.py --mode $(1) $(VIEW_FIX_ARGS) --driver-library $(call VIEW_DRIVER_LIBRARY,$(3)) \
	    --measure $(VIEW_WORK)/$(call VIEW_LIBRARY_$(1),$(2)).log $(VIEW_WORK)/$(call VIEW_LIBRARY_$(1),$(2)).lib $$@.tmp \
	    > $(VIEW_WORK)/$(call VIEW_LIBRARY_$(1),$(2))_fix.log || { grep FAIL $(VIEW_WORK)/$(call VIEW_LIBRARY_$(1),$(2))_fix.log; exit 1; }
	sed -i '1s|^/\*.*\*/$$$$|/* $(VIEW_NOTE), corrected by scripts/liberty_fix.py */|' $$@.tmp
	head -1 $$@.tmp | grep -qF '$(VIEW_NOTE)'
	mv $$@.tmp $$@
	grep -h "^views: .*worst\|^views: insertion" $(VIEW_WORK)/$(call VIEW_LIBRARY_$(1),$(2)).log
	grep -hv "^liberty: hold raised on \(rise\|fall\)" $(VIEW_WORK)/$(call VIEW_LIBRARY_$(1),$(2))_fix.log
endef
$(eval $(call liberty_view,func,ss,SS))
$(eval $(call liberty_view,func,ff,FF))
$(eval $(call liberty_view,shift,ss,SS))
$(eval $(call liberty_view,shift,ff,FF))

# the sign-off's parasitics, which hold the same extraction for every corner
$(BUILD)/views/thc.spef: $(VIEW_PARASITICS)/parasitics/SS.spef
	mkdir -p $(@D)
	cmp $(VIEW_PARASITICS)/parasitics/SS.spef $(VIEW_PARASITICS)/parasitics/FF.spef
	cmp $(VIEW_PARASITICS)/parasitics/SS.spef $(VIEW_PARASITICS)/parasitics/TT.spef
	cp $< $@

# the parent's exceptions that the Liberty views cannot state, from the integration notes
$(BUILD)/views/thc_parent_%.sdc: $(BUILD)/views/thc.v doc/integration.rst scripts/parent_constraints.py scripts/notes_tables.py
	mkdir -p $(VIEW_WORK)
	cd scripts && $(PYTHON) parent_constraints.py --notes ../doc/integration.rst --netlist ../$(BUILD)/views/thc.v \
	    --mode $(word 1,$(subst _, ,$*)) --corner $(word 2,$(subst _, ,$*)) --base ../$(VIEW_WORK)/parent_base_$*.sdc \
	    --exceptions ../$@
else
VIEW_FILES := $(addprefix $(BUILD)/views/,thc.gds thc.v thc.spef thc.sdc thc.lef thc_ss.lib thc_ff.lib)
endif

# timing views, one session a corner
$(BUILD)/views/thc_%.lib: $(BUILD)/final.odb $(VIEW_WORK)/model.sdc flow/views.tcl
	mkdir -p $(@D)
	VIEWS_CORNER=$(VIEW_CORNER_$*) VIEWS_SDC=$(VIEW_WORK)/model.sdc $(VIEWS_RUN) -log $(VIEW_WORK)/$*.log flow/views.tcl \
	    > /dev/null || { tail -20 $(VIEW_WORK)/$*.log; exit 1; }
	sed '1s|^/\*.*\*/$$|/* $(VIEW_NOTE) */|' $(VIEW_WORK)/thc_$*.lib > $@.tmp
	head -1 $@.tmp | grep -qF '$(VIEW_NOTE)'
	mv $@.tmp $@
	grep -h "^views:" $(VIEW_WORK)/$*.log

# abstract
$(BUILD)/views/thc.lef: $(BUILD)/final.odb flow/views_lef.tcl
	mkdir -p $(@D) $(VIEW_WORK)
	$(VIEWS_RUN) -log $(VIEW_WORK)/lef.log flow/views_lef.tcl > /dev/null || { tail -20 $(VIEW_WORK)/lef.log; exit 1; }
	sed '1s|^#.*|# $(VIEW_NOTE)|' $(VIEW_WORK)/thc.lef > $@.tmp
	head -1 $@.tmp | grep -qF '$(VIEW_NOTE)'
	mv $@.tmp $@
	grep -h "^views:" $(VIEW_WORK)/lef.log

# constraints of the final session, resolved
# the driving cell is written with the name of the slow library, which is dropped so that the file reads at any corner
$(BUILD)/views/thc.sdc: $(BUILD)/final.odb flow/setup.tcl flow/views_sdc.tcl $(SDC_FILE)
	mkdir -p $(@D) $(VIEW_WORK)
	$(VIEWS_RUN) -log $(VIEW_WORK)/sdc.log flow/views_sdc.tcl > /dev/null || { tail -20 $(VIEW_WORK)/sdc.log; exit 1; }
	sed -e '1s|^#.*|# $(VIEW_NOTE)|' -e '/^set_driving_cell/s| -library [^ ]*||' $(VIEW_WORK)/thc.sdc > $@.tmp
	head -1 $@.tmp | grep -qF '$(VIEW_NOTE)'
	mv $@.tmp $@
