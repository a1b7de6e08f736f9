# Sequential proofs of the compact derivative's RTL against release 1.4's

COMPACT_RTL_BUILD = build/$(DESIGN)/compact_rtl
COMPACT_RTL_UNITS = tone_nco
COMPACT_RTL_PROOF_TIME ?= 1200

# Each unit whose file the derivative's patch changes, and tone_nco always,
# is proved equal to release 1.4's twice. The equivalence check takes the
# derivative's unit after synthesis and can match registers that moved. It
# refuses RTL as the candidate, so a miter of the two RTL copies is proved
# as well. Both proofs assume reset asserted in the first cycle and nothing
# else: every input, scan_en and a later reset included, is free in every
# cycle and shared by both copies. Clock gates are read as enables of the
# flops behind them. An undecided proof or a time-out fails.
# $(call prove_units,release rtl,derivative rtl,work dir)
prove_units = python3 flow/compact_rtl/prove_units.py $(1) $(2) $(3) \
	$(foreach unit,$(COMPACT_RTL_UNITS),--always $(unit)) --timeout $(COMPACT_RTL_PROOF_TIME) \
	--equivalence "$(call check_unit_equivalence,$(SLOW_LIB),$(TECH_LEF))"

.PHONY: check-compact-rtl test-compact-rtl-check

check-compact-rtl: compact-sources
	$(call prove_units,$(METAL_SOURCES)/rtl,$(COMPACT_SOURCES)/rtl,$(COMPACT_RTL_BUILD)/proof)

# Mutant with amplitude bit 23 dropped from the high partial product
COMPACT_RTL_MUTANT = $(COMPACT_RTL_BUILD)/mutant/rtl
COMPACT_RTL_MUTANT_SOURCES = $(patsubst rtl/%,$(COMPACT_RTL_MUTANT)/%,$(RTL_SOURCES))
COMPACT_RTL_MUTANT_LOG = $(COMPACT_RTL_BUILD)/mutant/proof.log

# Testbench runs on the mutant
# The workload run's tones stay far below amplitude bit 23, so it is
# expected to pass the mutant. The tones run fails it, which the broken copy
# tone_nco holds it to (make test-bench-fault-tone_nco).
COMPACT_RTL_BENCH = $(COMPACT_RTL_BUILD)/bench
COMPACT_RTL_BENCH_TESTS ?= workload
COMPACT_RTL_BENCH_PERIODS ?= 12.86 12.0

test-compact-rtl-check: compact-sources tests/break_tone_nco.py $(SRAM_MODEL)
	rm -rf $(COMPACT_RTL_MUTANT)
	mkdir -p $(COMPACT_RTL_MUTANT)
	cp $(COMPACT_SOURCES)/rtl/*.sv $(COMPACT_RTL_MUTANT)/
	python3 tests/break_tone_nco.py $(COMPACT_SOURCES)/rtl/tone_nco.sv $(COMPACT_RTL_MUTANT)/tone_nco.sv
	status=0; $(call prove_units,$(METAL_SOURCES)/rtl,$(COMPACT_RTL_MUTANT),$(COMPACT_RTL_BUILD)/mutant/proof) \
		> $(COMPACT_RTL_MUTANT_LOG) 2>&1 || status=$$?; \
	cat $(COMPACT_RTL_MUTANT_LOG); \
	if [ $$status -eq 0 ]; then echo "Check: FAIL the sequential proofs passed the mutant"; exit 1; fi; \
	depth=$$(sed -n 's/^Check: FAIL tone_nco differs from .*, counterexample of depth \([0-9]*\) cycles.*/\1/p' $(COMPACT_RTL_MUTANT_LOG)); \
	frames=$$(sed -n 's/^Check: FAIL the synthesized tone_nco differs from .*, witness of \([0-9]*\) frames.*/\1/p' $(COMPACT_RTL_MUTANT_LOG)); \
	if [ -z "$$depth" ]; then echo "Check: FAIL the RTL proof of the mutant ended without a counterexample"; fi; \
	if [ -z "$$frames" ]; then echo "Check: FAIL the equivalence check of the mutant ended without a witness"; fi; \
	if [ -z "$$depth" ] || [ -z "$$frames" ]; then exit 1; fi; \
	echo "Check: both proofs fail the mutant, the RTL proof with a counterexample of depth $$depth cycles" \
		"and the equivalence check of its netlist with a witness of $$frames frames"
	mkdir -p $(COMPACT_RTL_BENCH)
	$(call sim_files,$(SRAM_MODEL) $(COMPACT_RTL_MUTANT_SOURCES),$(METAL_BENCH_SOURCES)) \
		> $(COMPACT_RTL_BENCH)/files.f
	failed=0; \
	for test in $(COMPACT_RTL_BENCH_TESTS); do for period in $(COMPACT_RTL_BENCH_PERIODS); do \
		log=$(COMPACT_RTL_BENCH)/$${test}_$${period}.log; status=0; start=$$(date +%s); \
		timeout $(CHECK_TIME_LIMIT) $(call simulate,$(COMPACT_RTL_BENCH)/files.f,semeru_tb,1) \
			+test=$$test +period_ns=$$period > $$log 2>&1 || status=$$?; \
		seconds=$$(( $$(date +%s) - start )); \
		if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log; then \
			echo "Check: the testbench's $$test run at $$period ns passes the mutant, as expected ($$seconds s, log $$log)"; \
		else \
			echo "Check: FAIL the testbench's $$test run at $$period ns did not pass the mutant (exit $$status, log $$log)"; failed=1; \
		fi; \
	done; done; \
	exit $$failed
