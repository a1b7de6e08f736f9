# semeru_jtg: the tool invocations are in tools/, the flow in flow/

include tools/tools.mk
include flow/flow.mk
include flow/checks.mk
include flow/views.mk
include flow/eco.mk
include flow/metal.mk
include flow/metal_checks.mk
include flow/compact.mk
include flow/compact_rtl.mk
include flow/capture.mk
include flow/bench.mk
include flow/bench_faults.mk
include flow/sram_margin.mk

# Continuous integration: sign-off of the sources, the flow through
# placement with its checks, equivalence of the placed netlist, and the
# early sign-off of every level
SIGNOFF_CONFIG = signoff/$(DESIGN).toml
CI_OUT = build/signoff_ci
CI_GROUPS ?= lock,design,bench,mutants,coverage

.PHONY: ci ci-signoff ci-signoff-metal check-tools
check-tools:
	tools/check_tools.sh

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_GROUPS) --out $(CI_OUT)

# The metal-fix revision's bench on its patched copy
ci-signoff-metal: metal-sources
	$(METAL_MAKE) $(METAL_BUILD)/views/$(SRAM).lef
	signoff run signoff/metal.toml --only design,bench --out build/signoff_ci_metal

ci:
	.ci/run

# Whole sign-off of the five levels from the RTL: the base revision's
# layout and views, the ECO revision's stages on the base's final database,
# the metal fix's on the ECO's, their views, the sign-off command on each,
# and our own checks, each run even when another fails. The compact
# derivative's chain (layout and views once, then the sign-off of both
# speed grades on that layout, and its checks) runs beside that chain, once
# the metal fix's patched sources are made. Once the three layouts are
# built the base's and the ECO revision's sign-offs run side by side, and
# the metal fix's after the base's, each on SIGNOFF_THREADS threads, since a
# sign-off spends most of its hour in a layout rule check on two threads.
# Three sign-offs at once is the most that 48 GB holds: with five, one was
# killed for memory. Each level's log is printed at the end. SIGNOFF_FLAGS=--record
# renews runs/signoff.csv.
# check-counter-timing fails on the base and ECO revisions, a listed miss,
# so their targets exit 1 until the erratum is fixed there.
SIGNOFF_FLAGS ?=
SIGNOFF_THREADS ?= 3
SIGNOFF_OUT = build/signoff_full
SIGNOFF_ECO_OUT = build/signoff_eco
SIGNOFF_METAL_CONFIG = signoff/metal.toml
SIGNOFF_METAL_OUT = build/signoff_metal
SIGNOFF_COMPACT_CONFIG = signoff/compact.toml
SIGNOFF_COMPACT_OUT = build/signoff_compact
SIGNOFF_FEC_CONFIG = signoff/compact_fec.toml
SIGNOFF_FEC_OUT = build/signoff_compact_fec
SIGNOFF_LOGS = build/signoff_logs
SIGNOFF_ENDED = build/signoff_ended
signoff_run = signoff run $(1) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(2)
signoff_summary = grep -h '^Check:\|^SIGNOFF\|^PASS\|^FAIL\|^ERROR\|Error' $(1)

.PHONY: signoff signoff-base signoff-eco signoff-metal signoff-compact compact-chain release
signoff: metal-sources
	status=0; \
	rm -rf $(SIGNOFF_LOGS) $(SIGNOFF_ENDED); \
	mkdir -p $(SIGNOFF_LOGS); \
	$(MAKE) compact-chain > $(SIGNOFF_LOGS)/compact.log 2>&1 & chain=$$!; \
	$(MAKE) layout views eco-views metal-views || status=1; \
	{ $(MAKE) signoff-base > $(SIGNOFF_LOGS)/base.log 2>&1; base_status=$$?; \
		$(MAKE) signoff-metal > $(SIGNOFF_LOGS)/metal.log 2>&1 || base_status=1; exit $$base_status; } & base=$$!; \
	$(MAKE) signoff-eco > $(SIGNOFF_LOGS)/eco.log 2>&1 & eco=$$!; \
	wait $$base || status=1; wait $$eco || status=1; wait $$chain || status=1; \
	for level in base eco metal compact; do \
		echo "Level $$level, from $(SIGNOFF_LOGS)/$$level.log:"; \
		$(call signoff_summary,$(SIGNOFF_LOGS)/$$level.log); \
	done; \
	echo "make signoff ended $$(date -u '+%F %T') UTC, exit $$status" > $(SIGNOFF_ENDED); \
	exit $$status

