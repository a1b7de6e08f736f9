# Checks of the hand-off views, read as the chip's integration reads them

VIEW_CHECK ?= $(BUILD)/views_check
VIEW_LEF = $(VIEWS)/$(DESIGN).lef
VIEWS_REPORT ?= $(BUILD)/reports/views.rpt

# SDC views that the Liberty check reads, NAME.func.sdc and NAME.views.sdc;
# a second speed grade has its own
VIEW_NAME ?= $(DESIGN)

# Widest difference allowed between a view and the block at any port, in ns
# It is about three times the largest difference on the base layout (7 ps),
# and well under the 70 ps by which a fast view without the derate is off.
VIEW_TOLERANCE ?= 0.020

.PHONY: check-views check-views-lef test-views-lef-check check-views-liberty test-views-liberty-check

check-views: check-views-lef test-views-lef-check check-views-liberty test-views-liberty-check

# Abstract against the final DEF and the plan's pin edges
# $(call lef_check,lef,log)
lef_check = timeout $(CHECK_TIME_LIMIT) env VARIANT=$(VARIANT) VIEW_LEF=$(1) CHECK_DEF=$(BUILD)/final.def \
	$(call layout_session,flow/checks/check_views_lef.tcl,$(2))

check-views-lef: $(VIEW_LEF) $(BUILD)/final.def flow/checks/check_views_lef.tcl
	mkdir -p $(VIEW_CHECK)
	status=0; $(call lef_check,$(VIEW_LEF),$(VIEW_CHECK)/lef.log) || status=$$?; \
	grep -h '^Check:' $(VIEW_CHECK)/lef.log; \
	if [ $$status -ne 0 ] || ! grep -q '^Check: [0-9]* pins of .* match' $(VIEW_CHECK)/lef.log; then \
		echo "Check: FAIL the LEF check did not pass (exit $$status, log $(VIEW_CHECK)/lef.log)"; exit 1; fi

# The LEF check must fail a copy with pins moved, restacked or dropped, and
# one whose macro is wider than the die.
test-views-lef-check: $(VIEW_LEF) $(BUILD)/final.def flow/checks/check_views_lef.tcl tests/break_views_lef.py
	mkdir -p $(VIEW_CHECK)/tests
	for copy in pins size; do \
		python3 tests/break_views_lef.py $$copy $(VIEW_LEF) $(VIEW_CHECK)/tests/$$copy.lef || exit 1; \
		if $(call lef_check,$(VIEW_CHECK)/tests/$$copy.lef,$(VIEW_CHECK)/tests/lef_$$copy.log); then \
			echo "Check: FAIL the LEF check passed the $$copy copy"; exit 1; fi; \
	done
	grep -h '^Check: FAIL' $(VIEW_CHECK)/tests/lef_pins.log $(VIEW_CHECK)/tests/lef_size.log
	grep -q 'pin marker\[0\] differs' $(VIEW_CHECK)/tests/lef_pins.log
	grep -q 'pin serdes_data\[5\] differs: LEF met3' $(VIEW_CHECK)/tests/lef_pins.log
	grep -q 'pin cfg_in_valid is on the north edge, not south' $(VIEW_CHECK)/tests/lef_pins.log
	grep -q 'no supply pin VGND in the LEF' $(VIEW_CHECK)/tests/lef_pins.log
	grep -q 'macro SIZE .* differs from the die' $(VIEW_CHECK)/tests/lef_size.log
	echo "Check: the LEF check fails both broken copies"

# Port timing of the block and of each view, one layout session each
# $(call port_figures,side,corner,views folder,figures file)
port_figures = timeout $(CHECK_TIME_LIMIT) env CORNER=$(2) SIDE=$(1) VIEWS=$(3) FIGURES=$(4) VIEW_NAME=$(VIEW_NAME) \
	$(call layout_session,flow/checks/check_views_liberty.tcl,$(basename $(4)).log)

