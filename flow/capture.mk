# Sequential proofs that the SRAM wrapper's port 0 capture enable tied to 1 changes nothing the design shows

CAPTURE_BUILD = build/$(DESIGN)/capture
CAPTURE_PROOF_TIME ?= 900
CAPTURE_SCRIPTS = flow/capture/prove_capture.py flow/capture/sram_macro_box.v tests/break_capture_enable.py

# $(call capture_copy,source rtl,copy root,value) makes a wrapper copy with
# the enable tied to the value
capture_copy = rm -rf $(2) && mkdir -p $(2) && cp -r $(1) $(2)/rtl && \
	python3 tests/break_capture_enable.py $(2) $(3)

# $(call prove_capture,reference rtl,copy rtl,work dir,options)
# TMPDIR is short because the prover's ABC can hang under a long one.
prove_capture = TMPDIR=/tmp python3 flow/capture/prove_capture.py $(1) $(2) $(3) --timeout $(CAPTURE_PROOF_TIME) $(4)

# $(call expect_difference,log,what) passes a proof that found a counterexample
expect_difference = if grep -q '^Check: FAIL the copy differs from the wrapper at .*counterexample of depth' $(1); then \
		sed -n 's/^Check: FAIL the copy differs/Check: as expected, the copy differs/p' $(1); \
	else cat $(1); echo "Check: FAIL $(2) ended without a counterexample (log $(1))"; exit 1; fi

.PHONY: check-capture-enable test-capture-enable-check

# The copy differs at the wrapper's pins, since it takes the macro's output
# after a cycle without a read. In the line domain, between the command and
# response FIFOs, every consumer takes port 0 data in the cycle after its
# capture, so the copy is equal there on each revision's RTL, with the
# command stream as the configuration port sends it. With the commands free
# a header can change the register bank's bank during a read, which shows
# the difference, so the boundary must take in the configuration port.
check-capture-enable: metal-sources $(CAPTURE_SCRIPTS)
	$(call capture_copy,rtl,$(CAPTURE_BUILD)/base/copy,1)
	$(call capture_copy,$(METAL_SOURCES)/rtl,$(CAPTURE_BUILD)/metal/copy,1)
	status=0; \
	$(call prove_capture,rtl,$(CAPTURE_BUILD)/base/copy/rtl,$(CAPTURE_BUILD)/base/pins,--boundary wrapper) \
		> $(CAPTURE_BUILD)/base/pins.log 2>&1; \
	($(call expect_difference,$(CAPTURE_BUILD)/base/pins.log,the proof at the wrapper's pins)) || status=1; \
	$(call prove_capture,rtl,$(CAPTURE_BUILD)/base/copy/rtl,$(CAPTURE_BUILD)/base/free,--commands free --depth 12) \
		> $(CAPTURE_BUILD)/base/free.log 2>&1; \
	($(call expect_difference,$(CAPTURE_BUILD)/base/free.log,the proof with free commands)) || status=1; \
	$(call prove_capture,rtl,$(CAPTURE_BUILD)/base/copy/rtl,$(CAPTURE_BUILD)/base/line) || status=1; \
	$(call prove_capture,$(METAL_SOURCES)/rtl,$(CAPTURE_BUILD)/metal/copy/rtl,$(CAPTURE_BUILD)/metal/line,--revision "metal-fix") || status=1; \
	exit $$status

# A copy with the enable tied to 0 never updates port 0 data and must fail
test-capture-enable-check: $(CAPTURE_SCRIPTS)
	$(call capture_copy,rtl,$(CAPTURE_BUILD)/stuck_0/copy,0)
	$(call prove_capture,rtl,$(CAPTURE_BUILD)/stuck_0/copy/rtl,$(CAPTURE_BUILD)/stuck_0/line) \
		> $(CAPTURE_BUILD)/stuck_0/line.log 2>&1 || true
	$(call expect_difference,$(CAPTURE_BUILD)/stuck_0/line.log,the proof of the copy with the enable at 0)
