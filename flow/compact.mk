# Compact derivative of semeru_jtg: the metal fix's function laid out anew
# in a 2:1 outline, by the base revision's stages with its own settings

COMPACT_BUILD = build/$(DESIGN)/compact
COMPACT_MAKE = $(MAKE) VARIANT=compact BUILD=$(COMPACT_BUILD) \
	FUNC_SDC=constraints/eco/func.sdc SHIFT_SDC=constraints/eco/shift.sdc

.PHONY: compact-synth compact-place compact-layout compact-views compact-early

compact-synth: metal-sources
	$(COMPACT_MAKE) synth

compact-place: metal-sources
	$(COMPACT_MAKE) place picture

compact-layout: metal-sources
	$(COMPACT_MAKE) layout

compact-views: compact-layout
	$(COMPACT_MAKE) views
