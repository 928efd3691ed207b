# the parent is timed in openroad, the sign-off's own timer, since the router's timer reads some hold checks behind the
# kit's AO cells up to 13 ps apart from it
READBACK_DIR ?= $(BUILD)/readback/timing
READBACK_VIEWS ?= $(BUILD)/views
READBACK_PARASITICS ?= $(VIEW_PARASITICS)/parasitics
READBACK_THREADS ?= 4
READBACK_CASES := func_ss func_ff shift_ss shift_ff
READBACK_LIBERTY_func_ss = $(READBACK_VIEWS)/thc_ss.lib
READBACK_LIBERTY_func_ff = $(READBACK_VIEWS)/thc_ff.lib
READBACK_LIBERTY_shift_ss = $(READBACK_VIEWS)/thc_shift_ss.lib
READBACK_LIBERTY_shift_ff = $(READBACK_VIEWS)/thc_shift_ff.lib
READBACK_RUN = PARENT_WORK=$(READBACK_DIR) PARENT_VIEWS=$(READBACK_VIEWS) NUM_CORES=$(READBACK_THREADS) \
    openroad -no_init -no_splash -threads $(READBACK_THREADS) -exit
READBACK_CASE = PARENT_MODE=$(word 1,$(subst _, ,$*)) PARENT_CORNER=$(word 2,$(subst _, ,$*))
READBACK_CORNER = $(shell echo $(word 2,$(subst _, ,$*)) | tr a-z A-Z)

# the parent's netlist and constraints from the integration notes, and the block's own derates and false paths from its
# constraints of the same mode and corner
$(READBACK_DIR)/parent_%.sdc $(READBACK_DIR)/parent_exceptions_%.sdc: $(READBACK_VIEWS)/thc.v doc/integration.rst \
    scripts/parent_constraints.py scripts/notes_tables.py
	mkdir -p $(READBACK_DIR)
	cd scripts && $(PYTHON) parent_constraints.py --notes ../doc/integration.rst --netlist ../$(READBACK_VIEWS)/thc.v \
	    --mode $(word 1,$(subst _, ,$*)) --corner $(word 2,$(subst _, ,$*)) --verilog ../$(READBACK_DIR)/parent.v \
	    --base ../$(READBACK_DIR)/parent_$*.sdc --exceptions ../$(READBACK_DIR)/parent_exceptions_$*.sdc

$(READBACK_DIR)/block_%.sdc: $(READBACK_VIEWS)/thc_%.sdc
	mkdir -p $(READBACK_DIR)
	sed -e ':join' -e '/\\$$/N; s/\\\n//; t join' $< | grep "^set_timing_derate\|^set_false_path" > $@
	grep -q "^set_timing_derate -early" $@

# the parent with the block as its Liberty view, not derated, and flat on the sign-off's parasitics of the corner
$(READBACK_DIR)/checks_liberty_%.tsv: $(READBACK_DIR)/parent_%.sdc $(READBACK_VIEWS)/thc.lef scripts/parent_timing.tcl
	$(READBACK_CASE) PARENT_KIND=liberty PARENT_LIBERTY=$(READBACK_LIBERTY_$*) $(READBACK_RUN) \
	    -log $(READBACK_DIR)/liberty_$*.log scripts/parent_timing.tcl > /dev/null || { tail -5 $(READBACK_DIR)/liberty_$*.log; exit 1; }
	grep -h "^parent:" $(READBACK_DIR)/liberty_$*.log

$(READBACK_DIR)/checks_flat_%.tsv: $(READBACK_DIR)/parent_%.sdc $(READBACK_DIR)/block_%.sdc scripts/parent_timing.tcl
	$(READBACK_CASE) PARENT_KIND=flat PARENT_SPEF=$(READBACK_PARASITICS)/$(READBACK_CORNER).spef $(READBACK_RUN) \
	    -log $(READBACK_DIR)/flat_$*.log scripts/parent_timing.tcl > /dev/null || { tail -5 $(READBACK_DIR)/flat_$*.log; exit 1; }
	grep -h "^parent:" $(READBACK_DIR)/flat_$*.log

