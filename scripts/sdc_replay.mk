# constraints of each mode and corner, and their replay against the sign-off
# both run in openroad, the sign-off's own timer: the router's timer differs from it by up to 33 ps at some endpoints
# (the kit's conditional AO arcs, output delays from a reference pin), and at FF its choice of reference register
# moved every port path of a view by 1.5 ps
SDC_PARASITICS ?= $(SIGNOFF_OUT)/parasitics
SDC_SIGNOFF_TIMING ?= $(SIGNOFF_OUT)/timing
SDC_MODE_func ?= constraints/func.sdc
SDC_MODE_shift ?= constraints/shift_scan_en.sdc
SDC_VIEWS_DIR ?= $(BUILD)/views
SDC_NETLIST ?= $(BUILD)/views/thc.v
SDC_WORK ?= $(BUILD)/sdc-work
SDC_THREADS ?= 4
SDC_OPENROAD = NUM_CORES=$(SDC_THREADS) openroad -no_init -no_splash -threads $(SDC_THREADS) -exit
SDC_NOTE = written by make views from the routed layout and the sign-off parasitics
SDC_TAG_ss = SS
SDC_TAG_tt = TT
SDC_TAG_ff = FF
SDC_PAIRS := $(foreach mode,func shift,$(foreach corner,ss tt ff,$(mode)_$(corner)))
SDC_VIEWS := $(foreach pair,$(SDC_PAIRS),$(SDC_VIEWS_DIR)/thc_$(pair).sdc)

# one session a mode and corner with that corner's libraries alone, since the reset bounds take each corner's own mean
# clock arrival
# the sign-off extracts every corner at once, so the slow file stands for all three; the driving cell is written with
# the name of the corner's library, which is dropped as in thc.sdc
define SDC_VIEW_RULE
$(SDC_VIEWS_DIR)/thc_$(1)_$(2).sdc: $(BUILD)/final.odb $(SDC_MODE_$(1)) $(SDC_PARASITICS)/SS.spef flow/views_sdc_corner.tcl \
    scripts/read_layout.tcl
	mkdir -p $$(@D) $(SDC_WORK)
	VIEWS_CORNER=$(2) VIEWS_SDC=$(SDC_MODE_$(1)) VIEWS_DEF=$(BUILD)/final.def VIEWS_SPEF=$(SDC_PARASITICS)/$(SDC_TAG_$(2)).spef \
	    VIEWS_SDC_OUT=$(SDC_WORK)/thc_$(1)_$(2).sdc $(SDC_OPENROAD) flow/views_sdc_corner.tcl > $(SDC_WORK)/thc_$(1)_$(2).log 2>&1 \
	    || { tail -20 $(SDC_WORK)/thc_$(1)_$(2).log; exit 1; }
	sed -e '1s|^#.*|# $(SDC_NOTE)|' -e '/^set_driving_cell/s| -library [^ ]*||' $(SDC_WORK)/thc_$(1)_$(2).sdc > $$@.tmp
	head -1 $$@.tmp | grep -qF '$(SDC_NOTE)'
	! grep -v '^#' $$@.tmp | grep -q nldm
	mv $$@.tmp $$@
	grep -h "^views:" $(SDC_WORK)/thc_$(1)_$(2).log
endef
$(foreach mode,func shift,$(foreach corner,ss tt ff,$(eval $(call SDC_VIEW_RULE,$(mode),$(corner)))))

sdc-views: $(SDC_VIEWS)

# the replay reads what a parent reads: the kit's own views, the netlist, the sign-off's parasitics and one view
SDC_REPLAY_RUN = $(SDC_OPENROAD) scripts/sdc_replay.tcl
SDC_COMPARE = $(PYTHON) scripts/sdc_compare.py --tolerance 1.0

define SDC_REPLAY_RULE
$(SDC_WORK)/replay_$(1)_$(2).tsv: $(SDC_VIEWS_DIR)/thc_$(1)_$(2).sdc $(SDC_NETLIST) scripts/sdc_replay.tcl
	mkdir -p $(SDC_WORK)
	REPLAY_CORNER=$(2) REPLAY_NETLIST=$(SDC_NETLIST) REPLAY_SDC=$$< REPLAY_SPEF=$(SDC_PARASITICS)/$(SDC_TAG_$(2)).spef \
	    REPLAY_OUT=$$@.tmp $(SDC_REPLAY_RUN) > $(SDC_WORK)/replay_$(1)_$(2).log 2>&1 || { tail -20 $(SDC_WORK)/replay_$(1)_$(2).log; exit 1; }
	mv $$@.tmp $$@
