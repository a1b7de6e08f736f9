# Our own checks of the metal-fix revision against the ECO revision

METAL_BUILD ?= build/$(DESIGN)/metal
ECO_BUILD ?= build/$(DESIGN)/eco
METAL_CHECKS = $(METAL_BUILD)/checks
METAL_DB = $(METAL_BUILD)/6_final.odb
ECO_DB = $(ECO_BUILD)/6_final.odb
METAL_NETS_LIMIT ?= 200
METAL_SDC ?= constraints/eco/func.sdc
METAL_SLACK_CORNERS = ss_100C_1v60 ff_n40C_1v95

.PHONY: metal-own-checks check-metal-clock test-metal-clock-check check-metal-spares test-metal-spares-check \
	check-metal-spares-left test-metal-spares-left-check check-metal-nets test-metal-nets-check \
	check-metal-slack test-metal-slack-check test-metal-patch-check

metal-own-checks:
	status=0; \
	for check in check-metal-clock test-metal-clock-check check-metal-spares test-metal-spares-check \
		check-metal-spares-left test-metal-spares-left-check check-metal-nets test-metal-nets-check \
		check-metal-slack test-metal-slack-check test-metal-patch-check; do \
		$(MAKE) $$check || status=1; \
	done; \
	exit $$status

# Each check writes a table of the ECO's final database and one of the
# metal fix's, and compares them in the metal fix's session.
# $(call metal_table,check script,database,table,log[,reference])
metal_table = timeout $(CHECK_TIME_LIMIT) env CHECK_DB=$(2) TABLE=$(3) $(if $(5),REFERENCE=$(5)) \
	$(call layout_session,$(1),$(4))

# $(call metal_broken_copy,script,log)
metal_broken_copy = timeout $(CHECK_TIME_LIMIT) $(call layout_session,$(1),$(2))

# $(call metal_verdict,status,log,passing line)
metal_verdict = grep -h '^Check:' $(2); \
	if [ $(1) -ne 0 ] || ! grep -q "^Check: $(3)" $(2); then \
		echo "Check: FAIL the check did not pass (exit $(1), log $(2))"; false; fi

# $(call metal_reference,check script,table,log): the ECO's table
metal_reference = mkdir -p $(METAL_CHECKS); \
	$(call metal_table,$(1),$(ECO_DB),$(2),$(3)) || \
		{ grep -h '^Check:' $(3); rm -f $(2); exit 1; }

# Clock networks, wires and vias included
METAL_CLOCK_FILES = flow/metal/check_clock_tree.tcl flow/metal/tables.tcl flow/eco/clock_networks.tcl flow/lib/clock_nets.tcl
$(METAL_CHECKS)/eco.clock.txt: $(ECO_DB) $(METAL_CLOCK_FILES)
	$(call metal_reference,flow/metal/check_clock_tree.tcl,$@,$(METAL_CHECKS)/eco_clock.log)

check-metal-clock: $(METAL_DB) $(METAL_CHECKS)/eco.clock.txt $(METAL_CLOCK_FILES)
	status=0; $(call metal_table,flow/metal/check_clock_tree.tcl,$<,$(METAL_CHECKS)/metal.clock.txt,$(METAL_CHECKS)/metal_clock.log,$(METAL_CHECKS)/eco.clock.txt) || status=$$?; \
		$(call metal_verdict,$$status,$(METAL_CHECKS)/metal_clock.log,clock networks and their wiring equal those of the ECO)

# The clock check must fail a copy with one straight segment of a clock net
# moved by a track, and name that net.
test-metal-clock-check: $(METAL_DB) $(METAL_CHECKS)/eco.clock.txt $(METAL_CLOCK_FILES) tests/break_metal_clock.tcl
	mkdir -p $(METAL_CHECKS)/tests
	env CHECK_DB=$< BROKEN_DB=$(METAL_CHECKS)/tests/broken_clock.odb \
		$(call metal_broken_copy,tests/break_metal_clock.tcl,$(METAL_CHECKS)/tests/break_clock.log)
	grep -h '^Broken:' $(METAL_CHECKS)/tests/break_clock.log
	if $(call metal_table,flow/metal/check_clock_tree.tcl,$(METAL_CHECKS)/tests/broken_clock.odb,$(METAL_CHECKS)/tests/broken.clock.txt,$(METAL_CHECKS)/tests/clock.log,$(METAL_CHECKS)/eco.clock.txt); then \
		echo "Check: FAIL the clock check passed the broken copy"; exit 1; fi
	grep -h '^Check: FAIL' $(METAL_CHECKS)/tests/clock.log
	net=$$(sed -n 's/^Broken: clock net \([^ ]*\): .*/\1/p' $(METAL_CHECKS)/tests/break_clock.log); \
		grep -qF "Check: FAIL clock net $$net wiring differs from the ECO's: 1 shape gone" $(METAL_CHECKS)/tests/clock.log
	echo "Check: the clock check fails the copy with a clock wire moved"

