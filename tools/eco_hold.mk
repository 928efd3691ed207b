# release 1.2.1: the routed layout of 1.2 with the scan enable's hold mended in shift mode, through the ECO stages of
# release 1.1, with the netlist and the synthesis stages of 1.2 as they are
HOLD_SDC = constraints/shift_scan_en.sdc

include tools/eco_base.mk

# scan enable endpoints under the hold margin at the fast corner, on the base's own extraction, and a delay cell for
# each of their driver nets
$(BUILD)/eco_hold.tcl: $(BUILD)/base.odb $(ECO_BASE)/final.spef $(HOLD_SDC) flow/setup.tcl flow/eco_hold_select.tcl
	ECO_BASE_SPEF=$(ECO_BASE)/final.spef SDC_FILE=$(HOLD_SDC) ECO_EDIT=$@ \
	    $(LAYPNR_RUN) -log $(BUILD)/eco_hold_select.log flow/eco_hold_select.tcl > /dev/null \
	    || { grep -h "^eco:" $(BUILD)/eco_hold_select.log; exit 1; }
	grep -h "^eco:" $(BUILD)/eco_hold_select.log

# the 1.2 shift constraints hold the scan enable on, so the selection must find nothing to mend and refuse
eco-hold-select-bad: $(BUILD)/base.odb
	rm -f $(BUILD)/bad_select.tcl
	ECO_BASE_SPEF=$(ECO_BASE)/final.spef SDC_FILE=constraints/shift.sdc ECO_EDIT=$(BUILD)/bad_select.tcl \
	    $(LAYPNR_RUN) -log $(BUILD)/bad_select.log flow/eco_hold_select.tcl > /dev/null; test $$? -eq 1
	grep "eco: FAIL no scan_en endpoint under 25.0 ps of hold at fast" $(BUILD)/bad_select.log
	test ! -e $(BUILD)/bad_select.tcl

# the shift constraints with a second input delay on the output of the scan enable's port buffer, from which the worst
# hold of the two ring endpoints then starts, so the selection must refuse them as paths from elsewhere
eco-hold-select-start-bad: $(BUILD)/base.odb
	sed '$$a set_input_delay {*}$$outside -min 0 [get_pins port_buffer8051/Y]' $(HOLD_SDC) \
	    > $(BUILD)/bad_select_start.sdc
	! cmp -s $(HOLD_SDC) $(BUILD)/bad_select_start.sdc
	rm -f $(BUILD)/bad_select_start.tcl
	ECO_BASE_SPEF=$(ECO_BASE)/final.spef SDC_FILE=$(BUILD)/bad_select_start.sdc ECO_EDIT=$(BUILD)/bad_select_start.tcl \
	    $(LAYPNR_RUN) -log $(BUILD)/bad_select_start.log flow/eco_hold_select.tcl > /dev/null; test $$? -eq 1
	grep "eco: FAIL u_adaptation.u_steering.ring\[24\]\[31\]\$$_DFFE_PP_/SE at -8.5 ps is not a scan_en path (worst hold from port_buffer8051/Y)" \
	    $(BUILD)/bad_select_start.log
	test ! -e $(BUILD)/bad_select_start.tcl

# a copy of the base with one ring endpoint behind an AND gate on the port buffer's net, still timed from scan_en but off
# the buffer tree, so the selection must refuse it
eco-hold-select-tree-bad: $(BUILD)/base.odb scripts/eco_tree_bad.tcl
	rm -rf $(BUILD)/bad_tree $(BUILD)/bad_select_tree.tcl
	mkdir -p $(BUILD)/bad_tree
	BAD_PIN='u_adaptation.u_steering.ring[24][31]$$_DFFE_PP_/SE' BAD_DB=$(BUILD)/bad_tree/base.odb \
	    $(LAYPNR_RUN) -log $(BUILD)/bad_tree/edit.log scripts/eco_tree_bad.tcl > /dev/null \
	    || { tail -5 $(BUILD)/bad_tree/edit.log; exit 1; }
	grep -h "^eco:" $(BUILD)/bad_tree/edit.log
	RESULTS_DIR=$(BUILD)/bad_tree ECO_BASE_SPEF=$(ECO_BASE)/final.spef SDC_FILE=$(HOLD_SDC) ECO_EDIT=$(BUILD)/bad_select_tree.tcl \
	    $(LAYPNR_RUN) -log $(BUILD)/bad_select_tree.log flow/eco_hold_select.tcl > /dev/null; test $$? -eq 1
	grep "eco: FAIL u_adaptation.u_steering.ring\[24\]\[31\]\$$_DFFE_PP_/SE at 1.4 ps is not a scan_en path (worst hold from scan_en)" \
	    $(BUILD)/bad_select_tree.log
	test ! -e $(BUILD)/bad_select_tree.tcl

