# Compact derivative of semeru_jtg: the metal fix's function laid out anew
# in a 2:1 outline, by the base revision's stages with its own settings.
# One layout serves two speed grades: it is laid out at the FEC rate's
# 12.00 ns and signed off there and at 77.76 MHz.

COMPACT_BUILD = build/$(DESIGN)/compact
COMPACT_MAKE = $(MAKE) VARIANT=compact BUILD=$(COMPACT_BUILD) \
	FUNC_SDC=constraints/eco/func.sdc SHIFT_SDC=constraints/eco/shift.sdc

# The derivative's own sources: a copy of the metal fix's patched RTL with
# the derivative's own patch on top, so that the base, ECO and metal-fix
# revisions build unchanged. The patch applies to a fresh copy, so a patch
# that no longer fits stops the build.
COMPACT_SOURCES = $(COMPACT_BUILD)/src
COMPACT_PATCH = $(wildcard eco/compact/rtl.patch)
COMPACT_RTL = $(patsubst rtl/%,$(COMPACT_SOURCES)/rtl/%,$(RTL_SOURCES))

$(COMPACT_SOURCES)/rtl/.patched: $(METAL_SOURCES)/rtl/.patched $(COMPACT_PATCH)
	rm -rf $(@D)
	mkdir -p $(COMPACT_SOURCES)
	cp -r $(METAL_SOURCES)/rtl $(COMPACT_SOURCES)/
	rm -f $@
	$(if $(COMPACT_PATCH),patch --no-backup-if-mismatch -s -p1 -d $(COMPACT_SOURCES) < $(COMPACT_PATCH))
	touch $@

.PHONY: compact-sources compact-synth compact-place compact-layout compact-views compact-early ci-compact
compact-sources: metal-sources
	$(MAKE) $(COMPACT_SOURCES)/rtl/.patched

compact-synth: compact-sources
	$(COMPACT_MAKE) synth

compact-place: compact-sources
	$(COMPACT_MAKE) place picture

compact-layout: compact-sources
	$(COMPACT_MAKE) layout

compact-views: compact-layout
	$(COMPACT_MAKE) views fec-sdc

# The FEC-rate grade's constraints as views of the same layout, beside the
# 77.76 MHz grade's, which keep release 1.4's names
FEC_VIEW_NAME = $(DESIGN).fec
FEC_SDC_VIEWS = $(VIEWS)/$(FEC_VIEW_NAME).func.sdc $(VIEWS)/$(FEC_VIEW_NAME).views.sdc $(VIEWS)/$(FEC_VIEW_NAME).shift.sdc

.PHONY: fec-sdc
fec-sdc: $(FEC_SDC_VIEWS)

$(VIEWS)/$(FEC_VIEW_NAME).func.sdc $(VIEWS)/$(FEC_VIEW_NAME).views.sdc &: \
		$(BUILD)/6_final.odb flow/semeru_jtg/handoff.tcl $(CONSTRAINTS) constraints/fec/func.sdc
	env MODE=func SDC=constraints/fec/func.sdc VIEW_NAME=$(FEC_VIEW_NAME) \
		$(call layout_session,flow/semeru_jtg/handoff.tcl,$(LOGS)/handoff_fec_func.log)

$(VIEWS)/$(FEC_VIEW_NAME).shift.sdc: $(BUILD)/6_final.odb flow/semeru_jtg/handoff.tcl $(CONSTRAINTS) constraints/fec/shift.sdc
	env MODE=shift SDC=constraints/fec/shift.sdc VIEW_NAME=$(FEC_VIEW_NAME) \
		$(call layout_session,flow/semeru_jtg/handoff.tcl,$(LOGS)/handoff_fec_shift.log)

# Early sign-off of constraints and taps on the placed layout, at both
# speed grades side by side, since the tap check of each takes minutes
compact-early: compact-place
	status=0; \
	signoff run signoff/compact_fec.toml -j $(THREADS) --early $(COMPACT_BUILD)/3_place.def \
		--out build/signoff_early_compact_fec > build/signoff_early_compact_fec.log 2>&1 & fec=$$!; \
	signoff run signoff/compact.toml -j $(THREADS) --early $(COMPACT_BUILD)/3_place.def \
		--out build/signoff_early_compact > build/signoff_early_compact.log 2>&1 || status=1; \
	wait $$fec || status=1; \
	cat build/signoff_early_compact_fec.log build/signoff_early_compact.log; \
	exit $$status

# Continuous integration: the derivative's flow through placement with the
# base's placement checks on its own settings, its outline and pins, and
# its early sign-off
ci-compact: compact-sources
	$(COMPACT_MAKE) ci-flow
	$(MAKE) check-fixed-pins FIXED_PINS_DEF=$(COMPACT_BUILD)/3_place.def
	$(MAKE) compact-early

# Our own checks of the derivative: those of the base revision on its
# layout, views and patched sources, its feed points, its outline and
# pins, its RTL against release 1.4's, and the broken copy of its own
# mend. The error counters count on the marker words here, so
# check-counter-timing passes. The patched testbench also reads
# STATUS[7:4], so a limit of 1,025 fails first on the limit bit, which it
# expects at the 1,024th error frame. The checks that read the line period
# (the views' timing against the block's, and the long testbench runs) run
# at both grades.
COMPACT_B3_LIMIT_FAULT = FAULT last B3 error frame: STATUS.7:4. reads 0000 between words [0-9]* and [0-9]*, expected 0100
COMPACT_SOURCES_MAKE = $(COMPACT_MAKE) RTL_SOURCES="$(COMPACT_RTL)" BENCH_SOURCES="$(METAL_BENCH_SOURCES)" \
	B3_LIMIT_FAULT="$(COMPACT_B3_LIMIT_FAULT)" BENCH_REVISION_ARGS=+derivative

