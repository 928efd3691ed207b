MEASURE_DEF ?= $(BUILD)/final.def
MEASURE_DIR ?= $(BUILD)/measure
CLOCK_SPEF ?=
CLOCK_SPEF_DIR ?=

MEASURE_RUN = MEASURE_DEF=$(MEASURE_DEF) openroad -no_init -no_splash -exit

measure: utilization vt-share clock-tree clock-tree-flow
measure-bad: utilization-bad vt-share-bad clock-tree-bad

# utilization of the core by standard cells, taps and macros
utilization: $(MEASURE_DEF) scripts/utilization.tcl
	mkdir -p $(MEASURE_DIR)
	$(MEASURE_RUN) scripts/utilization.tcl > $(MEASURE_DIR)/utilization.log 2>&1; \
	    status=$$?; grep "^utilization:\|^Error\|^\[ERROR" $(MEASURE_DIR)/utilization.log; exit $$status

# a copy with the rows above 100 um removed, which shrinks the core to about 63% of its height
utilization-bad: $(MEASURE_DEF) scripts/utilization.tcl
	mkdir -p $(MEASURE_DIR)
	awk '$$1 != "ROW" || $$5 < 100000' $(MEASURE_DEF) > $(MEASURE_DIR)/bad_core.def
	MEASURE_DEF=$(MEASURE_DIR)/bad_core.def openroad -no_init -no_splash -exit scripts/utilization.tcl \
	    > $(MEASURE_DIR)/bad_core.log 2>&1; test $$? -eq 1
	grep "^utilization: FAIL .* above the limit of" $(MEASURE_DIR)/bad_core.log

# SLVT share of the standard cells
vt-share: $(MEASURE_DEF) scripts/vt_share.tcl
	mkdir -p $(MEASURE_DIR)
	$(MEASURE_RUN) scripts/vt_share.tcl > $(MEASURE_DIR)/vt_share.log 2>&1; \
	    status=$$?; grep "^vt:\|^Error\|^\[ERROR" $(MEASURE_DIR)/vt_share.log; exit $$status

# a copy with every RVT cell swapped for its SLVT twin, which has the same outline
vt-share-bad: $(MEASURE_DEF) scripts/vt_share.tcl
	mkdir -p $(MEASURE_DIR)
	sed '/^COMPONENTS/,/^END COMPONENTS/s/_ASAP7_75t_R /_ASAP7_75t_SL /' $(MEASURE_DEF) > $(MEASURE_DIR)/bad_vt.def
	MEASURE_DEF=$(MEASURE_DIR)/bad_vt.def openroad -no_init -no_splash -exit scripts/vt_share.tcl \
	    > $(MEASURE_DIR)/bad_vt.log 2>&1; test $$? -eq 1
	grep "^vt: FAIL SLVT share" $(MEASURE_DIR)/bad_vt.log

# insertion delay, skew over the flops and over all sinks, and port register spread at SS, TT and FF
# CLOCK_SPEF_DIR names a folder with SS.spef, TT.spef and FF.spef, such as the parasitics of a sign-off run, and
# CLOCK_SPEF one file for every corner; with neither the parasitics are estimated from placement
clock-tree: $(MEASURE_DEF) scripts/clock_report.tcl
	mkdir -p $(MEASURE_DIR)
	status=0; \
	for corner in SS TT FF; do \
	    CLOCK_CORNER=$$corner CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_SPEF_DIR=$(CLOCK_SPEF_DIR) CLOCK_JUDGE=1 \
	        $(MEASURE_RUN) scripts/clock_report.tcl > $(MEASURE_DIR)/clock_$$corner.log 2>&1 || status=1; \
	    grep "^clock:\|^Error\|^\[ERROR" $(MEASURE_DIR)/clock_$$corner.log; \
	done; \
	exit $$status

