# ECO revision of semeru_jtg: a script on the base revision's routed database
#
# The top make builds the base revision; the ECO's stages, views and checks
# run in a make of their own with VARIANT=eco, in which the base's stage
# rules are left out and the generic rules of flow.mk, views.mk and
# checks.mk (final DEF and GDS, picture, hand-off views and their checks,
# our own checks) serve the ECO's build folder.

BASE_BUILD ?= build/$(DESIGN)/base
ECO_BUILD = build/$(DESIGN)/eco
ECO_MAKE = $(MAKE) VARIANT=eco BUILD=$(ECO_BUILD) BASE_BUILD=$(BASE_BUILD) CLOCK_STAGES=6_final

.PHONY: eco-layout eco-views eco-checks eco-ci-checks eco-check-views eco-stages eco-own-checks \
	check-eco-clock test-eco-clock-check check-eco-touched test-eco-touched-check \
	check-eco-floorplan test-eco-floorplan-check check-eco-macros test-eco-macros-check

eco-layout: layout
	$(ECO_MAKE) eco-stages

eco-views: eco-layout
	$(ECO_MAKE) views

# The ECO's own checks against the base, the checks of its views, and the
# simulations and clock checks that the base has, each run even when
# another fails
eco-checks: eco-views
	status=0; \
	$(ECO_MAKE) eco-own-checks || status=1; \
	$(ECO_MAKE) check-views || status=1; \
	$(ECO_MAKE) ci-checks || status=1; \
	exit $$status

ifeq ($(VARIANT),eco)
ECO_LOGS = $(BUILD)/logs
ECO_CHECKS = $(BUILD)/checks
ECO_CONSTRAINTS = constraints/eco/func.sdc constraints/eco/shift.sdc
ECO_SCRIPTS = flow/eco/setup.tcl flow/eco/clock_networks.tcl flow/eco/report.tcl $(STAGE_SCRIPTS) $(ECO_CONSTRAINTS)

# $(call eco_session,script,log)
eco_session = env BASE_BUILD=$(BASE_BUILD) $(call layout_session,$(1),$(2))

# Stages
# The first one removes the fill, repairs the SerDes paths, moves the marker
# pins and routes again what changed.
$(BUILD)/5_2_route.odb: $(BASE_BUILD)/6_final.odb $(SRAM_LIB) $(SRAM_LEF) flow/eco/route.tcl $(ECO_SCRIPTS)
	mkdir -p $(ECO_LOGS)
	$(call eco_session,flow/eco/route.tcl,$(ECO_LOGS)/5_2_route.log)

$(BUILD)/6_1_fill.odb: $(BUILD)/5_2_route.odb flow/eco/fill.tcl $(ECO_SCRIPTS)
	$(call eco_session,flow/eco/fill.tcl,$(ECO_LOGS)/6_1_fill.log)

$(BUILD)/6_final.odb: $(BUILD)/6_1_fill.odb flow/eco/final.tcl $(ECO_SCRIPTS)
	$(call eco_session,flow/eco/final.tcl,$(ECO_LOGS)/6_final.log)

# The ECO keeps the base's scan chains, and our scan checks read their order
# from the base.
$(BUILD)/scan_chains.txt: $(BASE_BUILD)/scan_chains.txt
	cp $< $@

eco-stages: $(BUILD)/final.def $(BUILD)/final.gds $(BUILD)/6_final.png $(BUILD)/scan_chains.txt

eco-own-checks:
	status=0; \
	for check in check-eco-clock test-eco-clock-check check-eco-touched test-eco-touched-check \
		check-eco-floorplan test-eco-floorplan-check check-eco-macros test-eco-macros-check \
		check-spare-access test-spare-access-check; do \
		$(MAKE) $$check || status=1; \
	done; \
	exit $$status

# Checks of the ECO against the base
# Each check writes a table of the base and one of the ECO, and compares
# them in the ECO's session.
ECO_TOUCHED_LIMIT = 3

# $(call eco_table,check script,database,table,log[,reference])
eco_table = env CHECK_DB=$(2) TABLE=$(3) $(if $(5),REFERENCE=$(5)) TOUCHED_LIMIT=$(ECO_TOUCHED_LIMIT) SRAM_MASTER=$(SRAM) \
	$(call layout_session,$(1),$(4))

# $(call eco_verdict,status,log,passing line)
eco_verdict = grep -h '^Check:' $(2); \
	if [ $(1) -ne 0 ] || ! grep -q '^Check: $(3)' $(2); then \
		echo "Check: FAIL the check did not pass (exit $(1), log $(2))"; false; fi

ECO_CLOCK_FILES = flow/eco/check_clock_tree.tcl flow/eco/clock_networks.tcl flow/lib/clock_nets.tcl
$(ECO_CHECKS)/base.clock.txt: $(BASE_BUILD)/6_final.odb $(ECO_CLOCK_FILES)
	mkdir -p $(@D)
	$(call eco_table,flow/eco/check_clock_tree.tcl,$<,$@,$(ECO_CHECKS)/base_clock.log) || \
		{ grep -h '^Check:' $(ECO_CHECKS)/base_clock.log; rm -f $@; exit 1; }