# edit and placement of the delay cells, with every other cell locked and no repair
$(BUILD)/patched.odb: $(BUILD)/base.odb $(BUILD)/eco_hold.tcl flow/setup.tcl flow/eco_patch.tcl
	ECO_EDIT=$(BUILD)/eco_hold.tcl ECO_REPAIR=0 SDC_FILE=$(HOLD_SDC) \
	    $(LAYPNR_RUN) -log $(BUILD)/eco_patch.log flow/eco_patch.tcl > /dev/null || { grep -h "^eco:" $(BUILD)/eco_patch.log; exit 1; }
	grep -h "^eco:" $(BUILD)/eco_patch.log

# the final database, checked whole and timed in both modes, and every clock net's wiring compared with 1.2
HOLD_CHECK = SDC_FILE=$(HOLD_SDC) ECO_BASE_LOG=$(ECO_BASE)/eco.log $(LAYPNR_RUN)

$(BUILD)/final.odb: $(BUILD)/spliced.odb $(BUILD)/synth.v flow/setup.tcl flow/eco_finish.tcl flow/eco_hold_check.tcl \
        scripts/eco_splice.py
	ECO_NEW_PATHS=0 $(LAYPNR_RUN) -log $(BUILD)/eco.log flow/eco_finish.tcl > /dev/null \
	    || { grep -h "^eco:\|^timing:\|^route:" $(BUILD)/eco.log; exit 1; }
	grep -h "^eco:\|^timing:\|^route:" $(BUILD)/eco.log
	$(HOLD_CHECK) -log $(BUILD)/eco_hold_check.log flow/eco_hold_check.tcl > /dev/null \
	    || { grep -h "^eco:\|^timing:" $(BUILD)/eco_hold_check.log; rm $@; exit 1; }
	grep -h "^eco:\|^timing:" $(BUILD)/eco_hold_check.log
	$(PYTHON) scripts/eco_splice.py --patched $(ECO_BASE)/final.def --compare $(BUILD)/final.def || { rm $@; exit 1; }

# the check run on the unmended 1.2 layout, against a copy of its log with the slow functional setup made worse, which
# it must refuse on each count
eco-hold-check-bad: $(BUILD)/eco_hold.tcl
	sed -E '/^timing: slow /s/setup worst +[-0-9.]+/setup worst -1.0/' $(ECO_BASE)/eco.log > $(BUILD)/bad_eco.log
	! cmp -s $(ECO_BASE)/eco.log $(BUILD)/bad_eco.log
	ECO_CHECK_DB=base ECO_CHECK_SPEF=$(ECO_BASE)/final.spef ECO_CHECK_LOG=$(BUILD)/bad_eco.log \
	    $(HOLD_CHECK) -log $(BUILD)/bad_check.log flow/eco_hold_check.tcl > /dev/null; test $$? -eq 1
	grep "eco: FAIL u_adaptation.u_steering.ring\[24\]\[31\]\$$_DFFE_PP_/SE is on net7546, not eco_hold_net_0" $(BUILD)/bad_check.log
	grep "eco: FAIL u_adaptation.u_steering.ring\[24\]\[31\]\$$_DFFE_PP_/SE shift hold -8.5 ps at fast" $(BUILD)/bad_check.log
	grep "eco: FAIL functional slow setup -1.0 ps, worse than" $(BUILD)/bad_check.log

.PHONY: eco-hold-select-bad eco-hold-select-start-bad eco-hold-select-tree-bad eco-hold-check-bad
