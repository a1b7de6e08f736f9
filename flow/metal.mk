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

# The patch that the fix applies, an ECO script of odb commands. The normal
# build only applies it. The patch search renews it on request alone:
# make metal-search writes a new script and the layout built from it into
# METAL_SEARCH, and make metal-patch also copies the script over this one.
METAL_ECO_SCRIPT ?= eco/metal/patch.tcl
METAL_SEARCH ?= $(METAL_BUILD)/patch

.PHONY: metal-layout metal-views metal-stages metal-search metal-patch metal-search-stages metal-dry-run-on
metal-layout: eco-layout $(METAL_NETLIST)
	$(METAL_MAKE) metal-stages

metal-search: eco-layout $(METAL_NETLIST)
	$(METAL_MAKE) metal-search-stages

metal-patch: metal-search
	if cmp -s $(METAL_SEARCH)/patch.tcl $(METAL_ECO_SCRIPT); then \
		echo "Patch: $(METAL_ECO_SCRIPT) is already the search's script"; \
	else \
		cp $(METAL_SEARCH)/patch.tcl $(METAL_ECO_SCRIPT); \
		echo "Patch: $(METAL_ECO_SCRIPT) renewed from $(METAL_SEARCH)/patch.tcl"; \
	fi

# The dry run on another ECO database: make metal-dry-run-on DRY_RUN_ECO=FOLDER
DRY_RUN_BUILD = build/$(DESIGN)/metal_dry_run
metal-dry-run-on: $(METAL_NETLIST)
	$(MAKE) VARIANT=metal BUILD=$(DRY_RUN_BUILD) ECO_FINAL=$(DRY_RUN_ECO) CLOCK_STAGES=6_final \
		FUNC_SDC=constraints/eco/func.sdc SHIFT_SDC=constraints/eco/shift.sdc \
		METAL_SEARCH=$(DRY_RUN_BUILD)/patch metal-dry-run

metal-views: metal-layout
	$(METAL_MAKE) views

ifeq ($(VARIANT),metal)
METAL_LOGS = $(BUILD)/logs
CELL_LIB_TT = $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib

# The fix's sessions run on 8 threads whatever THREADS says, because the
# router's result depends on its thread count, and a committed patch must
# route alike on every build.
METAL_THREADS = 8

# $(call metal_session,script,log)
metal_session = env BASE_BUILD=$(ECO_FINAL) ECO_DB=$(ECO_FINAL)/6_final.odb \
	$(call layout_session,$(1),$(2),$(METAL_THREADS))

# Patch search
# Every file of a search, its logs and the layout built from its script
# stay in its own folder.
PATCH = $(METAL_SEARCH)
SEARCH_LOGS = $(PATCH)/logs

# Logic that changed, as gates on proved nets of the ECO revision
$(PATCH)/eco.v: $(ECO_FINAL)/6_final.odb flow/checks/write_netlist.tcl
	mkdir -p $(@D) $(SEARCH_LOGS)
	env BUILD=$(ECO_FINAL) STAGE=6_final NETLIST=$(abspath $@) \
		$(call layout_session,flow/checks/write_netlist.tcl,$(SEARCH_LOGS)/eco_netlist.log,$(METAL_THREADS))

# Slow-corner limits of every driver in the ECO revision, and the wire's
# capacitance per um, for the tap and buffer rules
$(PATCH)/reach.txt: $(PATCH)/eco.v flow/metal/reach.py flow/semeru_jtg/setup.tcl flow/semeru_jtg/spares.tcl constraints/semeru_jtg.sdc
	python3 flow/metal/reach.py --netlist $(PATCH)/eco.v --table $@ --json $(PATCH)/reach.json > $(SEARCH_LOGS)/reach.log

# Pins of old gates moved to new sources, where the change is no term on
# the registers (eco/metal/pin_moves.txt names the registers), after the
# gates that eco/metal/fixed_moves.txt gives
$(PATCH)/moved.v $(PATCH)/moves.txt &: $(PATCH)/eco.v $(METAL_NETLIST) flow/metal/move_pins.py eco/metal/pin_moves.txt \
		eco/metal/fixed_moves.txt
	python3 flow/metal/move_pins.py --liberty $(CELL_LIB_TT) --old $(PATCH)/eco.v --new $(METAL_NETLIST) \
		--scope eco/metal/pin_moves.txt --fixed eco/metal/fixed_moves.txt --out $(PATCH)/moved.v --moves $(PATCH)/moves.txt \
		--report $(PATCH)/moves.json > $(SEARCH_LOGS)/move_pins.log 2>&1 || \
		{ grep -h '^Moves:' $(SEARCH_LOGS)/move_pins.log; exit 1; }
	grep -h '^Moves:' $(SEARCH_LOGS)/move_pins.log

