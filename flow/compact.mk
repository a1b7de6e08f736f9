# Compact derivative of semeru_jtg: the metal fix's function laid out anew
# in a 2:1 outline, by the base revision's stages with its own settings

COMPACT_BUILD = build/$(DESIGN)/compact
COMPACT_MAKE = $(MAKE) VARIANT=compact BUILD=$(COMPACT_BUILD) \
	FUNC_SDC=constraints/eco/func.sdc SHIFT_SDC=constraints/eco/shift.sdc

.PHONY: compact-synth compact-place compact-layout compact-views compact-early ci-compact

compact-synth: metal-sources
	$(COMPACT_MAKE) synth

compact-place: metal-sources
	$(COMPACT_MAKE) place picture

compact-layout: metal-sources
	$(COMPACT_MAKE) layout

compact-views: compact-layout
	$(COMPACT_MAKE) views

# Early sign-off of constraints and taps on the placed layout
compact-early: compact-place
	signoff run signoff/compact.toml -j $(THREADS) --early $(COMPACT_BUILD)/3_place.def --out build/signoff_early_compact

# Continuous integration: the derivative's flow through placement with the
# base's placement checks on its own settings, and its early sign-off
ci-compact: metal-sources
	$(COMPACT_MAKE) ci-flow
	$(MAKE) compact-early

# Our own checks of the derivative: those of the base revision on its
# layout, views and patched sources, and its feed points. The error
# counters count on the marker words here, so check-counter-timing passes.
# The patched testbench also reads STATUS[7:4], so a limit of 1,025 fails
# first on the limit bit, which it expects at the 1,024th error frame.
COMPACT_B3_LIMIT_FAULT = FAULT last B3 error frame: STATUS.7:4. reads 0000 between words [0-9]* and [0-9]*, expected 0100
COMPACT_SOURCES_MAKE = $(COMPACT_MAKE) RTL_SOURCES="$(METAL_RTL)" BENCH_SOURCES="$(METAL_BENCH_SOURCES)" \
	B3_LIMIT_FAULT="$(COMPACT_B3_LIMIT_FAULT)"

.PHONY: compact-checks
compact-checks: compact-views
	status=0; \
	$(COMPACT_SOURCES_MAKE) ci-checks || status=1; \
	$(COMPACT_MAKE) check-floorplan test-floorplan-check || status=1; \
	$(COMPACT_MAKE) check-scan test-scan-check || status=1; \
	$(COMPACT_MAKE) check-views || status=1; \
	$(COMPACT_MAKE) check-power-sources test-power-sources-check || status=1; \
	$(COMPACT_MAKE) check-spare-access test-spare-access-check || status=1; \
	$(COMPACT_SOURCES_MAKE) check-b3-limit test-b3-limit-check || status=1; \
	$(COMPACT_SOURCES_MAKE) check-counter-timing || status=1; \
	exit $$status