# the same figures on the flow's own extraction, reported beside the judged ones
# the flow sets no via resistance, so its figures are not judged against the limits, and only a report that can't
# run fails
clock-tree-flow: $(MEASURE_DEF) $(MEASURE_DEF:.def=.spef) scripts/clock_report.tcl
	mkdir -p $(MEASURE_DIR)
	status=0; \
	for corner in SS TT FF; do \
	    CLOCK_CORNER=$$corner CLOCK_SPEF=$(MEASURE_DEF:.def=.spef) CLOCK_SPEF_DIR= CLOCK_JUDGE=0 \
	        $(MEASURE_RUN) scripts/clock_report.tcl > $(MEASURE_DIR)/clock_flow_$$corner.log 2>&1 || status=1; \
	    grep "^clock:\|^Error\|^\[ERROR" $(MEASURE_DIR)/clock_flow_$$corner.log; \
	done; \
	exit $$status

# a copy with the leaf buffer of most receive output registers mirrored across the core
# the check runs on estimated parasitics, because a SPEF of the real layout would hide the move
# a second copy has a delay cell for the leaf buffer of one history sram, which only the figure over all sinks sees
# it runs on the layout's own SPEF, because the estimates read more than 60 ps over all sinks on the unchanged layout too
# a parasitics folder with SS.spef in place, TT.spef missing and FF.spef empty fails at TT and FF, and reads no other
# corner's file and no estimates instead
clock-tree-bad: $(MEASURE_DEF) $(MEASURE_DEF:.def=.spef) scripts/clock_report.tcl scripts/move_clock_leaf.tcl \
    scripts/slow_sram_clock.tcl
	mkdir -p $(MEASURE_DIR)
	CLOCK_LEAF_FLOPS='*.u_canceller.out_*' BAD_DEF=$(MEASURE_DIR)/bad_clock.def \
	    $(MEASURE_RUN) scripts/move_clock_leaf.tcl > $(MEASURE_DIR)/bad_clock_move.log 2>&1
	grep "^move:" $(MEASURE_DIR)/bad_clock_move.log
	CLOCK_CORNER=SS CLOCK_SPEF= CLOCK_SPEF_DIR= MEASURE_DEF=$(MEASURE_DIR)/bad_clock.def openroad -no_init -no_splash -exit \
	    scripts/clock_report.tcl > $(MEASURE_DIR)/bad_clock.log 2>&1; test $$? -eq 1
	grep "^clock: SS FAIL skew .* ps above" $(MEASURE_DIR)/bad_clock.log
	grep "^clock: SS FAIL port registers .* from the mean" $(MEASURE_DIR)/bad_clock.log
	CLOCK_SRAM='*u_history_ram\[3\]*' BAD_DEF=$(MEASURE_DIR)/bad_sram_clock.def \
	    $(MEASURE_RUN) scripts/slow_sram_clock.tcl > $(MEASURE_DIR)/bad_sram_clock_swap.log 2>&1
	grep "^slow:" $(MEASURE_DIR)/bad_sram_clock_swap.log
	CLOCK_CORNER=SS CLOCK_SPEF=$(MEASURE_DEF:.def=.spef) CLOCK_SPEF_DIR= MEASURE_DEF=$(MEASURE_DIR)/bad_sram_clock.def \
	    openroad -no_init -no_splash -exit scripts/clock_report.tcl > $(MEASURE_DIR)/bad_sram_clock.log 2>&1; test $$? -eq 1
	grep "^clock: SS FAIL skew .* over all sinks above" $(MEASURE_DIR)/bad_sram_clock.log
	test -z "$(MACRO_CLOCK_GATES)" || { CLOCK_CORNER=TT CLOCK_SPEF=$(MEASURE_DEF:.def=.spef) CLOCK_SPEF_DIR= \
	    MEASURE_DEF=$(MEASURE_DIR)/bad_sram_clock.def openroad -no_init -no_splash -exit scripts/clock_report.tcl \
	    > $(MEASURE_DIR)/bad_sram_clock_tt.log 2>&1; test $$? -eq 1 && \
	    grep "^clock: TT FAIL macro clock slew" $(MEASURE_DIR)/bad_sram_clock_tt.log; }
	! grep "^clock: SS FAIL skew .* ps above" $(MEASURE_DIR)/bad_sram_clock.log
	rm -rf $(MEASURE_DIR)/bad_spef_dir
	mkdir -p $(MEASURE_DIR)/bad_spef_dir
	ln -s $(abspath $(MEASURE_DEF:.def=.spef)) $(MEASURE_DIR)/bad_spef_dir/SS.spef
	touch $(MEASURE_DIR)/bad_spef_dir/FF.spef
	for corner in TT FF; do \
	    CLOCK_CORNER=$$corner CLOCK_SPEF= CLOCK_SPEF_DIR=$(MEASURE_DIR)/bad_spef_dir $(MEASURE_RUN) scripts/clock_report.tcl \
	        > $(MEASURE_DIR)/bad_spef_dir_$$corner.log 2>&1; test $$? -eq 1 || exit 1; \
	    grep "no parasitics for $$corner in $(MEASURE_DIR)/bad_spef_dir/$$corner.spef" $(MEASURE_DIR)/bad_spef_dir_$$corner.log || exit 1; \
	    ! grep "^clock:" $(MEASURE_DIR)/bad_spef_dir_$$corner.log || exit 1; \
	done