# Extracted loads of the ECO revision's nets at the slow corner
$(PATCH)/loads.txt: $(ECO_FINAL)/6_final.odb flow/metal/loads.tcl $(SRAM_LIB) $(SRAM_LEF)
	mkdir -p $(@D) $(SEARCH_LOGS)
	env LOADS=$@ $(call metal_session,flow/metal/loads.tcl,$(SEARCH_LOGS)/loads.log)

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
		flow/metal/find_patch.py flow/metal/map_patch.py flow/metal/eco_script.tcl tools/compare_netlists.sh $(SRAM_LIB) $(SRAM_LEF)
	mkdir -p $(PATCH)/trial
	: > $(PATCH)/not_tapped.txt
	for attempt in $$(seq $(PATCH_ATTEMPTS)); do \
		python3 flow/metal/find_patch.py --seed $$attempt --liberty $(SLOW_LIB) --weak-capacitance 0.02 --not-tapped metal_move_ \
			--loads $(PATCH)/loads.txt --reach-table $(PATCH)/reach.txt --headroom 16 --margin 0.8 \
			--not-tapped-nets $(PATCH)/not_tapped.txt --old $(PATCH)/moved.v --new $(METAL_NETLIST) \
			--prover tools/compare_netlists.sh --prover-liberty $(SLOW_LIB) $(SRAM_LIB) \
			--folder $(PATCH)/find --module $(PATCH)/patch.v --report $(PATCH)/patch.json > $(SEARCH_LOGS)/find_patch_$$attempt.log 2>&1 || \
			{ grep -h '^Patch:' $(SEARCH_LOGS)/find_patch_$$attempt.log | grep -v 'prover call'; exit 1; }; \
		grep -h '^Patch:' $(SEARCH_LOGS)/find_patch_$$attempt.log | grep -v 'round\|prover call'; \
		if ! python3 flow/metal/map_patch.py --patch $(PATCH)/patch.v --report $(PATCH)/patch.json --gates NAND,NOR \
			--folder $(PATCH)/map --out $(PATCH)/mapped.json; then \
			echo "Patch: attempt $$attempt: the map refused the patch, new words"; continue; fi; \
		cat $(PATCH)/moves.txt $(PATCH)/mapped.txt > $(PATCH)/gates.txt; \
		env DRY_RUN=1 MAPPED=$(PATCH)/gates.txt REACH_TABLE=$(PATCH)/reach.txt ECO_SCRIPT=$(PATCH)/trial/patch.tcl \
			USED_REPORT=$(PATCH)/trial/spares_used.txt \
			$(call metal_session,flow/metal/eco_script.tcl,$(SEARCH_LOGS)/trial_$$attempt.log) || \
			{ grep -h '^Fix:' $(SEARCH_LOGS)/trial_$$attempt.log; exit 1; }; \
		if ! grep -q '^Fix: shortage' $(SEARCH_LOGS)/trial_$$attempt.log; then exit 0; fi; \
		grep -h '^Fix: shortage' $(SEARCH_LOGS)/trial_$$attempt.log; \
		short=$$(sed -n 's/^Fix: shortage: \([^,]*\), tap,.*/\1/p' $(SEARCH_LOGS)/trial_$$attempt.log | tr -d '\\'); \
		if [ -z "$$short" ]; then echo "Patch: FAIL shortages on new nets, which no other patch mends"; exit 1; fi; \
		echo "Patch: attempt $$attempt: no buffer in reach behind" $$short; \
		echo $$short | tr ' ' '\n' >> $(PATCH)/not_tapped.txt; \
	done; \
	echo "Patch: FAIL no patch fits the spares after $(PATCH_ATTEMPTS) attempts"; exit 1

# Dry run of the spare choice and buffering, with shortages listed
.PHONY: metal-dry-run
metal-dry-run: $(PATCH)/gates.txt $(PATCH)/reach.txt $(ECO_FINAL)/6_final.odb flow/metal/eco_script.tcl $(SRAM_LIB) $(SRAM_LEF)
	mkdir -p $(PATCH)/dry_run
	env DRY_RUN=1 MAPPED=$(PATCH)/gates.txt REACH_TABLE=$(PATCH)/reach.txt ECO_SCRIPT=$(PATCH)/dry_run/patch.tcl \
		USED_REPORT=$(PATCH)/dry_run/spares_used.txt \
		$(call metal_session,flow/metal/eco_script.tcl,$(SEARCH_LOGS)/dry_run.log) || \
		{ grep -h '^Fix:' $(SEARCH_LOGS)/dry_run.log; exit 1; }
	grep -h '^Fix:' $(SEARCH_LOGS)/dry_run.log
	cat $(PATCH)/dry_run/spares_used.txt.summary