compact-chain:
	$(MAKE) compact-views && $(MAKE) signoff-compact

signoff-base:
	status=0; \
	$(call signoff_run,$(SIGNOFF_CONFIG),$(SIGNOFF_OUT)) || status=1; \
	$(MAKE) ci-checks || status=1; \
	$(MAKE) check-floorplan test-floorplan-check || status=1; \
	$(MAKE) check-views || status=1; \
	$(MAKE) check-b3-limit test-b3-limit-check || status=1; \
	$(MAKE) check-spare-access test-spare-access-check || status=1; \
	$(MAKE) check-counter-timing || status=1; \
	$(MAKE) check-power-sources test-power-sources-check || status=1; \
	$(MAKE) test-bench-faults-base || status=1; \
	$(MAKE) check-capture-enable test-capture-enable-check || status=1; \
	$(MAKE) test-sram-margin || status=1; \
	exit $$status

signoff-eco:
	status=0; \
	$(call signoff_run,$(SIGNOFF_CONFIG) -D variant=eco,$(SIGNOFF_ECO_OUT)) || status=1; \
	$(MAKE) eco-checks || status=1; \
	$(ECO_MAKE) check-counter-timing || status=1; \
	exit $$status

signoff-metal:
	status=0; \
	$(MAKE) metal-sources || status=1; \
	$(call signoff_run,$(SIGNOFF_METAL_CONFIG),$(SIGNOFF_METAL_OUT)) || status=1; \
	$(MAKE) metal-checks || status=1; \
	$(MAKE) test-eco-budget-check || status=1; \
	$(MAKE) check-counter-timing-metal || status=1; \
	$(MAKE) test-bench-faults-metal || status=1; \
	exit $$status

signoff-compact:
	status=0; \
	$(MAKE) compact-sources || status=1; \
	$(call signoff_run,$(SIGNOFF_FEC_CONFIG),$(SIGNOFF_FEC_OUT)) || status=1; \
	$(call signoff_run,$(SIGNOFF_COMPACT_CONFIG),$(SIGNOFF_COMPACT_OUT)) || status=1; \
	$(MAKE) compact-checks || status=1; \
	exit $$status

# Release bars of the five levels, on layouts that make signoff has built,
# in one run: three side by side, then two, each bar on a third of the
# cores. They start only once make signoff has left its stamp, since a bar
# reads checks and records that make signoff writes up to its end.
RELEASE_THREADS ?= 5
release_bar = signoff run $(1) -j $(RELEASE_THREADS) --release --out build/release_$(2) > build/release_$(2).log 2>&1
release:
	@if [ ! -f $(SIGNOFF_ENDED) ]; then \
		echo "Check: FAIL make signoff has not ended on this build, so the bars would read unfinished checks"; exit 1; fi
	cat $(SIGNOFF_ENDED)
	status=0; \
	$(call release_bar,$(SIGNOFF_CONFIG),base) & base=$$!; \
	$(call release_bar,$(SIGNOFF_CONFIG) -D variant=eco,eco) & eco=$$!; \
	$(call release_bar,$(SIGNOFF_FEC_CONFIG),compact_fec) & fec=$$!; \
	wait $$base || status=1; wait $$eco || status=1; wait $$fec || status=1; \
	$(call release_bar,$(SIGNOFF_METAL_CONFIG),metal) & metal=$$!; \
	$(call release_bar,$(SIGNOFF_COMPACT_CONFIG),compact) & compact=$$!; \
	wait $$metal || status=1; wait $$compact || status=1; \
	for bar in base eco compact_fec metal compact; do \
		echo "Release bar $$bar:"; grep -h '^PASS\|^FAIL\|^ERROR\|^SIGNOFF' build/release_$$bar.log; \
	done; \
	exit $$status
