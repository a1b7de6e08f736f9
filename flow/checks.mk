# Our own checks of semeru_jtg: scan shift, outputs after reset, clock trees

CHECK_BUILD = build/checks/$(VARIANT)

# Seconds that any one run may take before it counts as failed
CHECK_TIME_LIMIT ?= 1800

.PHONY: check-scan-flush test-scan-flush-check check-reset-x test-reset-x-check \
	check-clocks test-clocks-check ci-checks

ci-checks: check-scan-flush test-scan-flush-check check-reset-x test-reset-x-check check-clocks test-clocks-check

# Netlist of a stage
# The simulations take the latest stage that exists, with the scan chains
# from placement on.
LAYOUT_STAGES = 3_place 4_1_cts 4_2_repair 4_3_shift 5_1_grt 5_2_route 5_3_clock_balance 6_1_fill 6_final
LATEST_STAGE := $(or $(lastword $(foreach stage,$(LAYOUT_STAGES),$(if $(wildcard $(BUILD)/$(stage).odb),$(stage)))),3_place)
NETLIST_STAGE ?= $(LATEST_STAGE)
CHECK_NETLIST = $(CHECK_BUILD)/$(NETLIST_STAGE).v

$(CHECK_BUILD)/%.v: $(BUILD)/%.odb flow/checks/write_netlist.tcl
	mkdir -p $(@D)
	timeout $(CHECK_TIME_LIMIT) env STAGE=$* NETLIST=$@ $(call layout_session,flow/checks/write_netlist.tcl,$(CHECK_BUILD)/$*.netlist.log)

# Equivalence of the placed netlist with the RTL
# The placed netlist is the last of CI's flow, after scan stitching, port
# buffering and repair. Its scan chains end on scan_out, which the RTL ties
# to 0, so that port is left out and scan_en is held off.
EQUIVALENCE_STAGE ?= 3_place
equivalence: $(CHECK_BUILD)/$(EQUIVALENCE_STAGE).v
	$(call check_equivalence,$(DESIGN),$(SYNTH_SOURCES),$<,$(BUILD)/synth/hints,$(SLOW_LIB) $(SRAM_LIB),$(BUILD)/equivalence,scan_en,scan_out)

# It must find a difference at marker[3] in a copy without that flop's
# reset. No answer is no catch.
.PHONY: test-equivalence-check
test-equivalence-check: $(CHECK_BUILD)/$(EQUIVALENCE_STAGE).v tests/break_netlist.py
	mkdir -p $(CHECK_BUILD)/tests
	python3 tests/break_netlist.py reset $< $(CHECK_BUILD)/tests/equivalence_reset.v
	status=0; \
	$(call check_equivalence,$(DESIGN),$(SYNTH_SOURCES),$(CHECK_BUILD)/tests/equivalence_reset.v,$(BUILD)/synth/hints,$(SLOW_LIB) $(SRAM_LIB),$(CHECK_BUILD)/tests/equivalence,scan_en,scan_out) \
		> $(CHECK_BUILD)/tests/equivalence.log 2>&1 || status=$$?; \
	grep -h '^Equivalence:' $(CHECK_BUILD)/tests/equivalence.log; \
	if [ $$status -ne 1 ] || ! grep -q '^Equivalence: exit 1, .*differ: .*marker\[3\]' $(CHECK_BUILD)/tests/equivalence.log; then \
		echo "Check: FAIL the equivalence check found no difference at marker[3] in the copy without its reset (exit $$status)"; exit 1; fi
	echo "Check: the equivalence check fails the copy without a marker reset"

# Simulation sources
# Flop and latch outputs change 1 ns after the clock edge, so that no
# register sees its neighbour's new value through clock buffers that take
# no time.
CELL_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODEL = tb/sram_macro.v
UNIT_DELAY := -DUNIT_DELAY=\#1
sim_files = printf '%s\n' -DFUNCTIONAL '$(UNIT_DELAY)' '-v $(CELL_MODELS)/primitives.v' \
	'-v $(CELL_MODELS)/sky130_fd_sc_hd.v' $(1) $(if $(3),+incdir+$(3)) $(2)