# The search's ECO script: spares chosen, buffered and connected, written
# as a script, and the script applied and routed by the rules below in the
# search's own layout folder. A spare that the router finds shut in is left
# out and the choice made again, up to four times. The session that writes
# the script also writes its own database, which must equal the one that the
# script rebuilds, and a layout built from the script ends the search.
SEARCH_LAYOUT = $(PATCH)/layout
METAL_ATTEMPTS = 4
search_layout = $(MAKE) BUILD=$(SEARCH_LAYOUT) METAL_ECO_SCRIPT=$(PATCH)/chosen/patch.tcl
$(PATCH)/patch.tcl: $(PATCH)/gates.txt $(PATCH)/reach.txt $(ECO_FINAL)/6_final.odb flow/metal/eco_script.tcl \
		flow/metal/apply.tcl flow/metal/tables.tcl flow/metal/hold_nets.py flow/metal/route.tcl flow/metal/route_faults.py \
		flow/metal/final.tcl $(SRAM_LIB) $(SRAM_LEF)
	rm -rf $(PATCH)/chosen $(SEARCH_LAYOUT)
	mkdir -p $(PATCH)/chosen
	: > $(PATCH)/chosen/spares_shut_in.txt
	for attempt in $$(seq $(METAL_ATTEMPTS)); do \
		rm -rf $(SEARCH_LAYOUT)/5_1_patch.def $(SEARCH_LAYOUT)/5_2_route.def $(SEARCH_LAYOUT)/reports/spares_shut_in.txt; \
		env MAPPED=$(PATCH)/gates.txt REACH_TABLE=$(PATCH)/reach.txt ECO_SCRIPT=$(PATCH)/chosen/patch.tcl \
			USED_REPORT=$(PATCH)/chosen/spares_used.txt CHANGED_NETS=$(PATCH)/chosen/changed_nets.txt \
			PATCHED_DEF=$(PATCH)/chosen/patch.def EXCLUDED=$(PATCH)/chosen/spares_shut_in.txt \
			$(call metal_session,flow/metal/eco_script.tcl,$(SEARCH_LOGS)/choice_$$attempt.log) || \
			{ grep -h '^Fix:' $(SEARCH_LOGS)/choice_$$attempt.log; exit 1; }; \
		grep -h '^Fix:' $(SEARCH_LOGS)/choice_$$attempt.log; \
		if $(search_layout) $(SEARCH_LAYOUT)/5_2_route.def; then \
			cmp $(PATCH)/chosen/patch.def $(SEARCH_LAYOUT)/5_1_patch.def && \
				cmp $(PATCH)/chosen/changed_nets.txt $(SEARCH_LAYOUT)/reports/changed_nets.txt || \
				{ echo "Patch: FAIL the script does not rebuild the session's database"; exit 1; }; \
			$(search_layout) $(SEARCH_LAYOUT)/final.def || exit 1; \
			cp $(PATCH)/chosen/patch.tcl $@; \
			echo "Patch: ECO script $@, attempt $$attempt"; \
			exit 0; \
		fi; \
		if [ ! -s $(SEARCH_LAYOUT)/reports/spares_shut_in.txt ]; then exit 1; fi; \
		echo "Patch: attempt $$attempt: spares left out:" $$(cat $(SEARCH_LAYOUT)/reports/spares_shut_in.txt); \
		cat $(SEARCH_LAYOUT)/reports/spares_shut_in.txt >> $(PATCH)/chosen/spares_shut_in.txt; \
	done; \
	echo "Patch: FAIL spares still shut in after $(METAL_ATTEMPTS) attempts"; exit 1

metal-search-stages: $(PATCH)/patch.tcl

# The committed script applied, after its spares and nets are checked on
# the ECO database
$(BUILD)/5_1_patch.def $(BUILD)/reports/changed_nets.txt $(BUILD)/reports/spares_used.txt &: \
		$(METAL_ECO_SCRIPT) $(ECO_FINAL)/6_final.odb flow/metal/apply.tcl flow/metal/tables.tcl $(SRAM_LEF)
	mkdir -p $(BUILD)/reports $(METAL_LOGS)
	env ECO_SCRIPT=$(METAL_ECO_SCRIPT) PATCHED_DB=$(BUILD)/5_1_patch.odb PATCHED_DEF=$(BUILD)/5_1_patch.def \
		CHANGED_NETS=$(BUILD)/reports/changed_nets.txt USED_REPORT=$(BUILD)/reports/spares_used.txt \
		PINS_REPORT=$(BUILD)/reports/pins_moved.txt \
		$(call metal_session,flow/metal/apply.tcl,$(METAL_LOGS)/5_1_patch.log) || \
		{ grep -h '^Fix:' $(METAL_LOGS)/5_1_patch.log; exit 1; }
	grep -h '^Fix:' $(METAL_LOGS)/5_1_patch.log

