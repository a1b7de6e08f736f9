# Implementation flow of semeru_jtg, from the RTL to placement

DESIGN := semeru_jtg
TONES ?= 3
VARIANT ?= base
BUILD ?= build/$(DESIGN)/$(VARIANT)
export BUILD

RTL_PACKAGES = $(wildcard rtl/*_pkg.sv)
RTL_SOURCES ?= $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(wildcard rtl/*.sv))

# Kit
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SLOW_LIB = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
KIT_SRAM_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
SRAM_LIB = $(BUILD)/views/$(SRAM)_TT_1p8V_25C.lib
TECH_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
LEF_FILES = $(TECH_LEF) $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(SRAM).lef

CONSTRAINTS = constraints/func.sdc constraints/shift.sdc constraints/semeru_jtg.sdc
NETLIST = $(BUILD)/synth/$(DESIGN).v
STAGE_SCRIPTS = flow/semeru_jtg/setup.tcl $(wildcard flow/lib/*.tcl) $(CONSTRAINTS)
LOGS = $(BUILD)/logs

.PHONY: synth floorplan scan power place picture groute equivalence \
	check-timing check-floorplan test-floorplan-check ci-flow early

synth: $(NETLIST)
floorplan: $(BUILD)/2_1_floorplan.odb
scan: $(BUILD)/2_2_scan.odb
power: $(BUILD)/2_3_power.odb
place: $(BUILD)/3_place.odb
picture: $(BUILD)/3_place.png

# Run-time SRAM view
# The kit's view puts a 0.04 ns slew limit on the address and mask pins that
# no cell meets, and which stops repair at the slow corner. The copy drops it;
# the SDC's max transition still holds.
$(SRAM_LIB): $(KIT_SRAM_LIB)
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# Synthesis
$(NETLIST): $(RTL_SOURCES) $(CONSTRAINTS) tools/synth.tcl $(SRAM_LIB)
	mkdir -p $(LOGS)
	$(call synthesize,$(DESIGN),$(RTL_SOURCES),constraints/func.sdc,$(SLOW_LIB) $(SRAM_LIB),$(TECH_LEF),$(BUILD)/synth,$(LOGS)/1_synth.log)

# Layout stages, each from the one before
$(BUILD)/2_1_floorplan.odb: $(NETLIST) flow/semeru_jtg/floorplan.tcl $(STAGE_SCRIPTS)
	$(call layout_session,flow/semeru_jtg/floorplan.tcl,$(LOGS)/2_1_floorplan.log)

$(BUILD)/2_2_scan.odb: $(BUILD)/2_1_floorplan.odb flow/semeru_jtg/scan.tcl $(STAGE_SCRIPTS)
	$(call layout_session,flow/semeru_jtg/scan.tcl,$(LOGS)/2_2_scan.log)

$(BUILD)/2_3_power.odb: $(BUILD)/2_2_scan.odb flow/semeru_jtg/power.tcl $(STAGE_SCRIPTS)
	$(call layout_session,flow/semeru_jtg/power.tcl,$(LOGS)/2_3_power.log)

$(BUILD)/3_place.odb: $(BUILD)/2_3_power.odb flow/semeru_jtg/place.tcl $(STAGE_SCRIPTS)
	$(call layout_session,flow/semeru_jtg/place.tcl,$(LOGS)/3_place.log)

# Picture of the placed layout, about 1000 pixels wide
$(BUILD)/3_place.png: $(BUILD)/3_place.odb flow/lib/picture.tcl flow/lib/shrink_picture.py
	env QT_QPA_PLATFORM=offscreen LEF_FILES="$(LEF_FILES)" DEF=$(BUILD)/3_place.def PNG=$@ \
		openroad -no_init -no_splash -exit flow/lib/picture.tcl > $(LOGS)/3_place_picture.log 2>&1
	klayout -zz -rd picture=$@ -r flow/lib/shrink_picture.py >> $(LOGS)/3_place_picture.log 2>&1

# Congestion of a global route on the placed layout
groute: $(BUILD)/3_place.odb flow/semeru_jtg/groute.tcl
	$(call layout_session,flow/semeru_jtg/groute.tcl,$(LOGS)/3_groute.log)

# Equivalence of the netlist with the RTL
equivalence: $(NETLIST)
	$(call check_equivalence,$(DESIGN),$(RTL_SOURCES),$(NETLIST),$(BUILD)/synth/hints,$(SLOW_LIB) $(SRAM_LIB),$(BUILD)/equivalence)

# Checks
check-timing: $(BUILD)/3_place.odb flow/check_timing.tcl
	for mode in func shift; do \
		env MODE=$$mode $(call layout_session,flow/check_timing.tcl,$(LOGS)/check_timing_$$mode.log) || \
			{ grep -h '^Check:' $(LOGS)/check_timing_$$mode.log; exit 1; }; \
		grep -h '^Check:' $(LOGS)/check_timing_$$mode.log; \
	done
	$(call check_sdc_matches,$(LOGS)/check_timing_func.log $(LOGS)/check_timing_shift.log)

check-floorplan: $(BUILD)/3_place.odb flow/check_floorplan.tcl
	env CHECK_DEF=$(BUILD)/3_place.def \
		$(call layout_session,flow/check_floorplan.tcl,$(LOGS)/check_floorplan.log) || \
		{ grep -h '^Check:' $(LOGS)/check_floorplan.log; exit 1; }
	grep -h '^Check:' $(LOGS)/check_floorplan.log

# The floorplan check must fail a copy with a macro unflipped and a pin moved
test-floorplan-check: $(BUILD)/3_place.odb flow/check_floorplan.tcl tests/break_floorplan.py
	mkdir -p $(BUILD)/tests
	python3 tests/break_floorplan.py $(BUILD)/3_place.def $(BUILD)/tests/broken.def
	if env CHECK_DEF=$(BUILD)/tests/broken.def \
		$(call layout_session,flow/check_floorplan.tcl,$(LOGS)/check_floorplan_broken.log); then \
		echo "Check: FAIL the floorplan check passed a broken copy"; exit 1; fi
	grep -h '^Check: FAIL' $(LOGS)/check_floorplan_broken.log
	grep -q 'u_tb1.u_macro is R0, not MY' $(LOGS)/check_floorplan_broken.log
	grep -q 'pin marker\[0\] is on the north side, not east' $(LOGS)/check_floorplan_broken.log
	echo "Check: the floorplan check fails the broken copy"

ci-flow: check-timing check-floorplan test-floorplan-check

# Early sign-off of constraints and taps on the placed layout
early: $(BUILD)/3_place.odb
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --early $(BUILD)/3_place.def --out build/signoff_early
