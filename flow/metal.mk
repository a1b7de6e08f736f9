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

.PHONY: metal-layout metal-views metal-stages metal-dry-run-on
metal-layout: eco-layout $(METAL_NETLIST)
	$(METAL_MAKE) metal-stages

# The dry run on another ECO database: make metal-dry-run-on DRY_RUN_ECO=FOLDER
DRY_RUN_BUILD = build/$(DESIGN)/metal_dry_run
metal-dry-run-on: $(METAL_NETLIST)
	$(MAKE) VARIANT=metal BUILD=$(DRY_RUN_BUILD) ECO_FINAL=$(DRY_RUN_ECO) CLOCK_STAGES=6_final \
		FUNC_SDC=constraints/eco/func.sdc SHIFT_SDC=constraints/eco/shift.sdc metal-dry-run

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

# Slow-corner limits of every driver in the ECO revision, and the wire's
# capacitance per um, for the tap and buffer rules
$(PATCH)/reach.txt: $(PATCH)/eco.v flow/metal/reach.py flow/semeru_jtg/setup.tcl flow/semeru_jtg/spares.tcl constraints/semeru_jtg.sdc
	python3 flow/metal/reach.py --netlist $(PATCH)/eco.v --table $@ --json $(PATCH)/reach.json > $(METAL_LOGS)/reach.log

# Pins of old gates moved to new sources, where the change is no term on
# the registers (eco/metal/pin_moves.txt names the registers)
$(PATCH)/moved.v $(PATCH)/moves.txt &: $(PATCH)/eco.v $(METAL_NETLIST) flow/metal/move_pins.py eco/metal/pin_moves.txt
	python3 flow/metal/move_pins.py --liberty $(CELL_LIB_TT) --old $(PATCH)/eco.v --new $(METAL_NETLIST) \
		--scope eco/metal/pin_moves.txt --out $(PATCH)/moved.v --moves $(PATCH)/moves.txt \
		--report $(PATCH)/moves.json > $(METAL_LOGS)/move_pins.log 2>&1 || \
		{ grep -h '^Moves:' $(METAL_LOGS)/move_pins.log; exit 1; }
	grep -h '^Moves:' $(METAL_LOGS)/move_pins.log

# Extracted loads of the ECO revision's nets at the slow corner
$(PATCH)/loads.txt: $(ECO_FINAL)/6_final.odb flow/metal/loads.tcl $(SRAM_LIB) $(SRAM_LEF)
	env LOADS=$@ $(call metal_session,flow/metal/loads.tcl,$(METAL_LOGS)/loads.log)

