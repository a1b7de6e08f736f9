# Implementation flow of semeru_jtg, from the RTL to the GDS and its views

DESIGN := semeru_jtg
TONES ?= 3
VARIANT ?= base
BUILD ?= build/$(DESIGN)/$(VARIANT)
export BUILD VARIANT

RTL_PACKAGES = $(wildcard rtl/*_pkg.sv)
RTL_SOURCES ?= $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(wildcard rtl/*.sv))

# Kit
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SLOW_LIB = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
KIT_SRAM_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
SRAM_LIB = $(BUILD)/views/$(SRAM)_TT_1p8V_25C.lib
KIT_SRAM_LEF = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(SRAM).lef
SRAM_LEF = $(BUILD)/views/$(SRAM).lef
TECH_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
LEF_FILES = $(TECH_LEF) $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEF)

CONSTRAINTS = constraints/func.sdc constraints/shift.sdc constraints/semeru_jtg.sdc
NETLIST = $(BUILD)/synth/$(DESIGN).v
STAGE_SCRIPTS = flow/semeru_jtg/setup.tcl $(wildcard flow/lib/*.tcl) $(CONSTRAINTS)
LOGS = $(BUILD)/logs

.PHONY: synth floorplan scan power place picture groute equivalence \
	check-timing check-floorplan test-floorplan-check check-scan test-scan-check ci-flow early \
	layout netlist abstract sdc spef liberty views power-sources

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

# Run-time SRAM abstract
# The kit's LEF gives no gate area on the macro's inputs, so the antenna
# check would pass wires into them that break the rule in the GDS. The copy
# gives each input the gate area of a small cell input.
$(SRAM_LEF): $(KIT_SRAM_LEF)
	mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# Synthesis
# The compact derivative synthesizes its own patched copy of the RTL (the
# metal fix's, then its own patch; flow/compact.mk) into its own folder, at
# its faster grade's clock.
ifeq ($(VARIANT),compact)
SYNTH_SOURCES = $(patsubst rtl/%,build/$(DESIGN)/compact/src/rtl/%,$(RTL_SOURCES))
SYNTH_INPUTS = build/$(DESIGN)/compact/src/rtl/.patched constraints/fec/func.sdc
SYNTH_SDC = constraints/fec/func.sdc
else
SYNTH_SOURCES = $(RTL_SOURCES)
SYNTH_INPUTS = $(RTL_SOURCES)
SYNTH_SDC = constraints/func.sdc
endif
$(NETLIST): $(SYNTH_INPUTS) $(CONSTRAINTS) tools/synth.tcl $(SRAM_LIB)
	mkdir -p $(LOGS)
	$(call synthesize,$(DESIGN),$(SYNTH_SOURCES),$(SYNTH_SDC),$(SLOW_LIB) $(SRAM_LIB),$(TECH_LEF),$(BUILD)/synth,$(LOGS)/1_synth.log)

# Layout stages, each from the one before
# The ECO and metal-fix revisions make their stages from earlier final
# databases (flow/eco.mk, flow/metal.mk), so these rules serve the base and
# the compact derivative, which is laid out anew.
ifneq ($(filter base compact,$(VARIANT)),)
$(BUILD)/2_1_floorplan.odb: $(NETLIST) $(SRAM_LEF) flow/semeru_jtg/floorplan.tcl $(STAGE_SCRIPTS)
	mkdir -p $(LOGS)
	$(call layout_session,flow/semeru_jtg/floorplan.tcl,$(LOGS)/2_1_floorplan.log)

$(BUILD)/2_2_scan.odb: $(BUILD)/2_1_floorplan.odb flow/semeru_jtg/scan.tcl $(STAGE_SCRIPTS)
	$(call layout_session,flow/semeru_jtg/scan.tcl,$(LOGS)/2_2_scan.log)

$(BUILD)/2_3_power.odb: $(BUILD)/2_2_scan.odb flow/semeru_jtg/power.tcl $(STAGE_SCRIPTS)
	$(call layout_session,flow/semeru_jtg/power.tcl,$(LOGS)/2_3_power.log)

$(BUILD)/2_4_io_flops.odb: $(BUILD)/2_3_power.odb flow/semeru_jtg/io_flops.tcl $(STAGE_SCRIPTS)
	$(call layout_session,flow/semeru_jtg/io_flops.tcl,$(LOGS)/2_4_io_flops.log)

$(BUILD)/3_1_global_place.odb: $(BUILD)/2_4_io_flops.odb flow/semeru_jtg/global_place.tcl $(STAGE_SCRIPTS)
	$(call layout_session,flow/semeru_jtg/global_place.tcl,$(LOGS)/3_1_global_place.log)

$(BUILD)/3_2_spares.odb: $(BUILD)/3_1_global_place.odb flow/semeru_jtg/spares.tcl $(STAGE_SCRIPTS)
	$(call layout_session,flow/semeru_jtg/spares.tcl,$(LOGS)/3_2_spares.log)

$(BUILD)/3_3_scan_chains.odb: $(BUILD)/3_2_spares.odb flow/semeru_jtg/scan_chains.tcl $(STAGE_SCRIPTS)
	$(call layout_session,flow/semeru_jtg/scan_chains.tcl,$(LOGS)/3_3_scan_chains.log)

$(BUILD)/3_place.odb: $(BUILD)/3_3_scan_chains.odb flow/semeru_jtg/place.tcl $(STAGE_SCRIPTS)
	$(call layout_session,flow/semeru_jtg/place.tcl,$(LOGS)/3_place.log)

$(BUILD)/4_1_cts.odb: $(BUILD)/3_place.odb flow/semeru_jtg/cts.tcl $(STAGE_SCRIPTS)
	$(call layout_session,flow/semeru_jtg/cts.tcl,$(LOGS)/4_1_cts.log)

$(BUILD)/4_2_repair.odb: $(BUILD)/4_1_cts.odb flow/semeru_jtg/repair.tcl $(STAGE_SCRIPTS)
	$(call layout_session,flow/semeru_jtg/repair.tcl,$(LOGS)/4_2_repair.log)

$(BUILD)/4_3_shift.odb: $(BUILD)/4_2_repair.odb flow/semeru_jtg/shift.tcl $(STAGE_SCRIPTS)
	$(call layout_session,flow/semeru_jtg/shift.tcl,$(LOGS)/4_3_shift.log)

$(BUILD)/5_1_grt.odb: $(BUILD)/4_3_shift.odb flow/semeru_jtg/global_route.tcl $(STAGE_SCRIPTS)
	$(call layout_session,flow/semeru_jtg/global_route.tcl,$(LOGS)/5_1_grt.log)
	cat $(BUILD)/reports/5_1_grt.regions.rpt
	python3 flow/lib/congestion_map.py $(BUILD)/reports/5_1_grt.outline $(BUILD)/reports/5_1_grt.guides \
		$(BUILD)/reports/5_1_grt.congestion.rpt $(BUILD)/5_1_grt_congestion.png

$(BUILD)/5_2_route.odb: $(BUILD)/5_1_grt.odb flow/semeru_jtg/route.tcl $(STAGE_SCRIPTS)
	$(call layout_session,flow/semeru_jtg/route.tcl,$(LOGS)/5_2_route.log)

$(BUILD)/5_3_clock_balance.odb: $(BUILD)/5_2_route.odb flow/semeru_jtg/clock_balance.tcl $(STAGE_SCRIPTS)
	$(call layout_session,flow/semeru_jtg/clock_balance.tcl,$(LOGS)/5_3_clock_balance.log)

$(BUILD)/6_1_fill.odb: $(BUILD)/5_3_clock_balance.odb flow/semeru_jtg/fill.tcl $(STAGE_SCRIPTS)
	$(call layout_session,flow/semeru_jtg/fill.tcl,$(LOGS)/6_1_fill.log)

$(BUILD)/6_final.odb: $(BUILD)/6_1_fill.odb flow/semeru_jtg/final.tcl $(STAGE_SCRIPTS)
	$(call layout_session,flow/semeru_jtg/final.tcl,$(LOGS)/6_final.log)

endif

# Final layout under the names that sign-off reads
$(BUILD)/final.def: $(BUILD)/6_final.odb
	cp $(BUILD)/6_final.def $@

# KLayout's technology with the fill layers mapped to the kit's fill
# datatype; the stock file leaves them unmapped.
KLAYOUT_TECH = $(BUILD)/views/sky130hd.lyt
FILL_LAYERS = 'met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28'
$(KLAYOUT_TECH): $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
	mkdir -p $(@D)
	sed "s|'via.pin : 68/58')|'via.pin : 68/58';$(FILL_LAYERS))|" $< > $@
	grep -q 'met5.FILL' $@

CELL_GDS = $(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds
$(BUILD)/final.gds: $(BUILD)/final.def $(KLAYOUT_TECH) flow/lib/merge_gds.py
	klayout -zz -rd def_file=$(BUILD)/final.def -rd tech=$(KLAYOUT_TECH) -rd lefs="$(abspath $(LEF_FILES))" \
		-rd gds="$(CELL_GDS)" -rd gds_out=$@ -r flow/lib/merge_gds.py > $(LOGS)/final_gds.log 2>&1

# Picture of the final layout
$(BUILD)/6_final.png: $(BUILD)/6_final.odb flow/lib/picture.tcl flow/lib/shrink_picture.py
	env QT_QPA_PLATFORM=offscreen LEF_FILES="$(LEF_FILES)" DEF=$(BUILD)/6_final.def PNG=$@ \
		openroad -no_init -no_splash -exit flow/lib/picture.tcl > $(LOGS)/6_final_picture.log 2>&1
	klayout -zz -rd picture=$@ -r flow/lib/shrink_picture.py >> $(LOGS)/6_final_picture.log 2>&1

# Picture of the line clock's tree on the final layout, as flight lines
CLOCK_PICTURE_FILES = flow/pictures/clock_lines.tcl flow/lib/clock_nets.tcl flow/pictures/clock_picture.py
$(BUILD)/6_final_clock.png: $(BUILD)/6_final.odb $(CLOCK_PICTURE_FILES)
	env CLOCK_DB=$< LINES=$(BUILD)/reports/6_final.clock_lines.txt \
		$(call layout_session,flow/pictures/clock_lines.tcl,$(LOGS)/6_final_clock_picture.log)
	klayout -zz -rd lines_file=$(BUILD)/reports/6_final.clock_lines.txt -rd picture=$@ \
		-r flow/pictures/clock_picture.py >> $(LOGS)/6_final_clock_picture.log 2>&1

# Picture of the spare cells on the final layout, those that a metal fix
# uses marked
SPARE_PICTURE_FILES = flow/pictures/spare_boxes.tcl flow/pictures/spare_picture.py
$(BUILD)/6_final_spares.png: $(BUILD)/6_final.odb $(SPARE_PICTURE_FILES)
	env SPARE_DB=$< BOXES=$(BUILD)/reports/6_final.spares.txt \
		$(call layout_session,flow/pictures/spare_boxes.tcl,$(LOGS)/6_final_spare_picture.log)
	klayout -zz -rd boxes_file=$(BUILD)/reports/6_final.spares.txt -rd picture=$@ \
		-r flow/pictures/spare_picture.py >> $(LOGS)/6_final_spare_picture.log 2>&1

# Pictures for the run records: final layout, clock tree and spares, and
# the congestion map of the base revision's global route
.PHONY: pictures
pictures: $(BUILD)/6_final.png $(BUILD)/6_final_clock.png $(BUILD)/6_final_spares.png $(if $(filter base compact,$(VARIANT)),$(BUILD)/5_1_grt.odb)

# Hand-off views: netlists, abstract and the constraints of each mode, then
# parasitics and a timing view for each corner, each corner in a session of
# its own
VIEW_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS = $(BUILD)/views
FUNC_SDC ?= $(firstword $(wildcard constraints/$(VARIANT)/func.sdc) constraints/func.sdc)
SHIFT_SDC ?= $(firstword $(wildcard constraints/$(VARIANT)/shift.sdc) constraints/shift.sdc)

$(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).pg.v $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).func.sdc $(VIEWS)/$(DESIGN).views.sdc &: \
		$(BUILD)/6_final.odb flow/semeru_jtg/handoff.tcl $(CONSTRAINTS) $(FUNC_SDC)
	env MODE=func SDC=$(FUNC_SDC) $(call layout_session,flow/semeru_jtg/handoff.tcl,$(LOGS)/handoff_func.log)

$(VIEWS)/$(DESIGN).shift.sdc: $(BUILD)/6_final.odb flow/semeru_jtg/handoff.tcl $(CONSTRAINTS) $(SHIFT_SDC)
	env MODE=shift SDC=$(SHIFT_SDC) $(call layout_session,flow/semeru_jtg/handoff.tcl,$(LOGS)/handoff_shift.log)

$(VIEWS)/$(DESIGN).%.lib $(VIEWS)/$(DESIGN).%.spef &: $(BUILD)/6_final.odb $(VIEWS)/$(DESIGN).views.sdc \
		flow/semeru_jtg/corner_view.tcl
	env CORNER=$* $(call layout_session,flow/semeru_jtg/corner_view.tcl,$(LOGS)/view_$*.log)

netlist: $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).pg.v
abstract: $(VIEWS)/$(DESIGN).lef
sdc: $(VIEWS)/$(DESIGN).func.sdc $(VIEWS)/$(DESIGN).shift.sdc
spef: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN).$(corner).spef)
liberty: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN).$(corner).lib)
views: $(BUILD)/final.gds netlist abstract sdc spef liberty

ifneq ($(filter base compact,$(VARIANT)),)
layout: $(BUILD)/final.def $(BUILD)/final.gds $(BUILD)/6_final.png $(BUILD)/5_1_grt.odb
endif

# Picture of the placed layout, about 1000 pixels wide
$(BUILD)/3_place.png: $(BUILD)/3_place.odb flow/lib/picture.tcl flow/lib/shrink_picture.py
	env QT_QPA_PLATFORM=offscreen LEF_FILES="$(LEF_FILES)" DEF=$(BUILD)/3_place.def PNG=$@ \
		openroad -no_init -no_splash -exit flow/lib/picture.tcl > $(LOGS)/3_place_picture.log 2>&1
	klayout -zz -rd picture=$@ -r flow/lib/shrink_picture.py >> $(LOGS)/3_place_picture.log 2>&1

# Congestion of a global route on the placed layout
groute: $(BUILD)/3_place.odb flow/semeru_jtg/groute.tcl
	$(call layout_session,flow/semeru_jtg/groute.tcl,$(LOGS)/3_groute.log)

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

# The floorplan check must fail a copy with a macro unflipped and a pin
# moved, and one whose core is taller than its aspect.
test-floorplan-check: $(BUILD)/3_place.odb flow/check_floorplan.tcl tests/break_floorplan.py
	mkdir -p $(BUILD)/tests
	python3 tests/break_floorplan.py pins $(BUILD)/3_place.def $(BUILD)/tests/broken.def
	python3 tests/break_floorplan.py aspect $(BUILD)/3_place.def $(BUILD)/tests/broken_aspect.def
	for copy in broken broken_aspect; do \
		if env CHECK_DEF=$(BUILD)/tests/$$copy.def \
			$(call layout_session,flow/check_floorplan.tcl,$(LOGS)/check_floorplan_$$copy.log); then \
			echo "Check: FAIL the floorplan check passed the copy $$copy.def"; exit 1; fi; \
		grep -h '^Check: FAIL' $(LOGS)/check_floorplan_$$copy.log; \
	done
	grep -q 'u_tb1.u_macro is R0, not $(if $(filter compact,$(VARIANT)),MX,MY)' $(LOGS)/check_floorplan_broken.log
	grep -q 'pin marker\[0\] is on the north side, not $(if $(filter compact,$(VARIANT)),south,east)' $(LOGS)/check_floorplan_broken.log
	grep -q 'core .* um is [0-9.]*:1, not $(if $(filter compact,$(VARIANT)),2,5):1' $(LOGS)/check_floorplan_broken_aspect.log
	echo "Check: the floorplan check fails both broken copies"

check-scan: $(BUILD)/3_place.odb flow/check_scan.tcl
	env CHECK_DEF=$(BUILD)/3_place.def \
		$(call layout_session,flow/check_scan.tcl,$(LOGS)/check_scan.log) || \
		{ grep -h '^Check: FAIL' $(LOGS)/check_scan.log; exit 1; }
	grep -h '^Check: [0-9]* scan chains' $(LOGS)/check_scan.log

# The scan check must fail a copy in which two chains of unlike clocks cross
test-scan-check: $(BUILD)/3_place.odb flow/check_scan.tcl tests/break_scan.py
	mkdir -p $(BUILD)/tests
	python3 tests/break_scan.py $(BUILD)/3_place.def $(BUILD)/scan_chains.txt $(BUILD)/tests/broken_scan.def
	if env CHECK_DEF=$(BUILD)/tests/broken_scan.def \
		$(call layout_session,flow/check_scan.tcl,$(LOGS)/check_scan_broken.log); then \
		echo "Check: FAIL the scan check passed a broken copy"; exit 1; fi
	grep -h '^Check: FAIL' $(LOGS)/check_scan_broken.log
	grep -q 'chain 0 mixes line_clk and ctrl_clk' $(LOGS)/check_scan_broken.log
	echo "Check: the scan check fails the broken copy"

ci-flow: check-timing check-floorplan test-floorplan-check check-scan test-scan-check

# Early sign-off of constraints and taps on the placed layout
early: $(BUILD)/3_place.odb
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --early $(BUILD)/3_place.def --out build/signoff_early

# Feed points for the sign-off configuration's [power] sources
# Each outline has its own file in signoff/: the strip's serves the base,
# ECO and metal-fix revisions. make power-sources writes it anew from the
# final layout; check-power-sources holds the committed file to the layout.
POWER_SOURCES_FILE = signoff/$(if $(filter compact,$(VARIANT)),compact,strip)_power.toml
.PHONY: check-power-sources test-power-sources-check
power-sources: $(BUILD)/6_final.odb flow/semeru_jtg/power_sources.tcl
	env POWER_SOURCES=$(POWER_SOURCES_FILE) $(call layout_session,flow/semeru_jtg/power_sources.tcl,$(LOGS)/power_sources.log)
	cat $(POWER_SOURCES_FILE)

$(BUILD)/reports/power_sources.toml: $(BUILD)/6_final.odb flow/semeru_jtg/power_sources.tcl
	env POWER_SOURCES=$@ $(call layout_session,flow/semeru_jtg/power_sources.tcl,$(LOGS)/power_sources.log)

# $(call compare_sources,committed file)
compare_sources = if diff -u $(1) $(BUILD)/reports/power_sources.toml > $(LOGS)/power_sources.diff; then \
		echo "Check: the feed points in $(1) lie at the ends of every met5 strap"; \
	else \
		echo "Check: FAIL $(1) differs from the met5 straps' ends (diff in $(LOGS)/power_sources.diff)"; false; fi

check-power-sources: $(BUILD)/reports/power_sources.toml
	$(call compare_sources,$(POWER_SOURCES_FILE))

# The check must fail a copy with one feed point moved off its strap
test-power-sources-check: $(BUILD)/reports/power_sources.toml
	mkdir -p $(BUILD)/tests
	awk '/"met5"/ && !done { sub(/, [0-9.]+\],/, ", 1.000],"); done = 1 } { print }' $(POWER_SOURCES_FILE) > $(BUILD)/tests/power_sources.toml
	! cmp -s $(POWER_SOURCES_FILE) $(BUILD)/tests/power_sources.toml
	if $(call compare_sources,$(BUILD)/tests/power_sources.toml); then \
		echo "Check: FAIL the feed-point check passed a broken copy"; exit 1; fi
	echo "Check: the feed-point check fails the broken copy"
