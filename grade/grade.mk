# Release 1.2 speed grade at 1 GHz

GRADE_LEVELS = cab_part_1g cab_top_1g
GRADE_PERIOD_PS = 1000
GRADE_PERIOD_NS = 1.0
GRADE_DIR = $(BUILD)/grade_1g
GRADE_SOURCE = $(GRADE_DIR)/src

# Patches, applied in this order after the release 1.1 patches
GRADE_PATCHES =
GRADE_UNLISTED_PATCHES = $(filter-out $(GRADE_PATCHES),$(wildcard grade/*.patch))

# Frozen folders and files that the copy takes
GRADE_COPIED = rtl tb model sim design.json designs
GRADE_COPIED_FILES := $(shell find $(GRADE_COPIED) -type f 2>/dev/null | LC_ALL=C sort)

# Synthesis sources of each level in the copy, so that a module file added
# by a patch is read too
GRADE_SOURCES_cab_part_1g = $$(cat $(GRADE_SOURCE)/cab_part_sources.txt)
GRADE_SOURCES_cab_top_1g = $$(cat $(GRADE_SOURCE)/cab_top_sources.txt)
GRADE_DESIGN_cab_part_1g = cab_part
GRADE_DESIGN_cab_top_1g = cab_top
SDC_cab_part_1g = $(SDC_cab_part)
SDC_cab_top_1g = $(SDC_cab_top)

# Every stage of the grade reads the core period from the environment, as
# the constraints expect it
$(BUILD)/cab_part_1g/%: export CORE_PERIOD_PS = $(GRADE_PERIOD_PS)
$(BUILD)/cab_top_1g/%: export CORE_PERIOD_PS = $(GRADE_PERIOD_PS)
$(foreach level,$(GRADE_LEVELS),$(foreach stage,floorplan place cts route finish check-floorplan check-scan,\
  $(eval $(stage)-$(level): export CORE_PERIOD_PS = $(GRADE_PERIOD_PS))))

.PHONY: grade-source $(addprefix synth-,$(GRADE_LEVELS)) $(addprefix equivalence-,$(GRADE_LEVELS))

# Patched copy of the release 1.1 sources with the grade's own patches
# Design files declare clk at the grade's period, and every bench run gets
# that period too.
$(GRADE_SOURCE).stamp: FORCE
	@test -z "$(GRADE_UNLISTED_PATCHES)" || \
	  { echo "grade: $(GRADE_UNLISTED_PATCHES) not in GRADE_PATCHES, so its place in the order is unknown"; exit 1; }
	$(call update_stamp,$@,patches=$(ECO_PATCHES) $(GRADE_PATCHES) copied=$(GRADE_COPIED) period=$(GRADE_PERIOD_NS),\
	  $(ECO_PATCHES) $(GRADE_PATCHES) $(GRADE_COPIED_FILES) eco/eco.mk grade/grade.mk)

# Make a patched copy at the grade's period, with the synthesis sources of
# each level in the copy
# Arguments: copy folder, patches in order
define grade_patched_copy
	$(call patched_copy,$1,$2,$(GRADE_COPIED),design.json designs/cab_part.json)
	@for design in design.json designs/cab_part.json; do \
	  jq --argjson period $(GRADE_PERIOD_NS) --arg plusarg " +period_ns=$(GRADE_PERIOD_NS)" \
	    '(.clocks[] | select(.port == "clk")) |= (.period_ns = $$period | .target_ns = $$period) | .bench.plusargs |= map(. + $$plusarg)' \
	    $1/$$design > $1/$$design.new && mv $1/$$design.new $1/$$design || exit 1; \
	done
	cd $1 && echo $(PACKAGE) $$(ls rtl/wrappers/*.sv | LC_ALL=C sort) \
	  $$(ls rtl/part/*.sv | LC_ALL=C sort) | sed 's#[^ ]*#$1/&#g' > $(abspath $1)/cab_part_sources.txt
	cd $1 && echo $(PACKAGE) $$(ls rtl/wrappers/*.sv | LC_ALL=C sort) \
	  $$(ls rtl/top/*.sv | LC_ALL=C sort) rtl/part/cab_part.sv | sed 's#[^ ]*#$1/&#g' > $(abspath $1)/cab_top_sources.txt
endef

$(GRADE_SOURCE)/design.json: $(GRADE_SOURCE).stamp
	$(call grade_patched_copy,$(GRADE_SOURCE),$(ECO_PATCHES) $(GRADE_PATCHES))
	@echo "grade: patched sources in $(GRADE_SOURCE)"

grade-source: $(GRADE_SOURCE)/design.json

# Synthesis and equivalence of each level at the grade's period
# Arguments: level, folder of its patched sources, name of those sources
define grade_synth_rules
$(BUILD)/$1/synth.stamp: $2/design.json FORCE
	$$(call update_stamp,$$@,$$(call synth_settings,$(GRADE_DESIGN_$1)) sdc=$$(SDC_$1) period=$(GRADE_PERIOD_PS) sources=$3,\
	  $$(GRADE_SOURCES_$1) $$(SDC_$1) $$(call synth_inputs,$(GRADE_DESIGN_$1)) scripts/count_cells.py)

$(BUILD)/$1/synth.v: $(BUILD)/$1/synth.stamp
	$$(call synth_run,$(GRADE_DESIGN_$1),$$(GRADE_SOURCES_$1),$$(SDC_$1),$(BUILD)/$1)

$(BUILD)/$1/equivalence.stamp: $(BUILD)/$1/synth.v FORCE
	$$(call update_stamp,$$@,$$(call equivalence_settings,$(GRADE_DESIGN_$1)),\
	  $(BUILD)/$1/synth.v $(BUILD)/$1/synth_reference.v $$(call equivalence_inputs,$(GRADE_DESIGN_$1)))

$(BUILD)/$1/equivalence.pass: $(BUILD)/$1/equivalence.stamp
	rm -f $$@
	$$(call equivalence_run,$(GRADE_DESIGN_$1),$(BUILD)/$1)
	touch $$@

synth-$1: $(BUILD)/$1/synth.v
equivalence-$1: $(BUILD)/$1/equivalence.pass
endef

$(foreach level,$(GRADE_LEVELS),$(eval $(call grade_synth_rules,$(level),$(GRADE_SOURCE),grade)))

# Pin table of the release 1.1 top, which every top keeps. The table is
# committed, so that the tops build without a released layout.
pin-table: $(ECO_DIR)/final.def
	python3 scripts/pin_table.py $(ECO_DIR)/final.def --out flow/cab_top/pins.tsv

.PHONY: pin-table

# Failing setup paths of a level by class, at placement, after the tree
# and after routing, for the closure record
# Arguments: level
define path_classes_run
	@for stage in place cts route; do \
	  LEVEL=$1 BUILD_DIR=$(BUILD)/$1 STAGE=$$stage SDC_FILE=$(SDC_$1) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR) -no_init -threads $(PNR_THREADS) -exit -log $(BUILD)/$1/reports/$${stage}_classes.log \
	    scripts/path_classes.tcl > /dev/null || { tail -5 $(BUILD)/$1/reports/$${stage}_classes.log; exit 1; }; \
	  cat $(BUILD)/$1/reports/$${stage}_classes.rpt; \
	done
endef

$(foreach level,$(GRADE_LEVELS),$(eval path-classes-$(level): $(BUILD)/$(level)/route.odb ; $$(call path_classes_run,$(level))))
$(foreach level,$(GRADE_LEVELS),$(eval path-classes-$(level): export CORE_PERIOD_PS = $(GRADE_PERIOD_PS)))

.PHONY: $(addprefix path-classes-,$(GRADE_LEVELS))

# Spare clusters of the grade's levels, and the check's failure run on the
# placed partition, from which one cluster is removed
SPARE_CHECK_STAGE ?= final
SPARE_FAULT_DIR = $(BUILD)/cab_part_1g/faults

$(foreach level,$(GRADE_LEVELS),$(eval check-spares-$(level): $(BUILD)/$(level)/$$(SPARE_CHECK_STAGE).odb ; \
  LEVEL=$(level) BUILD_DIR=$(BUILD)/$(level) STAGE=$$(SPARE_CHECK_STAGE) PLATFORM_DIR=$$(PLATFORM_DIR) \
    $$(OPENROAD) -no_init -threads $$(PNR_THREADS) -exit scripts/check_spares.tcl))

check-spares-fault: $(BUILD)/cab_part_1g/place.odb
	@mkdir -p $(SPARE_FAULT_DIR)
	@echo "check_spares: the placed partition with tests/cases/check_spares_removed_cluster.tcl"
	@if LEVEL=cab_part_1g BUILD_DIR=$(BUILD)/cab_part_1g STAGE=place PLATFORM_DIR=$(PLATFORM_DIR) \
	  LAYOUT_EDIT=tests/cases/check_spares_removed_cluster.tcl \
	  $(OPENROAD) -no_init -threads $(PNR_THREADS) -exit scripts/check_spares.tcl > $(SPARE_FAULT_DIR)/spares.log 2>&1; then \
	  echo "check_spares: the check passed tests/cases/check_spares_removed_cluster.tcl"; exit 1; \
	fi
	@grep -q "^check_spares: FAIL reach" $(SPARE_FAULT_DIR)/spares.log || \
	  { tail -5 $(SPARE_FAULT_DIR)/spares.log; echo "check_spares: the check did not fail on reach"; exit 1; }
	@echo "check_spares: failed as it must: $$(grep -m 1 '^check_spares: FAIL reach' $(SPARE_FAULT_DIR)/spares.log)"

.PHONY: $(addprefix check-spares-,$(GRADE_LEVELS)) check-spares-fault