# A run passes only if it exits 0 and prints its closing line:
# $(call sim_verdict,status,log,closing line,what)
sim_verdict = grep -h '^Check:' $(2); \
	if [ $(1) -ne 0 ] || ! grep -q '^Check: $(3)' $(2); then \
		echo "Check: FAIL $(4) did not pass (exit $(1), log $(2))"; false; fi

# Scan flush
# The chains shift in test mode with both clocks at 50 ns and the resets
# held off. The SRAMs are on no chain and stay empty.
SCAN_FLUSH_FILES = flow/checks/scan_flush_tb.sv flow/checks/chain_table.py flow/checks/sram_blackbox.v

# $(call scan_flush,netlist,folder)
scan_flush = mkdir -p $(2) && \
	python3 flow/checks/chain_table.py $(BUILD)/scan_chains.txt $(2)/chains.svh && \
	$(call sim_files,flow/checks/sram_blackbox.v $(1),flow/checks/scan_flush_tb.sv,$(2)) > $(2)/files.f && \
	timeout $(CHECK_TIME_LIMIT) $(call simulate_cells,$(2)/files.f,scan_flush_tb,$(2)/flush.log)

check-scan-flush: $(CHECK_NETLIST) $(SCAN_FLUSH_FILES)
	status=0; $(call scan_flush,$(CHECK_NETLIST),$(CHECK_BUILD)/scan) || status=$$?; \
		$(call sim_verdict,$$status,$(CHECK_BUILD)/scan/flush.log,[0-9]* scan chains shift,the scan flush of $(CHECK_NETLIST))

# The flush must fail a copy with two flops of a chain swapped, and one with
# a scan input cut.
test-scan-flush-check: $(CHECK_NETLIST) $(SCAN_FLUSH_FILES) tests/break_netlist.py
	mkdir -p $(CHECK_BUILD)/tests
	python3 tests/break_netlist.py swap $(CHECK_NETLIST) $(CHECK_BUILD)/tests/swap.v $(BUILD)/scan_chains.txt
	python3 tests/break_netlist.py cut $(CHECK_NETLIST) $(CHECK_BUILD)/tests/cut.v $(BUILD)/scan_chains.txt
	for copy in swap cut; do \
		if $(call scan_flush,$(CHECK_BUILD)/tests/$$copy.v,$(CHECK_BUILD)/tests/$$copy); then \
			echo "Check: FAIL the scan flush passed the $$copy copy"; exit 1; fi; \
	done
	grep -h '^Check: FAIL' $(CHECK_BUILD)/tests/swap/flush.log $(CHECK_BUILD)/tests/cut/flush.log
	grep -q 'chain 3: the flop at position 10 holds' $(CHECK_BUILD)/tests/swap/flush.log
	grep -q 'chain 3: the flop at position 200 holds' $(CHECK_BUILD)/tests/swap/flush.log
	grep -q 'chain 5: scan_out\[5\] is x' $(CHECK_BUILD)/tests/cut/flush.log
	echo "Check: the scan flush fails both broken copies"

# Outputs after reset
# The RTL and the netlist start from X in the functional mode, with both
# resets held for 16 cycles of each clock.
RESET_X_FILES = flow/checks/reset_x_tb.sv

# $(call reset_x,design files,log without suffix)
reset_x = mkdir -p $(dir $(2)) && \
	$(call sim_files,$(SRAM_MODEL) $(1),flow/checks/reset_x_tb.sv) > $(2).f && \
	timeout $(CHECK_TIME_LIMIT) $(call simulate_cells,$(2).f,reset_x_tb,$(2).log)

RESET_X_PASS = every control and SerDes output is known after reset
check-reset-x: $(CHECK_NETLIST) $(RTL_SOURCES) $(RESET_X_FILES)
	status=0; $(call reset_x,$(RTL_SOURCES),$(CHECK_BUILD)/reset/rtl) || status=$$?; \
		$(call sim_verdict,$$status,$(CHECK_BUILD)/reset/rtl.log,$(RESET_X_PASS),the reset run of the RTL) || failed=1; \
	status=0; $(call reset_x,$(CHECK_NETLIST),$(CHECK_BUILD)/reset/netlist) || status=$$?; \
		$(call sim_verdict,$$status,$(CHECK_BUILD)/reset/netlist.log,$(RESET_X_PASS),the reset run of $(CHECK_NETLIST)) || failed=1; \
	[ -z "$$failed" ]