check-eco-clock: $(BUILD)/6_final.odb $(ECO_CHECKS)/base.clock.txt $(ECO_CLOCK_FILES)
	status=0; $(call eco_table,flow/eco/check_clock_tree.tcl,$<,$(ECO_CHECKS)/eco.clock.txt,$(ECO_CHECKS)/eco_clock.log,$(ECO_CHECKS)/base.clock.txt) || status=$$?; \
		$(call eco_verdict,$$status,$(ECO_CHECKS)/eco_clock.log,clock networks equal those of the base)

# The clock check must fail a copy of the ECO with one leaf buffer resized
# and moved, and one register on another leaf.
test-eco-clock-check: $(BUILD)/6_final.odb $(ECO_CHECKS)/base.clock.txt $(ECO_CLOCK_FILES) tests/break_eco_clock.tcl
	mkdir -p $(ECO_CHECKS)/tests
	env CHECK_DB=$< BROKEN_DB=$(ECO_CHECKS)/tests/broken_clock.odb \
		$(call layout_session,tests/break_eco_clock.tcl,$(ECO_CHECKS)/tests/break_clock.log)
	grep -h '^Broken:' $(ECO_CHECKS)/tests/break_clock.log
	if $(call eco_table,flow/eco/check_clock_tree.tcl,$(ECO_CHECKS)/tests/broken_clock.odb,$(ECO_CHECKS)/tests/broken.clock.txt,$(ECO_CHECKS)/tests/clock.log,$(ECO_CHECKS)/base.clock.txt); then \
		echo "Check: FAIL the clock check passed the broken copy"; exit 1; fi
	grep -h '^Check: FAIL' $(ECO_CHECKS)/tests/clock.log
	grep -q '^Check: FAIL clock cell .* is {sky130_fd_sc_hd__clkbuf_' $(ECO_CHECKS)/tests/clock.log
	grep -q '^Check: FAIL clock net .* lost 1 pins' $(ECO_CHECKS)/tests/clock.log
	echo "Check: the clock check fails the broken copy"

ECO_TOUCHED_FILES = flow/eco/check_touched.tcl
$(ECO_CHECKS)/base.cells.txt: $(BASE_BUILD)/6_final.odb $(ECO_TOUCHED_FILES)
	mkdir -p $(@D)
	$(call eco_table,flow/eco/check_touched.tcl,$<,$@,$(ECO_CHECKS)/base_cells.log) || \
		{ grep -h '^Check:' $(ECO_CHECKS)/base_cells.log; rm -f $@; exit 1; }

check-eco-touched: $(BUILD)/6_final.odb $(ECO_CHECKS)/base.cells.txt $(ECO_TOUCHED_FILES)
	status=0; $(call eco_table,flow/eco/check_touched.tcl,$<,$(ECO_CHECKS)/eco.cells.txt,$(ECO_CHECKS)/eco_cells.log,$(ECO_CHECKS)/base.cells.txt) || status=$$?; \
		$(call eco_verdict,$$status,$(ECO_CHECKS)/eco_cells.log,[0-9]* of [0-9]* instances touched)

# The count must fail a copy of the ECO with one instance in 25 moved by a
# site.
test-eco-touched-check: $(BUILD)/6_final.odb $(ECO_CHECKS)/base.cells.txt $(ECO_TOUCHED_FILES) tests/break_eco_touched.tcl
	mkdir -p $(ECO_CHECKS)/tests
	env CHECK_DB=$< BROKEN_DB=$(ECO_CHECKS)/tests/broken_cells.odb \
		$(call layout_session,tests/break_eco_touched.tcl,$(ECO_CHECKS)/tests/break_cells.log)
	grep -h '^Broken:' $(ECO_CHECKS)/tests/break_cells.log
	if $(call eco_table,flow/eco/check_touched.tcl,$(ECO_CHECKS)/tests/broken_cells.odb,$(ECO_CHECKS)/tests/broken.cells.txt,$(ECO_CHECKS)/tests/cells.log,$(ECO_CHECKS)/base.cells.txt); then \
		echo "Check: FAIL the count passed the broken copy"; exit 1; fi
	grep -h '^Check: FAIL' $(ECO_CHECKS)/tests/cells.log
	grep -q '^Check: FAIL .* instances touched .*, over the limit' $(ECO_CHECKS)/tests/cells.log
	echo "Check: the count of touched instances fails the broken copy"

# SRAMs at the base's place and orientation
ECO_MACROS_FILES = flow/eco/check_macros.tcl
$(ECO_CHECKS)/base.macros.txt: $(BASE_BUILD)/6_final.odb $(ECO_MACROS_FILES)
	mkdir -p $(@D)
	$(call eco_table,flow/eco/check_macros.tcl,$<,$@,$(ECO_CHECKS)/base_macros.log) || \
		{ grep -h '^Check:' $(ECO_CHECKS)/base_macros.log; rm -f $@; exit 1; }

