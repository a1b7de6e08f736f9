# Setup and hold of the SRAM macro's input pins against D and CLK slew

SRAM_NETLIST = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/spice/$(SRAM).spice
SRAM_MARGIN_OUT = build/sram_margin
SRAM_MARGIN_TEST = build/sram_margin_test

.PHONY: sram-margin test-sram-margin
sram-margin:
	python3 scripts/sram_pin_margin.py --netlist $(SRAM_NETLIST) --out $(SRAM_MARGIN_OUT) --jobs $(THREADS)

# The generator must give an error, not a number, on a flop that never
# captures a 1: the D-rising runs find no capture and the D-falling runs no
# failing offset. The same point on the kit's netlist must give a number.
SRAM_MARGIN_POINT = --corners tt_025C_1v80 --ports 0 --d-slews 0.04 --clk-slews 0.04 --jobs 2
test-sram-margin:
	rm -rf $(SRAM_MARGIN_TEST)
	mkdir -p $(SRAM_MARGIN_TEST)
	python3 scripts/sram_pin_margin.py --netlist $(SRAM_NETLIST) --out $(SRAM_MARGIN_TEST)/kit $(SRAM_MARGIN_POINT) \
		> $(SRAM_MARGIN_TEST)/kit.log 2>&1 || { echo "Check: FAIL the margin generator failed on the kit's netlist"; exit 1; }
	test -s $(SRAM_MARGIN_TEST)/kit/pin_margin.csv
	python3 tests/break_sram_flop.py $(SRAM_NETLIST) $(SRAM_MARGIN_TEST)/broken.spice
	if python3 scripts/sram_pin_margin.py --netlist $(SRAM_MARGIN_TEST)/broken.spice --out $(SRAM_MARGIN_TEST)/broken \
			$(SRAM_MARGIN_POINT) > $(SRAM_MARGIN_TEST)/run.log 2>&1; then \
		echo "Check: FAIL the margin generator gave a result on the broken flop"; exit 1; fi
	grep '^error' $(SRAM_MARGIN_TEST)/run.log
	grep -q 'q_rise: the flop never captures: setup' $(SRAM_MARGIN_TEST)/run.log
	grep -q 'q_fall: no failing setup offset' $(SRAM_MARGIN_TEST)/run.log
	test ! -e $(SRAM_MARGIN_TEST)/broken/pin_margin.csv
	echo "Check: the margin generator fails the broken flop"
