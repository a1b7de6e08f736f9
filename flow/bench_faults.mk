# Broken copies of the design, each of which a named testbench run must fail
#
# A broken copy is made by tests/break_NAME.py on a fresh copy of the
# sources (rtl/, tb/ and model/ of the repository, the metal fix's patched
# copies, or the compact derivative's RTL with the metal fix's testbench and
# model, which it shares). The copy passes only
# when the run ends in BENCH FAIL with a first FAULT line that matches the
# expected pattern. A compile error, crash, time-out, watchdog or a passing
# run fails it, and so does a run of the unbroken sources that does not pass.

FAULTS_BUILD = build/checks/faults
FAULT_MACRO_MODEL = $(SRAM_MODEL)
BENCH_FAULTS :=
BENCH_FAULTS_base :=
BENCH_FAULTS_metal :=
BENCH_FAULTS_compact :=

# Sources of each kind: the folder holding rtl/, and the one holding tb/ and model/
fault_rtl_base = .
fault_bench_base = .
fault_rtl_metal = $(METAL_SOURCES)
fault_bench_metal = $(METAL_SOURCES)
fault_rtl_compact = $(COMPACT_SOURCES)
fault_bench_compact = $(METAL_SOURCES)
fault_needs_base =
fault_needs_metal = metal-sources
fault_needs_compact = compact-sources

# $(call fault_files,rtl root,bench root) lists the design and bench in compile order
fault_files = $(call sim_files,$(FAULT_MACRO_MODEL) $(patsubst rtl/%,$(1)/rtl/%,$(RTL_SOURCES)),$(patsubst %,$(2)/%,$(BENCH_SOURCES)))

# $(call fault_verdict,log,expected,what) judges a broken copy's run
fault_verdict = first=$$(grep -m 1 ' FAULT ' $(1) | sed 's/^.*\] FAULT //'); \
	if ! grep -q '^BENCH FAIL' $(1); then \
		echo "Check: FAIL $(3) was not failed by the bench (log $(1))"; exit 1; fi; \
	if [ -z "$$first" ]; then \
		echo "Check: FAIL $(3) ended without a FAULT line (log $(1))"; exit 1; fi; \
	if echo "$$first" | grep -q '^watchdog'; then \
		echo "Check: FAIL $(3) only hit the watchdog: $$first"; exit 1; fi; \
	if ! echo "$$first" | grep -Eq '$(2)'; then \
		echo "Check: FAIL $(3) failed on another fault: $$first"; exit 1; fi; \
	echo "Check: $(3) fails: $$first"

# $(call bench_fault,name,sources,plusargs,periods,expected first fault)
define bench_fault
BENCH_FAULTS += $(1)
BENCH_FAULTS_$(2) += $(1)
.PHONY: test-bench-fault-$(1)
test-bench-fault-$(1): tests/break_$(1).py $(FAULT_MACRO_MODEL) $(fault_needs_$(2))
	rm -rf $(FAULTS_BUILD)/$(1)
	mkdir -p $(FAULTS_BUILD)/$(1)/src
	cp -r $(fault_rtl_$(2))/rtl $(fault_bench_$(2))/tb $(fault_bench_$(2))/model $(FAULTS_BUILD)/$(1)/src/
	python3 tests/break_$(1).py $(FAULTS_BUILD)/$(1)/src > $(FAULTS_BUILD)/$(1)/break.log
	cat $(FAULTS_BUILD)/$(1)/break.log
	$$(call fault_files,$(fault_rtl_$(2)),$(fault_bench_$(2))) > $(FAULTS_BUILD)/$(1)/clean.f
	$$(call fault_files,$(FAULTS_BUILD)/$(1)/src,$(FAULTS_BUILD)/$(1)/src) > $(FAULTS_BUILD)/$(1)/files.f
	for period in $(4); do \
		clean=$(FAULTS_BUILD)/$(1)/clean_$$$$period.log; \
		log=$(FAULTS_BUILD)/$(1)/run_$$$$period.log; \
		status=0; timeout $(CHECK_TIME_LIMIT) $$(call simulate,$(FAULTS_BUILD)/$(1)/clean.f,semeru_tb,1) \
			$(3) +period_ns=$$$$period > $$$$clean 2>&1 || status=$$$$?; \
		if [ $$$$status -ne 0 ] || [ "$$$$(tail -n 40 $$$$clean | grep -c '^BENCH PASS')" -eq 0 ]; then \
			echo "Check: FAIL $(3) at $$$$period ns does not pass on the unbroken sources (exit $$$$status, log $$$$clean)"; exit 1; fi; \
		timeout $(CHECK_TIME_LIMIT) $$(call simulate,$(FAULTS_BUILD)/$(1)/files.f,semeru_tb,1) \
			$(3) +period_ns=$$$$period > $$$$log 2>&1; \
		$$(call fault_verdict,$$$$log,$(5),broken copy $(1) under $(3) at $$$$period ns) || exit 1; \
	done
endef

# Registered copies, one file for each function
include $(sort $(wildcard flow/faults/*.mk))

.PHONY: test-bench-faults test-bench-faults-base test-bench-faults-metal test-bench-faults-compact
run_faults = if [ -z "$(strip $(1))" ]; then echo "Check: FAIL no broken copies registered"; exit 1; fi; \
	status=0; \
	for name in $(1); do $(MAKE) --no-print-directory test-bench-fault-$$name || status=1; done; \
	if [ $$status -eq 0 ]; then echo "Check: the bench fails all $(words $(1)) broken copies ($(strip $(1)))"; fi; \
	exit $$status

test-bench-faults:
	$(call run_faults,$(BENCH_FAULTS))

test-bench-faults-base:
	$(call run_faults,$(BENCH_FAULTS_base))

test-bench-faults-metal:
	$(call run_faults,$(BENCH_FAULTS_metal))

test-bench-faults-compact:
	$(call run_faults,$(BENCH_FAULTS_compact))