# The reset check must fail a netlist in which marker[3] has no reset.
test-reset-x-check: $(CHECK_NETLIST) $(RESET_X_FILES) tests/break_netlist.py
	mkdir -p $(CHECK_BUILD)/tests
	python3 tests/break_netlist.py reset $(CHECK_NETLIST) $(CHECK_BUILD)/tests/reset.v
	if $(call reset_x,$(CHECK_BUILD)/tests/reset.v,$(CHECK_BUILD)/tests/reset); then \
		echo "Check: FAIL the reset check passed the copy without a marker reset"; exit 1; fi
	grep -h '^Check: FAIL' $(CHECK_BUILD)/tests/reset.log
	grep -q '^Check: FAIL marker is [01]*x[01]* at' $(CHECK_BUILD)/tests/reset.log
	echo "Check: the reset check fails the copy without a marker reset"

# Clock trees
# Each stage is measured at every corner in both modes, the routed ones on
# extracted wires and the others on estimates. A session that does not
# measure both clocks counts as failed.
CLOCK_STAGES ?= 4_3_shift $(if $(wildcard $(BUILD)/6_final.odb),6_final)
ROUTED_STAGES = 5_2_route 5_3_clock_balance 6_1_fill 6_final
CLOCK_INSERTION_LIMIT ?= 3.5
CLOCK_INSERTION_AIM ?= 3.0
CLOCK_SKEW_LIMIT ?= 0.6
CLOCK_OUT = $(CHECK_BUILD)/clocks
CLOCK_TABLE = $(CLOCK_OUT)/clocks.rpt
CLOCK_FILES = flow/checks/check_clocks.tcl flow/checks/extract.tcl

# $(call clock_check,stage,database,corner,mode,spef,table,log)
clock_check = timeout $(CHECK_TIME_LIMIT) env CLOCK_STAGE=$(1) CLOCK_DB=$(2) CORNER=$(3) MODE=$(4) SPEF=$(5) TABLE=$(6) \
	INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) INSERTION_AIM=$(CLOCK_INSERTION_AIM) SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
	$(call layout_session,flow/checks/check_clocks.tcl,$(7))

clock_table_header = printf '%-10s %-9s %-13s %-5s %-8s %5s %8s %8s %7s %7s %7s %7s %10s  %s\n' \
	stage wires corner mode clock sinks earliest latest vs_aim skew_l skew_e slew slew_limit verdict

check-clocks: $(foreach stage,$(CLOCK_STAGES),$(BUILD)/$(stage).odb) $(CLOCK_FILES)
	rm -rf $(CLOCK_OUT)
	mkdir -p $(CLOCK_OUT)
	$(clock_table_header) > $(CLOCK_TABLE)
	failed=0; \
	for stage in $(CLOCK_STAGES); do \
		for corner in $(VIEW_CORNERS); do \
			spef=""; \
			if echo " $(ROUTED_STAGES) " | grep -q " $$stage "; then \
				spef=$(CLOCK_OUT)/$$stage.$$corner.spef; \
				if ! timeout $(CHECK_TIME_LIMIT) env CLOCK_DB=$(BUILD)/$$stage.odb CORNER=$$corner SPEF=$$spef \
					$(call layout_session,flow/checks/extract.tcl,$(CLOCK_OUT)/$$stage.$$corner.extract.log); then \
					echo "Check: FAIL no parasitics for $$stage at $$corner"; failed=1; continue; fi; \
			fi; \
			for mode in func shift; do \
				log=$(CLOCK_OUT)/$$stage.$$corner.$$mode.log; \
				$(call clock_check,$$stage,$(BUILD)/$$stage.odb,$$corner,$$mode,$$spef,$(CLOCK_TABLE),$$log) || failed=1; \
				grep -h '^Check:' $$log; \
				if [ $$(grep -c '^Check: .* sinks, insertion' $$log) -ne 2 ]; then \
					echo "Check: FAIL the clock check did not measure both clocks (log $$log)"; failed=1; fi; \
			done; \
		done; \
	done; \
	cat $(CLOCK_TABLE); \
	[ $$failed -eq 0 ]