# The rest as terms on the registers, over the netlist with the moves,
# mapped, and tried in a dry run of the spare choice and buffering. A net
# is tapped only where its driver keeps 16 fF within 80% of its usable
# load at the slow corner. A tapped driver that still finds no free buffer
# within the stub that its room allows is tapped no more, and the patch is
# found again, up to four times. A changed register that the patch feeds
# straight from an old net was paired by words that missed its change, and
# the map refuses it; the patch is then found again from other words.
PATCH_ATTEMPTS = 4
$(PATCH)/patch.json $(PATCH)/patch.v $(PATCH)/mapped.json $(PATCH)/gates.txt &: $(PATCH)/moved.v $(PATCH)/moves.txt \
		$(PATCH)/loads.txt $(PATCH)/reach.txt $(METAL_NETLIST) $(ECO_FINAL)/6_final.odb \
		flow/metal/find_patch.py flow/metal/map_patch.py flow/metal/apply.tcl tools/compare_netlists.sh $(SRAM_LIB) $(SRAM_LEF)
	mkdir -p $(PATCH)/trial
	: > $(PATCH)/not_tapped.txt
	for attempt in $$(seq $(PATCH_ATTEMPTS)); do \
		python3 flow/metal/find_patch.py --seed $$attempt --liberty $(SLOW_LIB) --weak-capacitance 0.02 --not-tapped metal_move_ \
			--loads $(PATCH)/loads.txt --reach-table $(PATCH)/reach.txt --headroom 16 --margin 0.8 \
			--not-tapped-nets $(PATCH)/not_tapped.txt --old $(PATCH)/moved.v --new $(METAL_NETLIST) \
			--prover tools/compare_netlists.sh --prover-liberty $(SLOW_LIB) $(SRAM_LIB) \
			--folder $(PATCH)/find --module $(PATCH)/patch.v --report $(PATCH)/patch.json > $(METAL_LOGS)/find_patch.log 2>&1 || \
			{ grep -h '^Patch:' $(METAL_LOGS)/find_patch.log; exit 1; }; \
		grep -h '^Patch:' $(METAL_LOGS)/find_patch.log | grep -v 'round'; \
		if ! python3 flow/metal/map_patch.py --patch $(PATCH)/patch.v --report $(PATCH)/patch.json --gates NAND,NOR \
			--folder $(PATCH)/map --out $(PATCH)/mapped.json; then \
			echo "Patch: attempt $$attempt: the map refused the patch, new words"; continue; fi; \
		cat $(PATCH)/moves.txt $(PATCH)/mapped.txt > $(PATCH)/gates.txt; \
		env DRY_RUN=1 MAPPED=$(PATCH)/gates.txt REACH_TABLE=$(PATCH)/reach.txt \
			PATCHED_DB=$(PATCH)/trial/patch.odb PATCHED_DEF=$(PATCH)/trial/patch.def \
			CHANGED_NETS=$(PATCH)/trial/changed_nets.txt USED_REPORT=$(PATCH)/trial/spares_used.txt \
			$(call metal_session,flow/metal/apply.tcl,$(METAL_LOGS)/trial_$$attempt.log) || \
			{ grep -h '^Fix:' $(METAL_LOGS)/trial_$$attempt.log; exit 1; }; \
		if ! grep -q '^Fix: shortage' $(METAL_LOGS)/trial_$$attempt.log; then exit 0; fi; \
		grep -h '^Fix: shortage' $(METAL_LOGS)/trial_$$attempt.log; \
		short=$$(sed -n 's/^Fix: shortage: \([^,]*\), tap,.*/\1/p' $(METAL_LOGS)/trial_$$attempt.log | tr -d '\\'); \
		if [ -z "$$short" ]; then echo "Patch: FAIL shortages on new nets, which no other patch mends"; exit 1; fi; \
		echo "Patch: attempt $$attempt: no buffer in reach behind" $$short; \
		echo $$short | tr ' ' '\n' >> $(PATCH)/not_tapped.txt; \
	done; \
	echo "Patch: FAIL no patch fits the spares after $(PATCH_ATTEMPTS) attempts"; exit 1

# Dry run of the spare choice and buffering, with shortages listed
.PHONY: metal-dry-run
metal-dry-run: $(PATCH)/gates.txt $(PATCH)/reach.txt $(ECO_FINAL)/6_final.odb flow/metal/apply.tcl $(SRAM_LIB) $(SRAM_LEF)
	mkdir -p $(BUILD)/dry_run
	env DRY_RUN=1 MAPPED=$(PATCH)/gates.txt REACH_TABLE=$(PATCH)/reach.txt \
		PATCHED_DB=$(BUILD)/dry_run/patch.odb PATCHED_DEF=$(BUILD)/dry_run/patch.def \
		CHANGED_NETS=$(BUILD)/dry_run/changed_nets.txt USED_REPORT=$(BUILD)/dry_run/spares_used.txt \
		$(call metal_session,flow/metal/apply.tcl,$(METAL_LOGS)/dry_run.log) || \
		{ grep -h '^Fix:' $(METAL_LOGS)/dry_run.log; exit 1; }
	grep -h '^Fix:' $(METAL_LOGS)/dry_run.log
	cat $(BUILD)/dry_run/spares_used.txt.summary

# Spares connected, and the changed nets routed with every other net held
# A spare's pin can lie under a held net's metal, which the router could
# route over while the spare was unused, and then has no access; or the
# changed nets can meet in a crowded spot that the router can't clear.
# The spares there are left out and the fix is built again, up to four
# times.
METAL_ATTEMPTS = 4
$(BUILD)/5_2_route.def $(BUILD)/reports/changed_nets.txt $(BUILD)/reports/spares_used.txt &: \
		$(PATCH)/gates.txt $(PATCH)/reach.txt $(ECO_FINAL)/6_final.odb flow/metal/apply.tcl flow/metal/hold_nets.py \
		flow/metal/route.tcl flow/metal/route_faults.py $(SRAM_LEF)
	mkdir -p $(BUILD)/reports
	: > $(BUILD)/reports/spares_shut_in.txt
	for attempt in $$(seq $(METAL_ATTEMPTS)); do \
		env MAPPED=$(PATCH)/gates.txt REACH_TABLE=$(PATCH)/reach.txt PATCHED_DB=$(BUILD)/5_1_patch.odb PATCHED_DEF=$(BUILD)/5_1_patch.def \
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
