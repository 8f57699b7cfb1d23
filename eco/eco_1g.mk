# Release 1.3 metal-only change of the 1 GHz top

ECO_1G_LEVEL = cab_top_1g_eco
ECO_1G_DIR = $(BUILD)/$(ECO_1G_LEVEL)
ECO_1G_SOURCE = $(ECO_1G_DIR)/src

# Patches of the change, applied after the release 1.1 and grade patches
REFUSAL_PATCHES = eco/refusal-cause-rtl.patch eco/refusal-cause-bench.patch
ECO_1G_PATCHES = $(ECO_PATCHES) $(GRADE_PATCHES) $(REFUSAL_PATCHES)
ECO_1G_UNLISTED_PATCHES = $(filter-out $(ECO_1G_PATCHES),$(wildcard eco/*.patch grade/*.patch))

# Synthesis of the changed top, with the grade top's settings
GRADE_SOURCES_$(ECO_1G_LEVEL) = $$(cat $(ECO_1G_SOURCE)/cab_top_sources.txt)
GRADE_DESIGN_$(ECO_1G_LEVEL) = cab_top
SDC_$(ECO_1G_LEVEL) = $(SDC_cab_top)

# Every stage of the change reads the grade's core period
$(ECO_1G_DIR)/%: export CORE_PERIOD_PS = $(GRADE_PERIOD_PS)

.PHONY: eco-1g-source synth-$(ECO_1G_LEVEL) equivalence-$(ECO_1G_LEVEL)

# Patched copy of the grade's sources with the change
$(ECO_1G_SOURCE).stamp: FORCE
	@test -z "$(ECO_1G_UNLISTED_PATCHES)" || \
	  { echo "eco: $(ECO_1G_UNLISTED_PATCHES) not in the change's patches, so its place in the order is unknown"; exit 1; }
	$(call update_stamp,$@,patches=$(ECO_1G_PATCHES) copied=$(GRADE_COPIED) period=$(GRADE_PERIOD_NS),\
	  $(ECO_1G_PATCHES) $(GRADE_COPIED_FILES) eco/eco.mk grade/grade.mk eco/eco_1g.mk)

$(ECO_1G_SOURCE)/design.json: $(ECO_1G_SOURCE).stamp
	$(call grade_patched_copy,$(ECO_1G_SOURCE),$(ECO_1G_PATCHES))
	@echo "eco: patched sources in $(ECO_1G_SOURCE)"

eco-1g-source: $(ECO_1G_SOURCE)/design.json

# Synthesis and equivalence of the patched top
$(eval $(call grade_synth_rules,$(ECO_1G_LEVEL),$(ECO_1G_SOURCE),refusal))