# Spares used, and every instance at its place
METAL_SPARES_FILES = flow/metal/check_spares.tcl flow/metal/tables.tcl
$(METAL_CHECKS)/eco.instances.txt: $(ECO_DB) $(METAL_SPARES_FILES)
	$(call metal_reference,flow/metal/check_spares.tcl,$@,$(METAL_CHECKS)/eco_instances.log)

check-metal-spares: $(METAL_DB) $(METAL_CHECKS)/eco.instances.txt $(METAL_SPARES_FILES)
	status=0; $(call metal_table,flow/metal/check_spares.tcl,$<,$(METAL_CHECKS)/metal.instances.txt,$(METAL_CHECKS)/metal_instances.log,$(METAL_CHECKS)/eco.instances.txt) || status=$$?; \
		$(call metal_verdict,$$status,$(METAL_CHECKS)/metal_instances.log,[0-9]* spares* used, each at its place)

# The check must fail a copy with one used spare moved by a site and one
# other cell resized.
test-metal-spares-check: $(METAL_DB) $(METAL_CHECKS)/eco.instances.txt $(METAL_SPARES_FILES) tests/break_metal_spares.tcl
	mkdir -p $(METAL_CHECKS)/tests
	env CHECK_DB=$< BROKEN_DB=$(METAL_CHECKS)/tests/broken_spares.odb \
		$(call metal_broken_copy,tests/break_metal_spares.tcl,$(METAL_CHECKS)/tests/break_spares.log)
	grep -h '^Broken:' $(METAL_CHECKS)/tests/break_spares.log
	if $(call metal_table,flow/metal/check_spares.tcl,$(METAL_CHECKS)/tests/broken_spares.odb,$(METAL_CHECKS)/tests/broken.instances.txt,$(METAL_CHECKS)/tests/spares.log,$(METAL_CHECKS)/eco.instances.txt); then \
		echo "Check: FAIL the spare check passed the broken copy"; exit 1; fi
	grep -h '^Check: FAIL' $(METAL_CHECKS)/tests/spares.log
	grep -q '^Check: FAIL used spare .* is at (.*) um .*, in the ECO at (.*) um' $(METAL_CHECKS)/tests/spares.log
	grep -q '^Check: FAIL cell .* is sky130_fd_sc_hd__.*_2, in the ECO sky130_fd_sc_hd__.*_1' $(METAL_CHECKS)/tests/spares.log
	echo "Check: the spare check fails the copy with a used spare moved and a cell resized"

# Spares left unused by region and type
METAL_SPARES_LEFT_FILES = flow/metal/check_spares_left.tcl flow/metal/tables.tcl
$(METAL_CHECKS)/eco.spares.txt: $(ECO_DB) $(METAL_SPARES_LEFT_FILES)
	$(call metal_reference,flow/metal/check_spares_left.tcl,$@,$(METAL_CHECKS)/eco_spares.log)

check-metal-spares-left: $(METAL_DB) $(METAL_CHECKS)/eco.spares.txt $(METAL_SPARES_LEFT_FILES)
	rm -f $(METAL_CHECKS)/spares_left.txt
	status=0; env REPORT=$(METAL_CHECKS)/spares_left.txt \
		$(call metal_table,flow/metal/check_spares_left.tcl,$<,$(METAL_CHECKS)/metal.spares.txt,$(METAL_CHECKS)/metal_spares.log,$(METAL_CHECKS)/eco.spares.txt) || status=$$?; \
		if [ -f $(METAL_CHECKS)/spares_left.txt ]; then cat $(METAL_CHECKS)/spares_left.txt; fi; \
		$(call metal_verdict,$$status,$(METAL_CHECKS)/metal_spares.log,[0-9]* of [0-9]* spares left unused)

