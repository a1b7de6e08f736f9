# Testbench runs that the sign-off's bench list leaves out

BENCH_CHECK_BUILD = build/checks/$(VARIANT)/bench
BENCH_SOURCES = model/semeru_model_pkg.sv tb/semeru_tb_pkg.sv tb/semeru_tb.sv
BENCH_FILES = $(BENCH_CHECK_BUILD)/files.f
BENCH_LINE_PERIOD = 12.86

.PHONY: check-b3-limit test-b3-limit-check check-counter-timing

# Sources
$(BENCH_FILES): $(SRAM_MODEL) $(RTL_SOURCES) $(BENCH_SOURCES)
	mkdir -p $(@D)
	$(call sim_files,$< $(RTL_SOURCES),$(BENCH_SOURCES)) > $@

# $(call bench_run,plusargs,log)
# BENCH_REVISION_ARGS names the compact derivative's mends to the bench.
BENCH_REVISION_ARGS ?=
bench_run = timeout $(CHECK_TIME_LIMIT) $(call simulate,$(BENCH_FILES),semeru_tb,1) \
	$(1) $(BENCH_REVISION_ARGS) +period_ns=$(BENCH_LINE_PERIOD) > $(2) 2>&1

# B3 limit of 1,024 error frames
# About 10 million line cycles. A limit of exactly 1,024 is the only one that
# shows bit 10 of the limit's non-zero test.
B3_LIMIT_LOG = $(BENCH_CHECK_BUILD)/b3_limit.log
B3_LIMIT_PASS = 1024 B3 error frames for a limit of 1024, none after frame 1023

check-b3-limit: $(BENCH_FILES)
	status=0; $(call bench_run,+test=b3_limit,$(B3_LIMIT_LOG)) || status=$$?; \
		grep -h 'line cycles simulated' $(B3_LIMIT_LOG); \
		$(call sim_verdict,$$status,$(B3_LIMIT_LOG),$(B3_LIMIT_PASS),the B3 limit run)

# The run must fail when the design is given a limit of 1,025, one error
# frame more than the bench expects.
B3_LIMIT_TEST_LOG = $(BENCH_CHECK_BUILD)/b3_limit_1025.log
B3_LIMIT_FAULT = FAULT 1025 erred B3 columns up to frame 1024, expected 1024 up to frame 1023

test-b3-limit-check: $(BENCH_FILES)
	status=0; $(call bench_run,+test=b3_limit +b3_limit=1025,$(B3_LIMIT_TEST_LOG)) || status=$$?; \
	if [ $$status -eq 0 ]; then echo "Check: FAIL the B3 limit run passed a limit of 1025"; exit 1; fi; \
	grep -h 'FAULT' $(B3_LIMIT_TEST_LOG); \
	if ! grep -q '$(B3_LIMIT_FAULT)' $(B3_LIMIT_TEST_LOG); then \
		echo "Check: FAIL the B3 limit run did not fail on the extra error frame (exit $$status, log $(B3_LIMIT_TEST_LOG))"; exit 1; fi; \
	echo "Check: the B3 limit run fails a limit of 1025"

# Error counters against their marker words
# The run takes the plan's timing, so it fails on the base and ECO RTL,
# whose B1 and B2 counters count at the error frame's start. That is a
# listed miss. The metal fix runs it on its patched copy of the RTL,
# testbench and model.
COUNTERS_LOG = $(BENCH_CHECK_BUILD)/counters.log
COUNTERS_PASS = every error counter counts at its marker word
METAL_BENCH_SOURCES = $(patsubst %,$(METAL_SOURCES)/%,$(BENCH_SOURCES))

.PHONY: check-counter-timing-metal

check-counter-timing: $(BENCH_FILES)
	status=0; $(call bench_run,+test=counters +plan_timing +keep_going,$(COUNTERS_LOG)) || status=$$?; \
		grep -h 'FAULT' $(COUNTERS_LOG) | head -n 8; \
		grep -h ': [0-9]* in sequencer word\|at the pins:' $(COUNTERS_LOG); \
		$(call sim_verdict,$$status,$(COUNTERS_LOG),$(COUNTERS_PASS),the counter run)

check-counter-timing-metal: metal-sources
	$(METAL_MAKE) RTL_SOURCES="$(METAL_RTL)" BENCH_SOURCES="$(METAL_BENCH_SOURCES)" check-counter-timing