check-eco-macros: $(BUILD)/6_final.odb $(ECO_CHECKS)/base.macros.txt $(ECO_MACROS_FILES)
	status=0; $(call eco_table,flow/eco/check_macros.tcl,$<,$(ECO_CHECKS)/eco.macros.txt,$(ECO_CHECKS)/eco_macros.log,$(ECO_CHECKS)/base.macros.txt) || status=$$?; \
		$(call eco_verdict,$$status,$(ECO_CHECKS)/eco_macros.log,[0-9]* SRAMs at their base place and orientation)

# The check must fail a copy of the ECO with one SRAM moved by 5 um and
# another flipped.
test-eco-macros-check: $(BUILD)/6_final.odb $(ECO_CHECKS)/base.macros.txt $(ECO_MACROS_FILES) tests/break_eco_macros.tcl
	mkdir -p $(ECO_CHECKS)/tests
	env CHECK_DB=$< BROKEN_DB=$(ECO_CHECKS)/tests/broken_macros.odb SRAM_MASTER=$(SRAM) \
		$(call layout_session,tests/break_eco_macros.tcl,$(ECO_CHECKS)/tests/break_macros.log)
	grep -h '^Broken:' $(ECO_CHECKS)/tests/break_macros.log
	if $(call eco_table,flow/eco/check_macros.tcl,$(ECO_CHECKS)/tests/broken_macros.odb,$(ECO_CHECKS)/tests/broken.macros.txt,$(ECO_CHECKS)/tests/macros.log,$(ECO_CHECKS)/base.macros.txt); then \
		echo "Check: FAIL the SRAM check passed the broken copy"; exit 1; fi
	grep -h '^Check: FAIL' $(ECO_CHECKS)/tests/macros.log
	grep -q '^Check: FAIL SRAM .* is at (.*) um, in the base at (.*) um' $(ECO_CHECKS)/tests/macros.log
	grep -q '^Check: FAIL SRAM .* is [RM][XY0-9]*, in the base [RM]' $(ECO_CHECKS)/tests/macros.log
	grep -q '^Check: FAIL 2 differences from the base' $(ECO_CHECKS)/tests/macros.log
	echo "Check: the SRAM check fails the broken copy"

# Floorplan targets with the marker pins on the south edge; the synthesized
# netlist is the base's
check-eco-floorplan: $(BUILD)/6_final.odb flow/check_floorplan.tcl
	mkdir -p $(ECO_CHECKS)
	env BUILD=$(BASE_BUILD) CHECK_DEF=$(BUILD)/6_final.def MARKER_EDGE=south \
		$(call layout_session,flow/check_floorplan.tcl,$(ECO_CHECKS)/floorplan.log) || \
		{ grep -h '^Check:' $(ECO_CHECKS)/floorplan.log; exit 1; }
	grep -h '^Check:' $(ECO_CHECKS)/floorplan.log

# The same check must fail the base, whose marker pins are on the east edge,
# and a copy of the ECO with marker[0] west of the south edge's east 400 um
# and a wire on met5.
test-eco-floorplan-check: $(BASE_BUILD)/6_final.odb $(BUILD)/6_final.odb flow/check_floorplan.tcl tests/break_eco_pins.py
	mkdir -p $(ECO_CHECKS)/tests
	python3 tests/break_eco_pins.py $(BUILD)/6_final.def $(ECO_CHECKS)/tests/broken_pins.def
	for copy in $(BASE_BUILD)/6_final.def $(ECO_CHECKS)/tests/broken_pins.def; do \
		if env BUILD=$(BASE_BUILD) CHECK_DEF=$$copy MARKER_EDGE=south \
			$(call layout_session,flow/check_floorplan.tcl,$(ECO_CHECKS)/tests/floorplan_$$(basename $$copy .def).log); then \
			echo "Check: FAIL the floorplan check passed $$copy"; exit 1; fi; \
	done
	grep -h '^Check: FAIL' $(ECO_CHECKS)/tests/floorplan_6_final.log $(ECO_CHECKS)/tests/floorplan_broken_pins.log
	grep -q 'pin marker\[0\] is on the east side, not south' $(ECO_CHECKS)/tests/floorplan_6_final.log
	grep -q "pin marker\[0\] lies west of the south edge's east 400 um" $(ECO_CHECKS)/tests/floorplan_broken_pins.log
	grep -q 'net .* is routed above met4' $(ECO_CHECKS)/tests/floorplan_broken_pins.log
	echo "Check: the floorplan check fails the base's marker pins and the broken copy"
endif

# Early sign-off of the ECO revision's constraints on the base's synthesized
# netlist, since CI lays out no ECO
.PHONY: eco-early
eco-early: $(NETLIST)
	signoff run signoff/$(DESIGN).toml -D variant=eco -j $(THREADS) --early $(NETLIST) --out build/signoff_early_eco