.PHONY: compact-checks
compact-checks: compact-views
	status=0; \
	$(COMPACT_SOURCES_MAKE) ci-checks || status=1; \
	$(COMPACT_MAKE) check-floorplan test-floorplan-check || status=1; \
	$(COMPACT_MAKE) check-scan test-scan-check || status=1; \
	$(COMPACT_MAKE) check-views || status=1; \
	$(COMPACT_MAKE) VIEW_NAME=$(FEC_VIEW_NAME) VIEW_CHECK=$(COMPACT_BUILD)/views_check_fec \
		VIEWS_REPORT=$(COMPACT_BUILD)/reports/views_fec.rpt check-views-liberty || status=1; \
	$(COMPACT_MAKE) check-power-sources test-power-sources-check || status=1; \
	$(COMPACT_MAKE) check-spare-access test-spare-access-check || status=1; \
	$(MAKE) check-fixed-pins test-fixed-pins-check || status=1; \
	$(MAKE) check-compact-rtl test-compact-rtl-check || status=1; \
	$(MAKE) test-bench-faults-compact || status=1; \
	for period in 12.86 12.0; do \
		$(COMPACT_SOURCES_MAKE) BENCH_LINE_PERIOD=$$period BENCH_CHECK_BUILD=build/checks/compact/bench_$$period \
			check-b3-limit test-b3-limit-check || status=1; \
		$(COMPACT_SOURCES_MAKE) BENCH_LINE_PERIOD=$$period BENCH_CHECK_BUILD=build/checks/compact/bench_$$period \
			check-counter-timing || status=1; \
	done; \
	exit $$status

# Fixed pins and outline
# The next chip has placed the derivative as released in 1.4, so its die
# area and every pin's place, layer and shape stay as they were. The table
# eco/compact/pins.txt was written by flow/checks/pin_table.py from release
# 1.4's final layout; the check compares the layout's table with it.
COMPACT_PINS = eco/compact/pins.txt
compare_pins = python3 flow/checks/pin_table.py $(1) $(2) && \
	if grep -v '^\#' $(COMPACT_PINS) | diff -u - $(2) > $(2).diff; then \
		echo "Check: the outline and all $$(grep -c '^pin' $(2)) pin shapes of $(1) are release 1.4's"; \
	else \
		echo "Check: FAIL $(1) differs from release 1.4's outline and pins (diff in $(2).diff)"; false; fi

# CI holds the placed layout to the table, make signoff the final one.
FIXED_PINS_DEF ?= $(COMPACT_BUILD)/final.def

.PHONY: check-fixed-pins test-fixed-pins-check
check-fixed-pins: $(FIXED_PINS_DEF) flow/checks/pin_table.py $(COMPACT_PINS)
	mkdir -p $(COMPACT_BUILD)/reports
	$(call compare_pins,$<,$(COMPACT_BUILD)/reports/pins.txt)

# The check must fail a copy with one pin moved by one track
test-fixed-pins-check: $(COMPACT_BUILD)/final.def flow/checks/pin_table.py $(COMPACT_PINS)
	mkdir -p $(COMPACT_BUILD)/tests
	python3 -c 'import re,sys; t=open(sys.argv[1]).read(); t,n=re.subn(r"(- test_mode .*?\+ (?:FIXED|PLACED) \( \d+ )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 3400), t, count=1, flags=re.S); n == 1 or sys.exit("test_mode not found"); open(sys.argv[2], "w").write(t)' $< $(COMPACT_BUILD)/tests/pins_moved.def
	if $(call compare_pins,$(COMPACT_BUILD)/tests/pins_moved.def,$(COMPACT_BUILD)/tests/pins_moved.txt); then \
		echo "Check: FAIL the fixed-pin check passed a copy with test_mode moved"; exit 1; fi
	grep -q '^+pin test_mode ' $(COMPACT_BUILD)/tests/pins_moved.txt.diff
	echo "Check: the fixed-pin check fails a copy with test_mode moved by 3.4 um"

# Headroom of the FEC grade: the worst setup slack at shorter periods on the
# sign-off's wires, to find the period where it reaches zero
HEADROOM_PERIODS ?= 12.0 11.2 11.0 10.9
HEADROOM_SPEF = build/signoff_compact_fec/parasitics/ss_100C_1v60.spef
.PHONY: compact-headroom
compact-headroom: $(COMPACT_BUILD)/6_final.odb $(HEADROOM_SPEF) scripts/period_headroom.tcl
	env BUILD=$(COMPACT_BUILD) VARIANT=compact SPEF=$(HEADROOM_SPEF) PERIODS="$(HEADROOM_PERIODS)" \
		$(call layout_session,scripts/period_headroom.tcl,$(COMPACT_BUILD)/logs/headroom.log)
	grep -h '^Headroom:' $(COMPACT_BUILD)/logs/headroom.log