endef
$(foreach mode,func shift,$(foreach corner,ss tt ff,$(eval $(call SDC_REPLAY_RULE,$(mode),$(corner)))))

# every endpoint and check within 1 ps of the sign-off, and the same constrained and unconstrained endpoints
# the sign-off audits its constraints at the slow corner only, and that count holds for every corner
sdc-replay: $(foreach pair,$(SDC_PAIRS),$(SDC_WORK)/replay_$(pair).tsv)
	status=0; \
	for pair in $(SDC_PAIRS); do \
	    mode=$${pair%_*}; corner=$$(echo $${pair#*_} | tr a-z A-Z); \
	    $(SDC_COMPARE) --signoff $(SDC_SIGNOFF_TIMING)/$$mode/$$corner/sta.tsv --audit $(SDC_SIGNOFF_TIMING)/$$mode/SS/audit.tsv \
	        --replay $(SDC_WORK)/replay_$$pair.tsv --label "$$mode $$corner" || status=1; \
	done; \
	exit $$status

# two bad inputs, which the comparison must refuse: the slow functional view read at the fast corner, whose reset bound
# then counts from the slow clock arrival, and the slow functional view with the input delay of tx_valid moved by 2 ps
# and the output delays of rx0_out_valid taken out
SDC_BAD = $(SDC_WORK)/bad

sdc-replay-bad: $(SDC_VIEWS_DIR)/thc_func_ss.sdc $(SDC_NETLIST) scripts/sdc_replay.tcl
	mkdir -p $(SDC_BAD)
	REPLAY_CORNER=ff REPLAY_NETLIST=$(SDC_NETLIST) REPLAY_SDC=$(SDC_VIEWS_DIR)/thc_func_ss.sdc \
	    REPLAY_SPEF=$(SDC_PARASITICS)/FF.spef REPLAY_OUT=$(SDC_BAD)/slow_at_ff.tsv $(SDC_REPLAY_RUN) > $(SDC_BAD)/slow_at_ff.log 2>&1
	$(SDC_COMPARE) --signoff $(SDC_SIGNOFF_TIMING)/func/FF/sta.tsv --audit $(SDC_SIGNOFF_TIMING)/func/SS/audit.tsv \
	    --replay $(SDC_BAD)/slow_at_ff.tsv --label "func FF" > $(SDC_BAD)/slow_at_ff.txt; test $$? -eq 1
	grep "FAIL func FF recovery at u_rst_core.stage\[0\]\$$_DFF_PP1_/SETN: sign-off" $(SDC_BAD)/slow_at_ff.txt
	awk '/^set_input_delay .* -max .*\[get_ports \{tx_valid\}\]$$/ { $$2 = sprintf("%.4f", $$2 + 2) } \
	    !/^set_output_delay .*\[get_ports \{rx0_out_valid\}\]$$/' $(SDC_VIEWS_DIR)/thc_func_ss.sdc > $(SDC_BAD)/ports.sdc
	test "$$(diff $(SDC_VIEWS_DIR)/thc_func_ss.sdc $(SDC_BAD)/ports.sdc | grep -c '^[<>]')" = 4
	REPLAY_CORNER=ss REPLAY_NETLIST=$(SDC_NETLIST) REPLAY_SDC=$(SDC_BAD)/ports.sdc \
	    REPLAY_SPEF=$(SDC_PARASITICS)/SS.spef REPLAY_OUT=$(SDC_BAD)/ports.tsv $(SDC_REPLAY_RUN) > $(SDC_BAD)/ports.log 2>&1
	$(SDC_COMPARE) --signoff $(SDC_SIGNOFF_TIMING)/func/SS/sta.tsv --audit $(SDC_SIGNOFF_TIMING)/func/SS/audit.tsv \
	    --replay $(SDC_BAD)/ports.tsv --label "func SS" > $(SDC_BAD)/ports.txt; test $$? -eq 1
	grep "FAIL func SS setup at u_datapath.tx_strobe\$$_SDFF_PP0_/D: sign-off" $(SDC_BAD)/ports.txt
	grep "FAIL func SS output setup at rx0_out_valid constrained in the sign-off only" $(SDC_BAD)/ports.txt
	grep "FAIL func SS unconstrained endpoints: sign-off [0-9]*, replay" $(SDC_BAD)/ports.txt

.PHONY: sdc-views sdc-replay sdc-replay-bad