# worst setup and hold at SS between the 128x64 macro and the solver, which reach each other through the read and the
# write registers of the correlation unit, on the SS parasitics of a sign-off run
MACRO_SPEF ?= $(if $(CLOCK_SPEF_DIR),$(CLOCK_SPEF_DIR)/SS.spef)
MACRO_THREADS ?= 4

macro-timing: $(MEASURE_DEF) scripts/macro_timing.tcl
	mkdir -p $(MEASURE_DIR)
	MACRO_SPEF=$(MACRO_SPEF) $(MEASURE_RUN) -threads $(MACRO_THREADS) scripts/macro_timing.tcl \
	    > $(MEASURE_DIR)/macro_timing.log 2>&1; \
	    status=$$?; grep "^macro:\|^Error\|^\[ERROR" $(MEASURE_DIR)/macro_timing.log; exit $$status

# worst hold at FF into the macro inputs, on the FF parasitics of a sign-off run
macro-hold: $(MEASURE_DEF) scripts/macro_hold.tcl
	mkdir -p $(MEASURE_DIR)
	MACRO_SPEF=$(CLOCK_SPEF_DIR)/FF.spef $(MEASURE_RUN) -threads $(MACRO_THREADS) scripts/macro_hold.tcl \
	    > $(MEASURE_DIR)/macro_hold.log 2>&1; \
	    status=$$?; grep "^macro:\|^Error\|^\[ERROR" $(MEASURE_DIR)/macro_hold.log; exit $$status

# no parasitics, a master that the layout does not hold, and a unit that no register stage joins to the macro
macro-timing-bad: $(MEASURE_DEF) scripts/macro_timing.tcl
	mkdir -p $(MEASURE_DIR)
	MACRO_SPEF= $(MEASURE_RUN) scripts/macro_timing.tcl > $(MEASURE_DIR)/bad_macro_spef.log 2>&1; test $$? -eq 1
	grep "no parasitics in ''" $(MEASURE_DIR)/bad_macro_spef.log
	MACRO_SPEF=$(MACRO_SPEF) MACRO_MASTER=fakeram7_64x64 $(MEASURE_RUN) scripts/macro_timing.tcl \
	    > $(MEASURE_DIR)/bad_macro_master.log 2>&1; test $$? -eq 1
	grep "no instance of fakeram7_64x64" $(MEASURE_DIR)/bad_macro_master.log
	MACRO_SPEF=$(MACRO_SPEF) MACRO_UNIT='u_datapath.u_nco.*' $(MEASURE_RUN) -threads $(MACRO_THREADS) scripts/macro_timing.tcl \
	    > $(MEASURE_DIR)/bad_macro_unit.log 2>&1; test $$? -eq 1
	grep "read registers to u_datapath.u_nco.\* has no setup paths" $(MEASURE_DIR)/bad_macro_unit.log
	! grep "^macro: SS read registers to" $(MEASURE_DIR)/bad_macro_unit.log

.PHONY: measure measure-bad utilization utilization-bad vt-share vt-share-bad clock-tree clock-tree-flow clock-tree-bad \
    macro-timing macro-timing-bad macro-hold