$(VIEW_CHECK)/block.%.txt: $(BUILD)/6_final.odb $(VIEWS)/$(DESIGN).%.spef $(VIEWS)/$(VIEW_NAME).views.sdc \
		flow/checks/check_views_liberty.tcl
	mkdir -p $(@D)
	$(call port_figures,block,$*,$(VIEWS),$@) || { grep -h '^Check:' $(basename $@).log; rm -f $@; exit 1; }

$(VIEW_CHECK)/model.%.txt: $(VIEWS)/$(DESIGN).%.lib $(VIEWS)/$(VIEW_NAME).views.sdc flow/checks/check_views_liberty.tcl
	mkdir -p $(@D)
	$(call port_figures,model,$*,$(VIEWS),$@) || { grep -h '^Check:' $(basename $@).log; rm -f $@; exit 1; }

VIEW_SOURCE = $(BUILD), final database of $(shell date -u -r $(BUILD)/6_final.odb '+%Y-%m-%d %H:%M' 2>/dev/null), \
	checkout $(shell git rev-parse --short HEAD 2>/dev/null)

# $(call liberty_compare,views folder,figures folder,report)
liberty_compare = python3 flow/checks/check_views_liberty.py --views $(1) --figures $(2) \
	--corners $(VIEW_CORNERS) --tolerance $(VIEW_TOLERANCE) --report $(3) --source "$(VIEW_SOURCE)" \
	--sdc-name $(VIEW_NAME)

check-views-liberty: $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECK)/block.$(corner).txt $(VIEW_CHECK)/model.$(corner).txt) \
		flow/checks/check_views_liberty.py
	$(call liberty_compare,$(VIEWS),$(VIEW_CHECK),$(VIEWS_REPORT))

# The Liberty check must fail a copy with one SerDes arc 30 ps late, the
# typical view without marker arcs, the slow figures in the fast view and a
# slow driving cell in the views SDC. The block's own figures are reused.
LIBERTY_TEST = $(VIEW_CHECK)/tests/liberty
test-views-liberty-check: $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECK)/block.$(corner).txt $(VIEWS)/$(DESIGN).$(corner).lib) \
		flow/checks/check_views_liberty.tcl flow/checks/check_views_liberty.py tests/break_views_liberty.py
	rm -rf $(LIBERTY_TEST)
	mkdir -p $(LIBERTY_TEST)
	python3 tests/break_views_liberty.py $(VIEWS) $(LIBERTY_TEST)/views
	cp $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECK)/block.$(corner).txt) $(LIBERTY_TEST)
	for corner in $(VIEW_CORNERS); do \
		$(call port_figures,model,$$corner,$(LIBERTY_TEST)/views,$(LIBERTY_TEST)/model.$$corner.txt) || exit 1; \
	done
	if $(call liberty_compare,$(LIBERTY_TEST)/views,$(LIBERTY_TEST),$(LIBERTY_TEST)/views.rpt) > $(LIBERTY_TEST)/compare.log; then \
		echo "Check: FAIL the Liberty check passed the broken copy"; exit 1; fi
	grep -h '^Check: FAIL' $(LIBERTY_TEST)/compare.log
	grep -q 'ss_100C_1v60 serdes_data clock_to_output_max: the view gives .* at serdes_data\[92\]' $(LIBERTY_TEST)/compare.log
	grep -q 'semeru_jtg.tt_025C_1v80.lib has no timing arcs for marker' $(LIBERTY_TEST)/compare.log
	grep -q 'the ff_n40C_1v95 view.* lies nearer the block at ss_100C_1v60' $(LIBERTY_TEST)/compare.log
	grep -q 'semeru_jtg.views.sdc has 1 set_driving_cell' $(LIBERTY_TEST)/compare.log
	grep -q 'ff_n40C_1v95 line_clk_tree insertion_max: the view gives' $(LIBERTY_TEST)/compare.log
	echo "Check: the Liberty check fails the broken copy"