# The count must fail a copy without spare cells.
test-metal-spares-left-check: $(METAL_DB) $(METAL_CHECKS)/eco.spares.txt $(METAL_SPARES_LEFT_FILES) tests/break_metal_spares_left.tcl
	mkdir -p $(METAL_CHECKS)/tests
	env CHECK_DB=$< BROKEN_DB=$(METAL_CHECKS)/tests/broken_spares_left.odb \
		$(call metal_broken_copy,tests/break_metal_spares_left.tcl,$(METAL_CHECKS)/tests/break_spares_left.log)
	grep -h '^Broken:' $(METAL_CHECKS)/tests/break_spares_left.log
	if env REPORT=$(METAL_CHECKS)/tests/spares_left.txt \
		$(call metal_table,flow/metal/check_spares_left.tcl,$(METAL_CHECKS)/tests/broken_spares_left.odb,$(METAL_CHECKS)/tests/broken.spares.txt,$(METAL_CHECKS)/tests/spares_left.log,$(METAL_CHECKS)/eco.spares.txt); then \
		echo "Check: FAIL the count of spares passed the copy without spares"; exit 1; fi
	grep -h '^Check: FAIL' $(METAL_CHECKS)/tests/spares_left.log
	grep -q '^Check: FAIL no spare cells in ' $(METAL_CHECKS)/tests/spares_left.log
	echo "Check: the count of spares fails the copy without spares"

# Nets changed
METAL_NETS_FILES = flow/metal/check_nets.tcl flow/metal/tables.tcl flow/eco/clock_networks.tcl flow/lib/clock_nets.tcl
$(METAL_CHECKS)/eco.nets.txt: $(ECO_DB) $(METAL_NETS_FILES)
	$(call metal_reference,flow/metal/check_nets.tcl,$@,$(METAL_CHECKS)/eco_nets.log)

# $(call metal_nets,database,table,log,report)
metal_nets = env REPORT=$(4) NETS_LIMIT=$(METAL_NETS_LIMIT) \
	$(call metal_table,flow/metal/check_nets.tcl,$(1),$(2),$(3),$(METAL_CHECKS)/eco.nets.txt)

check-metal-nets: $(METAL_DB) $(METAL_CHECKS)/eco.nets.txt $(METAL_NETS_FILES)
	status=0; $(call metal_nets,$<,$(METAL_CHECKS)/metal.nets.txt,$(METAL_CHECKS)/metal_nets.log,$(METAL_CHECKS)/nets_changed.txt) || status=$$?; \
		$(call metal_verdict,$$status,$(METAL_CHECKS)/metal_nets.log,[0-9]* nets* changed (limit [0-9]*), none a clock or supply net)

# The check must fail a copy with a met5 stripe and a via4 on a signal net
# and a register moved to another clock leaf.
test-metal-nets-check: $(METAL_DB) $(METAL_CHECKS)/eco.nets.txt $(METAL_NETS_FILES) tests/break_metal_nets.tcl
	mkdir -p $(METAL_CHECKS)/tests
	env CHECK_DB=$< BROKEN_DB=$(METAL_CHECKS)/tests/broken_nets.odb \
		$(call metal_broken_copy,tests/break_metal_nets.tcl,$(METAL_CHECKS)/tests/break_nets.log)
	grep -h '^Broken:' $(METAL_CHECKS)/tests/break_nets.log
	if $(call metal_nets,$(METAL_CHECKS)/tests/broken_nets.odb,$(METAL_CHECKS)/tests/broken.nets.txt,$(METAL_CHECKS)/tests/nets.log,$(METAL_CHECKS)/tests/nets_changed.txt); then \
		echo "Check: FAIL the net check passed the broken copy"; exit 1; fi
	grep -h '^Check: FAIL' $(METAL_CHECKS)/tests/nets.log
	grep -q '^Check: FAIL changed net .* has shapes on via4, met5' $(METAL_CHECKS)/tests/nets.log
	grep -q '^Check: FAIL clock net .* changed' $(METAL_CHECKS)/tests/nets.log
	echo "Check: the net check fails the copy with met5 on a signal net and a clock net changed"

# Setup and hold slack of the changed logic at each corner, on extracted
# wires, one session for each corner
# The session reads the run-time SRAM view of the ECO, which the metal fix
# keeps.
METAL_SLACK_FILES = flow/metal/check_slack.tcl flow/metal/tables.tcl flow/eco/clock_networks.tcl flow/semeru_jtg/setup.tcl
METAL_SRAM_LIB = $(ECO_BUILD)/views/$(SRAM)_TT_1p8V_25C.lib

# $(call metal_slack,database,corner,sdc,output prefix)
metal_slack = timeout $(CHECK_TIME_LIMIT) env BUILD=$(ECO_BUILD) CHECK_DB=$(1) CORNER=$(2) SDC=$(3) \
	REFERENCE=$(METAL_CHECKS)/eco.nets.txt SPEF=$(4).spef REPORT=$(4).rpt \
	$(call layout_session,flow/metal/check_slack.tcl,$(4).log)

