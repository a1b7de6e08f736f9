# Sequential proofs of the compact derivative's RTL against release 1.4's

COMPACT_RTL_BUILD = build/$(DESIGN)/compact_rtl
COMPACT_RTL_UNITS = tone_nco
COMPACT_RTL_PROOF_TIME ?= 1200

# Units that differ on purpose, each with its reason
# profile_player: reads each entry at most 9 cycles before use (interface specification, section Errata)
# frame_seq, whose FRAME_COUNT mend the metal fix now carries too, is the metal fix's file again.
COMPACT_RTL_CHANGED = profile_player

# Each unit whose file the derivative's patch changes, and tone_nco always,
# is proved equal to release 1.4's twice, but for the units listed above as
# changed on purpose, whose files must differ. The equivalence check takes the
# derivative's unit after synthesis and can match registers that moved. It
# refuses RTL as the candidate, so a miter of the two RTL copies is proved
# as well. Both proofs assume reset asserted in the first cycle and nothing
# else: every input, scan_en and a later reset included, is free in every
# cycle and shared by both copies. Clock gates are read as enables of the
# flops behind them. An undecided proof or a time-out fails.
# $(call prove_units,release rtl,derivative rtl,work dir)
prove_units = python3 flow/compact_rtl/prove_units.py $(1) $(2) $(3) \
	$(foreach unit,$(COMPACT_RTL_UNITS),--always $(unit)) $(foreach unit,$(COMPACT_RTL_CHANGED),--changed $(unit)) \
	--timeout $(COMPACT_RTL_PROOF_TIME) \
	--equivalence "$(call check_unit_equivalence,$(SLOW_LIB),$(TECH_LEF))"

.PHONY: check-compact-rtl test-compact-rtl-check

check-compact-rtl: compact-sources
	$(call prove_units,$(METAL_SOURCES)/rtl,$(COMPACT_SOURCES)/rtl,$(COMPACT_RTL_BUILD)/proof)

# Mutant with amplitude bit 23 dropped from the high partial product
COMPACT_RTL_MUTANT = $(COMPACT_RTL_BUILD)/mutant/rtl
COMPACT_RTL_MUTANT_SOURCES = $(patsubst rtl/%,$(COMPACT_RTL_MUTANT)/%,$(RTL_SOURCES))
COMPACT_RTL_MUTANT_LOG = $(COMPACT_RTL_BUILD)/mutant/proof.log

test-compact-rtl-check: compact-sources tests/break_tone_nco.py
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