# every mode and corner is compared before the verdict
readback-timing: $(foreach case,$(READBACK_CASES),$(READBACK_DIR)/checks_liberty_$(case).tsv $(READBACK_DIR)/checks_flat_$(case).tsv) \
    $(READBACK_DIR)/checks_flat_func_tt.tsv
	status=0; \
	for case in $(READBACK_CASES); do \
	    mode=$${case%_*}; corner=$${case#*_}; \
	    lib=$$(case $$case in func_*) echo thc_$$corner;; *) echo thc_shift_$$corner;; esac); \
	    (cd scripts && $(PYTHON) parent_compare.py --liberty-checks ../$(READBACK_DIR)/checks_liberty_$$case.tsv \
	        --flat-checks ../$(READBACK_DIR)/checks_flat_$$case.tsv --liberty ../$(READBACK_VIEWS)/$$lib.lib \
	        --notes ../doc/integration.rst --netlist ../$(READBACK_VIEWS)/thc.v --mode $$mode --corner $$corner) \
	        > $(READBACK_DIR)/compare_$$case.log || status=1; \
	    grep -v "^LIST" $(READBACK_DIR)/compare_$$case.log | grep -v "^PASS .*: [0-9]* checks in both" ; \
	    grep -c "^LIST" $(READBACK_DIR)/compare_$$case.log | sed "s/^/$$case: checks more than 10 ps pessimistic: /"; \
	done; \
	grep -h "^arrival\|^mean" $(READBACK_DIR)/checks_flat_func_tt.tsv | sed 's/^/func TT: /'; \
	exit $$status

# the released 1.2 Liberty view in place of the corrected one, and one check of the corrected view made 3 ps optimistic
# where it is not the worst of its pin, each of which the comparison must refuse
READBACK_BAD = $(READBACK_DIR)/bad

readback-timing-bad: $(READBACK_DIR)/checks_flat_func_ss.tsv $(READBACK_DIR)/checks_liberty_func_ss.tsv
	rm -rf $(READBACK_BAD)
	mkdir -p $(READBACK_BAD)
	cp $(READBACK_DIR)/parent.v $(READBACK_DIR)/parent_func_ss.sdc $(READBACK_DIR)/parent_exceptions_func_ss.sdc $(READBACK_BAD)/
	PARENT_WORK=$(READBACK_BAD) PARENT_MODE=func PARENT_CORNER=ss PARENT_KIND=liberty PARENT_LIBERTY=views-1.2/thc_ss.lib \
	    PARENT_VIEWS=$(READBACK_VIEWS) NUM_CORES=$(READBACK_THREADS) openroad -no_init -no_splash -threads $(READBACK_THREADS) \
	    -exit -log $(READBACK_BAD)/released.log scripts/parent_timing.tcl > /dev/null
	mv $(READBACK_BAD)/checks_liberty_func_ss.tsv $(READBACK_BAD)/released.tsv
	cd scripts && $(PYTHON) parent_compare.py --liberty-checks ../$(READBACK_BAD)/released.tsv \
	    --flat-checks ../$(READBACK_DIR)/checks_flat_func_ss.tsv --liberty ../views-1.2/thc_ss.lib --notes ../doc/integration.rst \
	    --netlist ../$(READBACK_VIEWS)/thc.v --mode func --corner ss > ../$(READBACK_BAD)/released.txt; test $$? -eq 1
	grep "^FAIL func SS: hresetn clk hold rise only in the Liberty run" $(READBACK_BAD)/released.txt
	grep "^FAIL func SS: .* optimistic" $(READBACK_BAD)/released.txt | head -3
	$(PYTHON) scripts/liberty_bad_arc.py --liberty $(READBACK_LIBERTY_func_ss) --liberty-checks $(READBACK_DIR)/checks_liberty_func_ss.tsv \
	    --flat-checks $(READBACK_DIR)/checks_flat_func_ss.tsv --out $(READBACK_BAD)/optimistic.lib > $(READBACK_BAD)/optimistic_arc.txt
	cat $(READBACK_BAD)/optimistic_arc.txt
	PARENT_WORK=$(READBACK_BAD) PARENT_MODE=func PARENT_CORNER=ss PARENT_KIND=liberty PARENT_LIBERTY=$(READBACK_BAD)/optimistic.lib \
	    PARENT_VIEWS=$(READBACK_VIEWS) NUM_CORES=$(READBACK_THREADS) openroad -no_init -no_splash -threads $(READBACK_THREADS) \
	    -exit -log $(READBACK_BAD)/optimistic.log scripts/parent_timing.tcl > /dev/null
	cd scripts && $(PYTHON) parent_compare.py --liberty-checks ../$(READBACK_BAD)/checks_liberty_func_ss.tsv \
	    --flat-checks ../$(READBACK_DIR)/checks_flat_func_ss.tsv --liberty ../$(READBACK_BAD)/optimistic.lib \
	    --notes ../doc/integration.rst --netlist ../$(READBACK_VIEWS)/thc.v --mode func --corner ss \
	    > ../$(READBACK_BAD)/optimistic.txt; test $$? -eq 1
	grep -F "$$(cut -f1 $(READBACK_BAD)/optimistic_arc.txt)" $(READBACK_BAD)/optimistic.txt

.SECONDARY: $(foreach case,$(READBACK_CASES) func_tt,$(addprefix $(READBACK_DIR)/,parent_$(case).sdc \
    parent_exceptions_$(case).sdc block_$(case).sdc))

.PHONY: readback-timing readback-timing-bad
