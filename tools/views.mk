VIEWS_THREADS ?= 4
VIEWS_RUN = NUM_CORES=$(VIEWS_THREADS) $(LAYPNR) -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEW_NOTE = written by make views from the routed layout
VIEW_WORK = $(BUILD)/views-work
VIEW_FILES := $(addprefix $(BUILD)/views/,thc.gds thc.v thc.spef thc.sdc thc.lef thc_ss.lib thc_ff.lib)

VIEW_CORNER_ss = slow
VIEW_CORNER_ff = fast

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
