# Tool invocations for the project's make files

THREADS ?= 8

# Synthesis: $(call synthesize,top,sources,sdc,libraries,tech lef,out dir,log)
synthesize = env SYNTH_TOP=$(1) SYNTH_SOURCES="$(2)" SYNTH_SDC=$(3) SYNTH_LIBS="$(4)" \
	SYNTH_TECH_LEF=$(5) SYNTH_OUT=$(6) SYNTH_TONES=$(TONES) THREADS=$(THREADS) \
	gatesyn tools/synth.tcl > $(7) 2>&1

# Place and route session: $(call layout_session,script,log[,threads])
layout_session = laypnr -exit -no_init -no_splash -threads $(or $(3),$(THREADS)) $(1) > $(2) 2>&1

# Simulation: $(call simulate,file list,top,seed)
simulate = poppy sim -f $(1) --top $(2) --seed $(3) --threads $(THREADS)

# Equivalence of a netlist with the RTL, with the scan enable held off and
# the scan output left out where the chains are stitched:
# $(call check_equivalence,top,sources,netlist,hints dir,libraries,work dir[,scan enable,scan output])
check_equivalence = tools/equivalence.sh $(1) "$(2)" $(3) $(4) "$(5)" $(6) $(THREADS) $(7) $(8)

# Sequential equivalence of one RTL unit from reset, the candidate copy
# synthesized first: $(call check_unit_equivalence,liberty,tech lef), to
# which the caller adds unit, file, reference rtl dir, candidate rtl dir,
# work dir, seconds, clock and reset
check_unit_equivalence = tools/unit_equivalence.sh $(1) $(2) $(THREADS)

# SDC queries that matched nothing in a layout log: $(call check_sdc_matches,logs)
check_sdc_matches = tools/sdc_matches.sh $(1)

# Four-state simulation from X with the kit's cell models and cell timing
# off: $(call simulate_cells,file list,top,log)
simulate_cells = poppy sim -f $(1) --top $(2) --seed 1 -nospecify --timescale 1ns/1ps --threads $(THREADS) > $(3) 2>&1