check-metal-slack: $(METAL_DB) $(METAL_CHECKS)/eco.nets.txt $(METAL_SLACK_FILES) $(METAL_SDC) $(METAL_SRAM_LIB)
	failed=0; \
	for corner in $(METAL_SLACK_CORNERS); do \
		status=0; $(call metal_slack,$<,$$corner,$(METAL_SDC),$(METAL_CHECKS)/slack.$$corner) || status=$$?; \
		$(call metal_verdict,$$status,$(METAL_CHECKS)/slack.$$corner.log,$$corner: setup and hold slack of the changed logic not negative) || failed=1; \
	done; \
	[ $$failed -eq 0 ]

# The check must fail at the slow corner with a copy of the constraints
# whose clock periods are a tenth.
test-metal-slack-check: $(METAL_DB) $(METAL_CHECKS)/eco.nets.txt $(METAL_SLACK_FILES) $(METAL_SRAM_LIB) tests/break_metal_sdc.py
	rm -rf $(METAL_CHECKS)/tests/constraints
	mkdir -p $(METAL_CHECKS)/tests
	python3 tests/break_metal_sdc.py constraints $(METAL_CHECKS)/tests/constraints
	if $(call metal_slack,$<,ss_100C_1v60,$(METAL_CHECKS)/tests/constraints/eco/func.sdc,$(METAL_CHECKS)/tests/slack.ss_100C_1v60); then \
		echo "Check: FAIL the slack check passed the constraints with short periods"; exit 1; fi
	grep -h '^Check: FAIL' $(METAL_CHECKS)/tests/slack.ss_100C_1v60.log
	grep -q '^Check: FAIL ss_100C_1v60: setup slack -[0-9.]* ns at .* is negative' $(METAL_CHECKS)/tests/slack.ss_100C_1v60.log
	echo "Check: the slack check fails the constraints with short clock periods"

# The ECO script's check of its inputs must fail a copy of the ECO database
# in which the script's first spare is in use and the first old net that it
# connects is renamed, and name both.
METAL_PATCH_TESTS = $(METAL_CHECKS)/tests/patch
test-metal-patch-check: $(ECO_DB) $(METAL_ECO_SCRIPT) flow/metal/apply.tcl flow/metal/tables.tcl tests/break_metal_eco.tcl
	mkdir -p $(METAL_PATCH_TESTS)
	env CHECK_DB=$< ECO_SCRIPT=$(METAL_ECO_SCRIPT) BROKEN_DB=$(METAL_PATCH_TESTS)/broken_eco.odb \
		$(call metal_broken_copy,tests/break_metal_eco.tcl,$(METAL_PATCH_TESTS)/break_eco.log)
	grep -h '^Broken:' $(METAL_PATCH_TESTS)/break_eco.log
	if timeout $(CHECK_TIME_LIMIT) env ECO_DB=$(METAL_PATCH_TESTS)/broken_eco.odb ECO_SCRIPT=$(METAL_ECO_SCRIPT) \
		PATCHED_DB=$(METAL_PATCH_TESTS)/patch.odb PATCHED_DEF=$(METAL_PATCH_TESTS)/patch.def \
		CHANGED_NETS=$(METAL_PATCH_TESTS)/changed_nets.txt USED_REPORT=$(METAL_PATCH_TESTS)/spares_used.txt \
		PINS_REPORT=$(METAL_PATCH_TESTS)/pins_moved.txt \
		$(call layout_session,flow/metal/apply.tcl,$(METAL_PATCH_TESTS)/apply.log); then \
		echo "Check: FAIL the ECO script applied to the broken copy"; exit 1; fi
	grep -h '^Fix: FAIL' $(METAL_PATCH_TESTS)/apply.log | head -5
	spare=$$(sed -n 's/^Broken: spare \([^ ]*\) .*/\1/p' $(METAL_PATCH_TESTS)/break_eco.log); \
		grep -qF "Fix: FAIL spare $$spare (line" $(METAL_PATCH_TESTS)/apply.log
	net=$$(sed -n 's/^Broken: net \([^ ]*\) renamed .*/\1/p' $(METAL_PATCH_TESTS)/break_eco.log); \
		grep -qF "Fix: FAIL net $$net (line" $(METAL_PATCH_TESTS)/apply.log
	echo "Check: the ECO script's inputs check fails the copy with a spare in use and a net renamed"
