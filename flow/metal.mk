# Metal-fix revision of semeru_jtg: the ECO revision's final database
# changed in metal and via layers only, to the patched RTL in eco/metal/

METAL_BUILD = build/$(DESIGN)/metal
METAL_SOURCES = $(METAL_BUILD)/src
METAL_PATCHES = $(sort $(wildcard eco/metal/*.patch))

.PHONY: metal-sources

# Patched copies of the RTL, and of the testbench and model
# Each patch applies to a fresh copy, so a patch that no longer fits the
# sources stops the build. The RTL has a copy of its own, so that a bench
# change does not synthesize the fix again.
$(METAL_SOURCES)/rtl/.patched: eco/metal/rtl.patch $(wildcard rtl/*.sv)
	rm -rf $(@D)
	mkdir -p $(METAL_SOURCES)
	cp -r rtl $(METAL_SOURCES)/
	patch --no-backup-if-mismatch -s -p1 -d $(METAL_SOURCES) < eco/metal/rtl.patch
	touch $@

$(METAL_SOURCES)/tb/.patched: $(filter-out eco/metal/rtl.patch,$(METAL_PATCHES)) $(wildcard tb/*.sv model/*.sv)
	rm -rf $(METAL_SOURCES)/tb $(METAL_SOURCES)/model
	mkdir -p $(METAL_SOURCES)
	cp -r tb model $(METAL_SOURCES)/
	for patch in $(filter-out eco/metal/rtl.patch,$(METAL_PATCHES)); do \
		patch --no-backup-if-mismatch -s -p1 -d $(METAL_SOURCES) < $$patch || exit 1; \
	done
	touch $@

metal-sources: $(METAL_SOURCES)/rtl/.patched $(METAL_SOURCES)/tb/.patched

# Synthesis of the patched copy
# Its netlist is what sign-off compares the metal fix with, and where the
# fix finds the logic that changed.
METAL_RTL = $(patsubst rtl/%,$(METAL_SOURCES)/rtl/%,$(RTL_SOURCES))
METAL_NETLIST = $(METAL_BUILD)/synth/$(DESIGN).v

$(METAL_NETLIST): $(METAL_SOURCES)/rtl/.patched $(CONSTRAINTS) tools/synth.tcl $(SRAM_LIB)
	mkdir -p $(METAL_BUILD)/logs
	$(call synthesize,$(DESIGN),$(METAL_RTL),constraints/func.sdc,$(SLOW_LIB) $(SRAM_LIB),$(TECH_LEF),$(METAL_BUILD)/synth,$(METAL_BUILD)/logs/1_synth.log)

.PHONY: metal-synth
metal-synth: $(METAL_NETLIST)

# The fix's make: the generic rules of flow.mk, views.mk and checks.mk
# (final DEF and GDS, picture, hand-off views and their checks, our own
# checks) serve the metal build folder, with the ECO revision's constraints.
ECO_FINAL = build/$(DESIGN)/eco
METAL_MAKE = $(MAKE) VARIANT=metal BUILD=$(METAL_BUILD) ECO_FINAL=$(ECO_FINAL) CLOCK_STAGES=6_final \
	FUNC_SDC=constraints/eco/func.sdc SHIFT_SDC=constraints/eco/shift.sdc

# Top layer of the fix's wiring. Old nets that the fix taps are routed
# again whole, and some had met4 wiring, so met4 changes in any case.
METAL_TOP_LAYER ?= met4

.PHONY: metal-layout metal-views metal-stages
metal-layout: eco-layout $(METAL_NETLIST)
	$(METAL_MAKE) metal-stages

metal-views: metal-layout
	$(METAL_MAKE) views

ifeq ($(VARIANT),metal)
METAL_LOGS = $(BUILD)/logs
PATCH = $(BUILD)/patch
CELL_LIB_TT = $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib

# $(call metal_session,script,log)
metal_session = env BASE_BUILD=$(ECO_FINAL) ECO_DB=$(ECO_FINAL)/6_final.odb $(call layout_session,$(1),$(2))

# Logic that changed, as gates on proved nets of the ECO revision
$(PATCH)/eco.v: $(ECO_FINAL)/6_final.odb flow/checks/write_netlist.tcl
	mkdir -p $(@D) $(METAL_LOGS)
	env BUILD=$(ECO_FINAL) STAGE=6_final NETLIST=$(abspath $@) \
		$(call layout_session,flow/checks/write_netlist.tcl,$(METAL_LOGS)/eco_netlist.log)

$(PATCH)/patch.json $(PATCH)/patch.v &: $(PATCH)/eco.v $(METAL_NETLIST) flow/metal/find_patch.py tools/compare_netlists.sh $(SRAM_LIB)
	python3 flow/metal/find_patch.py --liberty $(CELL_LIB_TT) --old $(PATCH)/eco.v --new $(METAL_NETLIST) \
		--prover tools/compare_netlists.sh --prover-liberty $(SLOW_LIB) $(SRAM_LIB) --threads $(THREADS) \
		--folder $(PATCH)/find --module $(PATCH)/patch.v --report $(PATCH)/patch.json > $(METAL_LOGS)/find_patch.log 2>&1 || \
		{ grep -h '^Patch:' $(METAL_LOGS)/find_patch.log; exit 1; }
	grep -h '^Patch:' $(METAL_LOGS)/find_patch.log | grep -v 'round'

$(PATCH)/mapped.json: $(PATCH)/patch.json flow/metal/map_patch.py
	python3 flow/metal/map_patch.py --patch $(PATCH)/patch.v --report $(PATCH)/patch.json --gates NAND,NOR \
		--folder $(PATCH)/map --out $(PATCH)/mapped.json

# Spares connected, and the changed nets routed with every other net held
# A spare's pin can lie under a held net's metal, which the router could
# route over while the spare was unused, and then has no access; or the
# changed nets can meet in a crowded spot that the router can't clear.
# The spares there are left out and the fix is built again, up to four
# times.
METAL_ATTEMPTS = 4
$(BUILD)/5_2_route.def $(BUILD)/reports/changed_nets.txt $(BUILD)/reports/spares_used.txt &: \
		$(PATCH)/mapped.json $(ECO_FINAL)/6_final.odb flow/metal/apply.tcl flow/metal/hold_nets.py \
		flow/metal/route.tcl flow/metal/route_faults.py $(SRAM_LEF)
	mkdir -p $(BUILD)/reports
	: > $(BUILD)/reports/spares_shut_in.txt
	for attempt in $$(seq $(METAL_ATTEMPTS)); do \
		env MAPPED=$(PATCH)/mapped.txt PATCHED_DB=$(BUILD)/5_1_patch.odb PATCHED_DEF=$(BUILD)/5_1_patch.def \
			CHANGED_NETS=$(BUILD)/reports/changed_nets.txt USED_REPORT=$(BUILD)/reports/spares_used.txt \
			EXCLUDED=$(BUILD)/reports/spares_shut_in.txt \
			$(call metal_session,flow/metal/apply.tcl,$(METAL_LOGS)/5_1_patch.log) || \
			{ grep -h '^Fix:' $(METAL_LOGS)/5_1_patch.log; exit 1; }; \
		grep -h '^Fix:' $(METAL_LOGS)/5_1_patch.log; \
		python3 flow/metal/hold_nets.py hold --layout $(BUILD)/5_1_patch.def \
			--changed $(BUILD)/reports/changed_nets.txt --out $(BUILD)/5_2_scratch.def || exit 1; \
		if env SCRATCH_DEF=$(BUILD)/5_2_scratch.def TOP_LAYER=$(METAL_TOP_LAYER) ROUTED_DEF=$(BUILD)/5_2_scratch_routed.def \
			DRC_REPORT=$(BUILD)/reports/5_2_route.drc.rpt ANTENNA_REPORT=$(BUILD)/reports/5_2_route.antenna.rpt \
			$(call layout_session,flow/metal/route.tcl,$(METAL_LOGS)/5_2_route.log); then \
			shut=$$(python3 flow/metal/route_faults.py $(BUILD)/reports/5_2_route.drc.rpt \
				$(BUILD)/reports/changed_nets.txt $(BUILD)/reports/spares_used.txt) || exit 1; \
			if [ -z "$$shut" ]; then \
				python3 flow/metal/hold_nets.py splice --layout $(BUILD)/5_1_patch.def \
					--changed $(BUILD)/reports/changed_nets.txt --routed $(BUILD)/5_2_scratch_routed.def \
					--out $(BUILD)/5_2_route.def; \
				exit $$?; \
			fi; \
			echo "Fix: attempt $$attempt: route faults on changed nets beside" $$shut; \
		else \
			shut=$$(grep -o 'No access point for [^/ ]*' $(METAL_LOGS)/5_2_route.log | awk '{print $$NF}' | sort -u); \
			if [ -z "$$shut" ]; then echo "Fix: FAIL the route stopped (log $(METAL_LOGS)/5_2_route.log)"; exit 1; fi; \
			echo "Fix: attempt $$attempt: no pin access on" $$shut; \
		fi; \
		echo "$$shut" >> $(BUILD)/reports/spares_shut_in.txt; \
	done; \
	echo "Fix: FAIL spares still shut in after $(METAL_ATTEMPTS) attempts"; exit 1

$(BUILD)/6_final.odb: $(BUILD)/5_2_route.def flow/metal/final.tcl $(SRAM_LIB)
	$(call metal_session,flow/metal/final.tcl,$(METAL_LOGS)/6_final.log)

# The fix keeps the scan chains of the earlier revisions.
$(BUILD)/scan_chains.txt: $(ECO_FINAL)/scan_chains.txt
	cp $< $@

metal-stages: $(BUILD)/final.def $(BUILD)/final.gds $(BUILD)/6_final.png $(BUILD)/scan_chains.txt
endif

# The fix's own checks against the ECO revision, the checks of its views,
# and the simulations and clock checks that the other revisions have, each
# run even when another fails
.PHONY: metal-checks
metal-checks: metal-views
	status=0; \
	$(MAKE) metal-own-checks || status=1; \
	$(METAL_MAKE) check-views || status=1; \
	$(METAL_MAKE) ci-checks || status=1; \
	exit $$status