# The clock check must fail a copy of the first stage without its slowest
# delay pad, on skew.
test-clocks-check: $(BUILD)/$(firstword $(CLOCK_STAGES)).odb $(CLOCK_FILES) tests/break_clock_tree.tcl
	mkdir -p $(CHECK_BUILD)/tests
	env CLOCK_DB=$< BROKEN_DB=$(CHECK_BUILD)/tests/broken_clock.odb \
		$(call layout_session,tests/break_clock_tree.tcl,$(CHECK_BUILD)/tests/break_clock.log)
	grep -h '^Broken:' $(CHECK_BUILD)/tests/break_clock.log
	rm -f $(CHECK_BUILD)/tests/clocks.rpt
	if $(call clock_check,broken,$(CHECK_BUILD)/tests/broken_clock.odb,ss_100C_1v60,func,,$(CHECK_BUILD)/tests/clocks.rpt,$(CHECK_BUILD)/tests/clocks.log); then \
		echo "Check: FAIL the clock check passed the copy without a delay pad"; exit 1; fi
	grep -h '^Check: FAIL' $(CHECK_BUILD)/tests/clocks.log
	grep -q '^Check: FAIL broken ss_100C_1v60 func line_clk: skew .* is over' $(CHECK_BUILD)/tests/clocks.log
	echo "Check: the clock check fails the copy without a delay pad"

# Pin access of the free spares on the final database, which a metal fix
# starts from
.PHONY: check-spare-access test-spare-access-check
SPARE_ACCESS_FILES = flow/checks/check_spare_access.tcl
SPARE_ACCESS_DIR = $(CHECK_BUILD)/spare_access

check-spare-access: $(BUILD)/6_final.odb $(SPARE_ACCESS_FILES)
	mkdir -p $(SPARE_ACCESS_DIR)
	status=0; env CHECK_DB=$< ACCESS_REPORT=$(SPARE_ACCESS_DIR)/access.txt \
		$(call layout_session,flow/checks/check_spare_access.tcl,$(SPARE_ACCESS_DIR)/access.log) || status=$$?; \
		$(call sim_verdict,$$status,$(SPARE_ACCESS_DIR)/access.log,every signal pin,the spare access check)

# It must fail a copy with another net's met1 over a free spare's output.
test-spare-access-check: $(BUILD)/6_final.odb $(SPARE_ACCESS_FILES) tests/break_spare_access.tcl
	mkdir -p $(SPARE_ACCESS_DIR)/tests
	env CHECK_DB=$< BROKEN_DB=$(SPARE_ACCESS_DIR)/tests/broken.odb \
		$(call layout_session,tests/break_spare_access.tcl,$(SPARE_ACCESS_DIR)/tests/break.log)
	grep -h '^Broken:' $(SPARE_ACCESS_DIR)/tests/break.log
	if env CHECK_DB=$(SPARE_ACCESS_DIR)/tests/broken.odb ACCESS_REPORT=$(SPARE_ACCESS_DIR)/tests/access.txt \
		$(call layout_session,flow/checks/check_spare_access.tcl,$(SPARE_ACCESS_DIR)/tests/access.log); then \
		echo "Check: FAIL the spare access check passed the broken copy"; exit 1; fi
	grep -h '^Check: FAIL' $(SPARE_ACCESS_DIR)/tests/access.log
	spare=$$(sed -n 's/^Broken: a met1 wire over //p' $(SPARE_ACCESS_DIR)/tests/break.log); \
		grep -q "^$$spare shut in by .*broken_access_wire" $(SPARE_ACCESS_DIR)/tests/access.txt || \
		{ echo "Check: FAIL the spare access check did not name $$spare"; exit 1; }
	echo "Check: the spare access check fails the broken copy"