# The changed nets routed with every other net held
# A spare's pin can lie under a held net's metal, which the router could
# route over while the spare was unused, and then has no access; or the
# changed nets can meet in a crowded spot that the router can't clear.
# The spares there are written to reports/spares_shut_in.txt, and the
# search leaves them out; a committed script that meets them needs a new
# search.
$(BUILD)/5_2_route.def: $(BUILD)/5_1_patch.def $(BUILD)/reports/changed_nets.txt $(BUILD)/reports/spares_used.txt \
		flow/metal/hold_nets.py flow/metal/route.tcl flow/metal/route_faults.py $(SRAM_LEF)
	python3 flow/metal/hold_nets.py hold --layout $(BUILD)/5_1_patch.def \
		--changed $(BUILD)/reports/changed_nets.txt --out $(BUILD)/5_2_scratch.def
	if env SCRATCH_DEF=$(BUILD)/5_2_scratch.def TOP_LAYER=$(METAL_TOP_LAYER) ROUTED_DEF=$(BUILD)/5_2_scratch_routed.def \
		DRC_REPORT=$(BUILD)/reports/5_2_route.drc.rpt ANTENNA_REPORT=$(BUILD)/reports/5_2_route.antenna.rpt \
		$(call layout_session,flow/metal/route.tcl,$(METAL_LOGS)/5_2_route.log,$(METAL_THREADS)); then \
		shut=$$(python3 flow/metal/route_faults.py $(BUILD)/reports/5_2_route.drc.rpt \
			$(BUILD)/reports/changed_nets.txt $(BUILD)/reports/spares_used.txt) || exit 1; \
		what="route faults on changed nets beside"; \
	else \
		shut=$$(grep -o 'No access point for [^/ ]*' $(METAL_LOGS)/5_2_route.log | awk '{print $$NF}' | sort -u); \
		if [ -z "$$shut" ]; then echo "Fix: FAIL the route stopped (log $(METAL_LOGS)/5_2_route.log)"; exit 1; fi; \
		what="no pin access on"; \
	fi; \
	if [ -n "$$shut" ]; then \
		echo "$$shut" > $(BUILD)/reports/spares_shut_in.txt; \
		echo "Fix: FAIL $$what" $$shut "(make metal-patch finds a patch without them)"; \
		exit 1; \
	fi
	python3 flow/metal/hold_nets.py splice --layout $(BUILD)/5_1_patch.def \
		--changed $(BUILD)/reports/changed_nets.txt --routed $(BUILD)/5_2_scratch_routed.def --out $@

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

# Early sign-off of the fix's constraints on its synthesized netlist, since
# CI lays out no metal fix
.PHONY: metal-early
metal-early: $(METAL_NETLIST)
	signoff run signoff/metal.toml -j $(THREADS) --early $(METAL_NETLIST) --out build/signoff_early_metal

# The ECO revision's SerDes budget
# An early sign-off of the fix's synthesized netlist must fail a copy of the
# constraints with the ECO revision's SerDes budget at the base's 40%.
.PHONY: test-eco-budget-check
ECO_BUDGET_TEST = build/checks/metal/eco_budget
test-eco-budget-check: $(METAL_NETLIST)
	rm -rf $(ECO_BUDGET_TEST)
	mkdir -p $(ECO_BUDGET_TEST)
	cp -r constraints $(ECO_BUDGET_TEST)/
	sed -i 's/^set serdes_output_pct 50\.0$$/set serdes_output_pct 40.0/' $(ECO_BUDGET_TEST)/constraints/eco/func.sdc
	! cmp -s constraints/eco/func.sdc $(ECO_BUDGET_TEST)/constraints/eco/func.sdc
	if signoff run signoff/metal.toml -D constraints=$(ECO_BUDGET_TEST)/constraints -j $(THREADS) \
		--early $(METAL_NETLIST) --out $(ECO_BUDGET_TEST)/signoff > $(ECO_BUDGET_TEST)/early.log 2>&1; then \
		echo "Check: FAIL the early sign-off passed the SerDes budget at 40%"; exit 1; fi
	grep -h '^FAIL\|fail output_delay\|^SIGNOFF' $(ECO_BUDGET_TEST)/early.log
	grep -q '^ *fail output_delay/func: serdes_.*max at least 6.43' $(ECO_BUDGET_TEST)/early.log
	echo "Check: the early sign-off fails the SerDes budget at 40%"
