# Floorplan and placement rules

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PNR ?= openroad
PNR_THREADS ?= 4
OPENROAD ?= openroad
FLOW_LEVELS = cab_part cab_top cab_part_1g cab_top_1g

# Settings and scripts that every stage reads
FLOW_COMMON = flow/flow.mk flow/common.tcl
FLOW_BLOCK = flow/$1/setup.tcl
FLOORPLAN_SCRIPTS = flow/floorplan.tcl flow/scan_swap.tcl flow/$1/floorplan.tcl flow/$1/grid.tcl flow/kept_pins.tcl \
  $(if $(filter cab_top%,$1),flow/cab_top/pins.tsv)
PLACE_SCRIPTS = flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl scripts/scan_description.tcl
FLOW_VERSION := $(shell $(PNR) -version 2>/dev/null)

# The netlist may be given from elsewhere while synthesis is not ready
NETLIST_cab_part ?= $(BUILD)/cab_part/synth.v
NETLIST_cab_top ?= $(BUILD)/cab_top/synth.v
NETLIST_cab_part_1g ?= $(BUILD)/cab_part_1g/synth.v
NETLIST_cab_top_1g ?= $(BUILD)/cab_top_1g/synth.v

# The 1 GHz grade's levels read release 1.1's block scripts, which their
# own files source before they change a setting
FLOW_INHERITED_cab_part_1g = $(sort $(wildcard flow/cab_part/*.tcl))
FLOW_INHERITED_cab_top_1g = $(sort $(wildcard flow/cab_top/*.tcl))

# The top places the partition's abstract and timing views, which one rule
# makes together
FLOW_VIEWS_cab_part =
FLOW_VIEWS_cab_top = $(BUILD)/cab_part/views/cab_part.lef
FLOW_VIEWS_cab_top_1g = $(BUILD)/cab_part_1g/views/cab_part.lef
FLOW_VIEW_FILES_cab_part =
FLOW_VIEW_FILES_cab_top = $(addprefix $(BUILD)/cab_part/views/,cab_part.lef cab_part_SS.lib cab_part_TT.lib cab_part_FF.lib) $(BUILD)/cab_part/scan_chains.tsv
FLOW_VIEW_FILES_cab_top_1g = $(addprefix $(BUILD)/cab_part_1g/views/,cab_part.lef cab_part_SS.lib cab_part_TT.lib cab_part_FF.lib) $(BUILD)/cab_part_1g/scan_chains.tsv

# Run one stage of one level
# Arguments: level, stage script, log name, further environment, threads
define flow_run
	mkdir -p $(BUILD)/$1/reports
	$4 LEVEL=$1 BUILD_DIR=$(BUILD)/$1 NETLIST=$(NETLIST_$1) SDC_FILE=$(SDC_$1) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR) -no_init -threads $(or $5,$(PNR_THREADS)) -exit -log $(BUILD)/$1/reports/$3.log flow/$2.tcl > /dev/null || \
	  { tail -20 $(BUILD)/$1/reports/$3.log; exit 1; }
	! grep -E "not found|does nothing|no valid objects" $(BUILD)/$1/reports/$3.log || \
	  { echo "$1 $3: a constraint or query matches nothing"; exit 1; }
endef

# Draw a stage's layout from its DEF, with one kind of cell highlighted
# where a kind is named. The stamps leave flow/picture.tcl out, since a
# picture changes no layout.
# Arguments: level, stage, highlight kind, further environment
define flow_picture
	LEVEL=$1 BUILD_DIR=$(BUILD)/$1 STAGE=$2 PICTURE_HIGHLIGHT=$3 $4 PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -threads $(PNR_THREADS) -exit -log $(BUILD)/$1/reports/$2$(if $3,_$3)_picture.log flow/picture.tcl > /dev/null
endef

# Stage rules of one level
# Arguments: level
define flow_level_rules
$(BUILD)/$1/floorplan.stamp: $(NETLIST_$1) $(FLOW_VIEWS_$1) FORCE
	$$(call update_stamp,$$@,version=$(FLOW_VERSION) netlist=$(NETLIST_$1),$(NETLIST_$1) $$(SDC_$1) $(FLOW_COMMON) $(call FLOW_BLOCK,$1) $(call FLOORPLAN_SCRIPTS,$1) $(FLOW_INHERITED_$1) $(FLOW_VIEW_FILES_$1))

$(BUILD)/$1/floorplan.odb: $(BUILD)/$1/floorplan.stamp
	$$(call flow_run,$1,floorplan,floorplan)

$(BUILD)/$1/place.stamp: $(BUILD)/$1/floorplan.odb FORCE
	$$(call update_stamp,$$@,version=$(FLOW_VERSION),$(BUILD)/$1/floorplan.odb $$(SDC_$1) $(FLOW_COMMON) $(call FLOW_BLOCK,$1) $(PLACE_SCRIPTS) $(FLOW_INHERITED_$1) $(FLOW_VIEW_FILES_$1))

$(BUILD)/$1/place.odb: $(BUILD)/$1/place.stamp
	$$(call flow_run,$1,place,place)
	$$(call flow_picture,$1,place)
	cat $(BUILD)/$1/reports/place_summary.rpt

floorplan-$1: $(BUILD)/$1/floorplan.odb
place-$1: $(BUILD)/$1/place.odb

# Hold the placed layout to the floorplan and scan targets
check-floorplan-$1: $(BUILD)/$1/place.odb
	LEVEL=$1 BUILD_DIR=$(BUILD)/$1 STAGE=place PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) -no_init -threads $(PNR_THREADS) -exit scripts/check_floorplan.tcl

# Trace every scan chain of the placed layout
check-scan-$1: $(BUILD)/$1/place.odb
	LEVEL=$1 BUILD_DIR=$(BUILD)/$1 STAGE=place PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) -no_init -threads $(PNR_THREADS) -exit scripts/check_scan.tcl

.PHONY: floorplan-$1 place-$1 check-floorplan-$1 check-scan-$1
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level_rules,$(level))))

# Partition abstract and timing views, one session a corner, so that each
# view holds its own corner's delays. They come from the routed partition;
# PARTITION_VIEW_STAGE=place gives early views from the placement.
PARTITION_VIEW_STAGE ?= final

# Arguments: partition level
define flow_view_rules
$(BUILD)/$1/views.stamp: $(BUILD)/$1/$(PARTITION_VIEW_STAGE).odb FORCE
	$$(call update_stamp,$$@,version=$(FLOW_VERSION) stage=$(PARTITION_VIEW_STAGE),$(BUILD)/$1/$(PARTITION_VIEW_STAGE).odb $$(SDC_$1) $(FLOW_COMMON) $(call FLOW_BLOCK,$1) $(FLOW_INHERITED_$1) flow/views.tcl)

$(BUILD)/$1/views/cab_part.lef: $(BUILD)/$1/views.stamp
	$$(call flow_run,$1,views,views_slow,CORNER=slow VIEW_STAGE=$(PARTITION_VIEW_STAGE))
	$$(call flow_run,$1,views,views_typical,CORNER=typical VIEW_STAGE=$(PARTITION_VIEW_STAGE))
	$$(call flow_run,$1,views,views_fast,CORNER=fast VIEW_STAGE=$(PARTITION_VIEW_STAGE))

views-$1: $(BUILD)/$1/views/cab_part.lef

.PHONY: views-$1
endef

$(foreach level,cab_part cab_part_1g,$(eval $(call flow_view_rules,$(level))))

# Clock tree, routing and finishing rules
CTS_SCRIPTS = flow/cts.tcl flow/corners.tcl flow/$1/clock.tcl
ROUTE_SCRIPTS = flow/route.tcl flow/route_faults.tcl flow/corners.tcl flow/$1/clock.tcl flow/$1/eco.tcl
FINISH_SCRIPTS = flow/finish.tcl flow/stream.py
KLAYOUT ?= klayout

# Detailed routing of the top takes 8 threads
ROUTE_THREADS_cab_part = $(PNR_THREADS)
ROUTE_THREADS_cab_top = 8
ROUTE_THREADS_cab_part_1g = $(PNR_THREADS)
ROUTE_THREADS_cab_top_1g = 8

# The top streams the partition's own layout into its GDS
FINISH_BLOCK_GDS_cab_part =
FINISH_BLOCK_GDS_cab_top = $(BUILD)/cab_part/final.gds
FINISH_BLOCK_GDS_cab_part_1g =
FINISH_BLOCK_GDS_cab_top_1g = $(BUILD)/cab_part_1g/final.gds

# Stage rules after placement of one level
# Arguments: level
define flow_route_rules
$(BUILD)/$1/cts.stamp: $(BUILD)/$1/place.odb FORCE
	$$(call update_stamp,$$@,version=$(FLOW_VERSION),$(BUILD)/$1/place.odb $$(SDC_$1) $(FLOW_COMMON) $(call FLOW_BLOCK,$1) $(call CTS_SCRIPTS,$1) $(FLOW_INHERITED_$1) $(FLOW_VIEW_FILES_$1))

$(BUILD)/$1/cts.odb: $(BUILD)/$1/cts.stamp
	$$(call flow_run,$1,cts,cts)
	grep -E "^(slow|fast) " $(BUILD)/$1/reports/cts_corners.rpt

$(BUILD)/$1/route.stamp: $(BUILD)/$1/cts.odb FORCE
	$$(call update_stamp,$$@,version=$(FLOW_VERSION),$(BUILD)/$1/cts.odb $$(SDC_$1) $(FLOW_COMMON) $(call FLOW_BLOCK,$1) $(call ROUTE_SCRIPTS,$1) $(FLOW_INHERITED_$1) $(FLOW_VIEW_FILES_$1))

$(BUILD)/$1/route.odb: $(BUILD)/$1/route.stamp
	$$(call flow_run,$1,route,route,,$(ROUTE_THREADS_$1))
	cat $(BUILD)/$1/reports/route_summary.rpt

$(BUILD)/$1/finish.stamp: $(BUILD)/$1/route.odb $(FINISH_BLOCK_GDS_$1) FORCE
	$$(call update_stamp,$$@,version=$(FLOW_VERSION),$(BUILD)/$1/route.odb $(FLOW_COMMON) $(call FLOW_BLOCK,$1) $(FINISH_SCRIPTS) $(FLOW_INHERITED_$1) $(FINISH_BLOCK_GDS_$1) $(FLOW_VIEW_FILES_$1))

$(BUILD)/$1/final.odb: $(BUILD)/$1/finish.stamp
	$$(call flow_run,$1,finish,finish,KLAYOUT=$(KLAYOUT) BLOCK_GDS="$(FINISH_BLOCK_GDS_$1)")
	$$(call flow_picture,$1,final)
	cat $(BUILD)/$1/reports/finish_summary.rpt

$(BUILD)/$1/final.gds: $(BUILD)/$1/final.odb

cts-$1: $(BUILD)/$1/cts.odb
route-$1: $(BUILD)/$1/route.odb
finish-$1: $(BUILD)/$1/final.odb

.PHONY: cts-$1 route-$1 finish-$1
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_route_rules,$(level))))

# Draw a level's final layout again and copy it into the documents
# Arguments: level, highlight kind, further environment
define flow_picture_rules
pictures-$1$(if $2,-$2): $(BUILD)/$1/final.odb
	$$(call flow_picture,$1,final,$2,$3)
	mkdir -p doc/images
	cp $(BUILD)/$1/reports/final$(if $2,_$2).png doc/images/$1_$(or $2,final).png

pictures: pictures-$1$(if $2,-$2)

.PHONY: pictures-$1$(if $2,-$2)
endef

# Every level's layout, and the 1 GHz grade's SLVT cells
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_picture_rules,$(level))))
$(eval $(call flow_picture_rules,cab_part_1g,slvt))
$(eval $(call flow_picture_rules,cab_top_1g,slvt))

.PHONY: pictures

# The top's chain check reads the partition's
check-scan-cab_top: check-scan-cab_part
check-scan-cab_top_1g: check-scan-cab_part_1g

# Failure runs of the floorplan and chain checks
# Each case in tests/cases edits the placed top in memory so that it breaks
# one rule, and the check must fail on that rule.
LAYOUT_FAULT_DIR = $(BUILD)/cab_top/faults
FLOORPLAN_FAULTS = turned_partition wide_channel
FLOORPLAN_FAULT_EXPECT_turned_partition = FAIL macro_orientation: u_part2
FLOORPLAN_FAULT_EXPECT_wide_channel = FAIL channel: channel between u_part0 and u_part1
SCAN_FAULTS = crossed_channels
SCAN_FAULT_EXPECT_crossed_channels = FAIL segment 0,0 reaches scan_out\[1\] through

# Run one check on the top with one case, which must fail for its reason
# Arguments: check (floorplan or scan), case, expected line
define layout_fault_run
	@mkdir -p $(LAYOUT_FAULT_DIR)
	@echo "check_$1: the top with tests/cases/check_$1_$2.tcl"
	@if LEVEL=cab_top BUILD_DIR=$(BUILD)/cab_top STAGE=place PLATFORM_DIR=$(PLATFORM_DIR) \
	  LAYOUT_EDIT=tests/cases/check_$1_$2.tcl SCAN_REPORT=$(LAYOUT_FAULT_DIR)/check_scan_$2.rpt \
	  $(OPENROAD) -no_init -threads $(PNR_THREADS) -exit scripts/check_$1.tcl > $(LAYOUT_FAULT_DIR)/$1_$2.log 2>&1; then \
	  echo "check_$1: the check passed tests/cases/check_$1_$2.tcl"; exit 1; \
	fi
	@grep -q "^check_$1: $3" $(LAYOUT_FAULT_DIR)/$1_$2.log || \
	  { tail -5 $(LAYOUT_FAULT_DIR)/$1_$2.log; echo "check_$1: the check did not fail on $2"; exit 1; }
	@echo "check_$1: failed on $2 as it must: $$(grep -m 1 '^check_$1: $3' $(LAYOUT_FAULT_DIR)/$1_$2.log)"

endef

check-floorplan-fault: $(BUILD)/cab_top/place.odb
	$(foreach case,$(FLOORPLAN_FAULTS),$(call layout_fault_run,floorplan,$(case),$(FLOORPLAN_FAULT_EXPECT_$(case))))
	@echo "check_floorplan: the check failed on every case"

check-scan-fault: $(BUILD)/cab_top/place.odb check-scan-cab_part
	$(foreach case,$(SCAN_FAULTS),$(call layout_fault_run,scan,$(case),$(SCAN_FAULT_EXPECT_$(case))))
	@echo "check_scan: the check failed on every case"

.PHONY: check-floorplan-fault check-scan-fault

# Copy the generated scan description into the documents
# The top writes both files, the partition's chains with its own segments.
scan-doc: $(BUILD)/cab_part/place.odb $(BUILD)/cab_top/place.odb
	mkdir -p doc/scan
	cp $(BUILD)/cab_top/scan/*.txt doc/scan/

.PHONY: scan-doc
