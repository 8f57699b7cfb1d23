# Release 1.1 engineering change of the top

ECO_DIR = $(BUILD)/cab_top_eco
ECO_SOURCE = $(ECO_DIR)/src

# Patches, applied in this order to a copy of the frozen sources
ECO_PATCHES = eco/republish-rtl.patch eco/republish-bench.patch
# Patches of release 1.3's change (eco/eco_1g.mk) have their own copy
ECO_UNLISTED_PATCHES = $(filter-out $(ECO_PATCHES) $(REFUSAL_PATCHES),$(wildcard eco/*.patch))

# Frozen folders and files that the copy takes
ECO_COPIED = rtl tb model sim design.json
ECO_COPIED_FILES := $(shell find $(ECO_COPIED) -type f 2>/dev/null | LC_ALL=C sort)
ECO_NO_SPACE :=

# Top's synthesis sources in the copy, in the order of SOURCES_cab_top, so
# that a module file added by a patch is read too
ECO_SYNTH_LIST = $(ECO_SOURCE)/synth_sources.txt
ECO_SYNTH_SOURCES = $$(cat $(ECO_SYNTH_LIST))

.PHONY: eco-source synth-cab_top_eco equivalence-cab_top_eco

# Make a patched copy of the sources
# A patch must apply exactly (no fuzz) and may touch only the copied
# folders, because an edit elsewhere (constraints, flow) would be dropped
# without notice. The copy's design files name the copy's files by their
# path from the project root, as sign-off resolves them.
# Arguments: copy folder, patches in order, copied folders, design files
define patched_copy
	rm -rf $1
	mkdir -p $1
	cp -r $3 $1/
	@for patch in $2; do \
	  if [ ! -s $$patch ]; then echo "patch: $$patch is empty"; continue; fi; \
	  outside=$$(sed -n -E 's#^(\+\+\+|---) [ab]/([^[:space:]]+).*#\2#p' $$patch | sort -u | \
	    grep -v -E '^($(subst $(ECO_NO_SPACE) $(ECO_NO_SPACE),|,$3))(/|$$)'); \
	  if [ -n "$$outside" ]; then echo "patch: $$patch edits files outside the copy: $$outside"; exit 1; fi; \
	  echo "patch: apply $$patch"; \
	  patch -p1 --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $1 -i "$$(realpath $$patch)" || \
	    { echo "patch: $$patch does not apply to the frozen sources"; exit 1; }; \
	done
	@for design in $4; do \
	  jq --arg root "$1/" \
	    'walk(if type == "string" and test("^(rtl|tb|model|sim)/") then $$root + . else . end)' \
	    $1/$$design > $1/$$design.new && mv $1/$$design.new $1/$$design || exit 1; \
	done
endef

# Patched copy of the release 1.1 sources
$(ECO_SOURCE).stamp: FORCE
	@test -z "$(ECO_UNLISTED_PATCHES)" || \
	  { echo "eco: $(ECO_UNLISTED_PATCHES) not in ECO_PATCHES or REFUSAL_PATCHES, so its place in the order is unknown"; exit 1; }
	$(call update_stamp,$@,patches=$(ECO_PATCHES) copied=$(ECO_COPIED),$(ECO_PATCHES) $(ECO_COPIED_FILES) eco/eco.mk)

$(ECO_SOURCE)/design.json: $(ECO_SOURCE).stamp
	$(call patched_copy,$(ECO_SOURCE),$(ECO_PATCHES),$(ECO_COPIED),design.json)
	cd $(ECO_SOURCE) && echo $(PACKAGE) $$(ls rtl/wrappers/*.sv | LC_ALL=C sort) \
	  $$(ls rtl/top/*.sv | LC_ALL=C sort) rtl/part/cab_part.sv | sed 's#[^ ]*#$(ECO_SOURCE)/&#g' > $(abspath $(ECO_SYNTH_LIST))
	@echo "eco: patched sources in $(ECO_SOURCE)"

eco-source: $(ECO_SOURCE)/design.json

# Synthesis of the patched top, with the settings of cab_top
$(ECO_DIR)/synth.stamp: $(ECO_SOURCE)/design.json FORCE
	$(call update_stamp,$@,$(call synth_settings,cab_top) sdc=$(SDC_cab_top) sources=patched,\
	  $(ECO_SYNTH_SOURCES) $(SDC_cab_top) $(call synth_inputs,cab_top) scripts/count_cells.py)

$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.stamp
	$(call synth_run,cab_top,$(ECO_SYNTH_SOURCES),$(SDC_cab_top),$(ECO_DIR))

synth-cab_top_eco: $(ECO_DIR)/synth.v

# Equivalence of the patched netlist and the patched RTL
$(ECO_DIR)/equivalence.stamp: $(ECO_DIR)/synth.v FORCE
	$(call update_stamp,$@,$(call equivalence_settings,cab_top),\
	  $(ECO_DIR)/synth.v $(ECO_DIR)/synth_reference.v $(call equivalence_inputs,cab_top))

$(ECO_DIR)/equivalence.pass: $(ECO_DIR)/equivalence.stamp
	rm -f $@
	$(call equivalence_run,cab_top,$(ECO_DIR))
	touch $@

equivalence-cab_top_eco: $(ECO_DIR)/equivalence.pass

# Copy the change's scan description into the documents
# The layout stage writes it for the changed top, with the partition's
# chains, and the own checks of the change hold its layout to this copy.
scan-doc-eco: finish-cab_top_eco
	mkdir -p doc/scan-1.1
	cp $(ECO_DIR)/scan/*.txt doc/scan-1.1/

.PHONY: scan-doc-eco
