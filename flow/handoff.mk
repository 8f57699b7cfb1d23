# Hand-off views

# Releases
# 1.0 is the signed-off top and 1.1 the top after the republish ECO. Both
# carry the released partition. Release 1.3 hands off two tops of the
# 1 GHz grade, which carry spare cells, with the grade's partition: its
# base (1.3-base) and its metal-only change (1.3-change), each in a folder
# of its own. Release 1.3's base replaced release 1.2's layout, so
# release 1.2's hand-off builds only from its release commit, cde10da.
# Each release's make runs with the own checks pointed at its top
# (TOP_LEVEL), so that it carries that top's IR results, and takes its
# level folders, constraints and scan description from the variables
# below.
HANDOFF_RELEASES = 1.0 1.1 1.3-base 1.3-change
HANDOFF_TOP_LEVEL_1.0 = cab_top
HANDOFF_TOP_LEVEL_1.1 = cab_top_eco
HANDOFF_TOP_LEVEL_1.3-base = cab_top_1g
HANDOFF_TOP_LEVEL_1.3-change = cab_top_1g_eco
HANDOFF_TITLE_1.0 = 1.0
HANDOFF_TITLE_1.1 = 1.1
HANDOFF_TITLE_1.3-base = 1.3, base top
HANDOFF_TITLE_1.3-change = 1.3, changed top
HANDOFF_DIR_1.0 ?= $(BUILD)/handoff
HANDOFF_DIR_1.1 ?= $(BUILD)/handoff-1.1
HANDOFF_DIR_1.3-base ?= $(BUILD)/handoff-1.3/base
HANDOFF_DIR_1.3-change ?= $(BUILD)/handoff-1.3/change
HANDOFF_WORK_1.0 ?= $(HANDOFF_DIR_1.0)_work
HANDOFF_WORK_1.1 ?= $(HANDOFF_DIR_1.1)_work
HANDOFF_WORK_1.3-base ?= $(BUILD)/handoff-1.3_work/base
HANDOFF_WORK_1.3-change ?= $(BUILD)/handoff-1.3_work/change
HANDOFF_PART_1.0 ?= $(BUILD)/cab_part
HANDOFF_PART_1.1 ?= $(BUILD)/cab_part
HANDOFF_PART_1.3-base ?= $(BUILD)/cab_part_1g
HANDOFF_PART_1.3-change ?= $(BUILD)/cab_part_1g
HANDOFF_TOP_1.0 ?= $(BUILD)/cab_top
HANDOFF_TOP_1.1 ?= $(or $(TOP_DIR_cab_top_eco),$(BUILD)/cab_top_eco)
HANDOFF_TOP_1.3-base ?= $(or $(TOP_DIR_cab_top_1g),$(BUILD)/cab_top_1g)
HANDOFF_TOP_1.3-change ?= $(or $(TOP_DIR_cab_top_1g_eco),$(BUILD)/cab_top_1g_eco)
HANDOFF_TOP_SDC_1.0 ?= $(SDC_cab_top)
HANDOFF_TOP_SDC_1.1 ?= $(SDC_cab_top)
HANDOFF_TOP_SDC_1.3-base ?= $(SDC_cab_top_1g)
HANDOFF_TOP_SDC_1.3-change ?= $(SDC_cab_top_1g_eco)
HANDOFF_SCAN_1.0 ?= doc/scan
HANDOFF_SCAN_1.1 ?= $(or $(TOP_SCAN_DOC_cab_top_eco),$(HANDOFF_TOP_1.1)/scan)
HANDOFF_SCAN_1.3-base ?= $(or $(TOP_SCAN_DOC_cab_top_1g),doc/scan-1.3)
HANDOFF_SCAN_1.3-change ?= $(or $(TOP_SCAN_DOC_cab_top_1g_eco),doc/scan-1.3)
# Title line of each release's top description: the ECO's finish stage
# (flow/eco.mk) names the ECO's chain extension in it. The metal-only
# change keeps the base's chains and description.
HANDOFF_SCAN_TITLE_1.0 =
HANDOFF_SCAN_TITLE_1.1 = sed -i '1s\#stitched at the first placement of cab_top\#stitched at the first placement of cab_top and flow/cab_top_eco/connect.tcl extended with the flops of the ECO\#'
HANDOFF_SCAN_TITLE_1.3-base =
HANDOFF_SCAN_TITLE_1.3-change =
HANDOFF_IR_1.0 ?= $(IR_DIR)
HANDOFF_IR_1.1 ?= $(IR_DIR)
HANDOFF_IR_1.3-base ?= $(IR_DIR)
HANDOFF_IR_1.3-change ?= $(IR_DIR)
HANDOFF_IR_RUN_1.0 ?= ir-drop
HANDOFF_IR_RUN_1.1 ?= ir-drop
HANDOFF_IR_RUN_1.3-base ?= ir-drop
HANDOFF_IR_RUN_1.3-change ?= ir-drop

# Files that the layouts and views of the older releases read, and the
# commit of the release run that last built them. The lists follow the
# inputs of the stage stamps (synthesis, flow/flow.mk, eco/eco.mk,
# flow/eco.mk) and of the rules below, with the IR drop check and the
# workload that it runs. Files that only the 1 GHz grade reads are left
# out. So is the Makefile, because the stamps hold its settings rather
# than the file and it changes with every release: after changing a
# level's sources or synthesis settings there, run make handoff-1.0 and
# make handoff-1.1.
handoff_level_files = flow/$1 $(SDC_$1) $(call FLOORPLAN_SCRIPTS,$1) $(call CTS_SCRIPTS,$1) $(call ROUTE_SCRIPTS,$1)
HANDOFF_SHARED_FILES = rtl constraints tools scripts/count_cells.py $(FLOW_COMMON) $(PLACE_SCRIPTS) flow/views.tcl \
  $(FINISH_SCRIPTS) $(call handoff_level_files,cab_part) $(call handoff_level_files,cab_top) \
  flow/handoff.mk $(wildcard flow/handoff_* scripts/handoff_*) scripts/unannotated_drivers.tcl scripts/check_scan.tcl \
  scripts/ir_drop.mk scripts/ir_drop.tcl scripts/activity.py scripts/bump_sources.py design.json model sim \
  tb/cab_tb.sv tb/activity
HANDOFF_FILES_1.0 = $(HANDOFF_SHARED_FILES) $(HANDOFF_SCAN_1.0) $(TOP_CONFIG_cab_top)
HANDOFF_FILES_1.1 = $(HANDOFF_SHARED_FILES) flow/eco.mk flow/cab_top_eco eco/eco.mk $(ECO_PATCHES) $(ECO_COPIED) \
  $(HANDOFF_SCAN_1.1) $(TOP_CONFIG_cab_top_eco)
HANDOFF_BUILT_AT_1.0 = cde10da
HANDOFF_BUILT_AT_1.1 = cde10da

# The release that the rules below build, in a make of its own
HANDOFF_RELEASE ?= 1.0
HANDOFF_DIR = $(HANDOFF_DIR_$(HANDOFF_RELEASE))
HANDOFF_WORK = $(HANDOFF_WORK_$(HANDOFF_RELEASE))
HANDOFF_FOLDER_cab_part = $(HANDOFF_PART_$(HANDOFF_RELEASE))
HANDOFF_FOLDER_cab_top = $(HANDOFF_TOP_$(HANDOFF_RELEASE))
HANDOFF_SDC_cab_part = $(SDC_cab_part)
HANDOFF_SDC_cab_top = $(HANDOFF_TOP_SDC_$(HANDOFF_RELEASE))
HANDOFF_SCAN = $(HANDOFF_SCAN_$(HANDOFF_RELEASE))
HANDOFF_IR = $(HANDOFF_IR_$(HANDOFF_RELEASE))
HANDOFF_IR_RUN = $(HANDOFF_IR_RUN_$(HANDOFF_RELEASE))

# Flow levels whose settings the sessions read, and the core period, from
# the settings of the release's top in the Makefile. A top without a
# period of its own runs at the constraints' 1176 ps, and only a period of
# its own is named to the constraints.
HANDOFF_TOP_LEVEL = $(HANDOFF_TOP_LEVEL_$(HANDOFF_RELEASE))
HANDOFF_FLOW_cab_part = $(PART_LEVEL_$(HANDOFF_TOP_LEVEL))
HANDOFF_FLOW_cab_top = $(TOP_FLOW_LEVEL_$(HANDOFF_TOP_LEVEL))
HANDOFF_PERIOD_PS = $(or $(TOP_PERIOD_PS_$(HANDOFF_TOP_LEVEL)),1176)
HANDOFF_SDC_SETTINGS = $(addprefix CORE_PERIOD_PS=,$(TOP_PERIOD_PS_$(HANDOFF_TOP_LEVEL)))

HANDOFF_LEVELS = cab_part cab_top
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift capture
HANDOFF_THREADS ?= 4
HANDOFF_INPUTS = $(HANDOFF_WORK)/inputs.tsv
HANDOFF_LAYOUTS = $(HANDOFF_FOLDER_cab_part)/final.odb $(HANDOFF_FOLDER_cab_top)/final.odb
HANDOFF_PART_VIEWS = $(HANDOFF_FOLDER_cab_part)/views
SIGNOFF_SDC_HELPER ?= /opt/signoff/sdc.tcl
PYTHON ?= python3

# Flow corner of each kit corner
HANDOFF_CORNER_SS = slow
HANDOFF_CORNER_TT = typical
HANDOFF_CORNER_FF = fast

# The IR drop run's results, which the hand-off carries
HANDOFF_IR_FILES = summary.txt ir_drop.csv drop_map_cab_part.png drop_map_cab_top.png

.PHONY: handoff handoff-release handoff-1.3 $(addprefix handoff-,$(HANDOFF_RELEASES)) \
  $(addprefix handoff-if-changed-,$(HANDOFF_RELEASES))

# Build each release in a make of its own, so that one set of rules serves
# every release's level folders
$(addprefix handoff-,$(HANDOFF_RELEASES)): handoff-%:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory HANDOFF_RELEASE=$* TOP_LEVEL=$(HANDOFF_TOP_LEVEL_$*) handoff-release && \
	  echo "handoff $*: built in $$(( $$(date +%s) - start )) s"

# Both tops of release 1.3, the base first
handoff-1.3:
	$(MAKE) --no-print-directory handoff-1.3-base
	$(MAKE) --no-print-directory handoff-1.3-change

# Build a release that a release run built before only if a file of its
# list differs from that run's commit, in the working tree or as a new
# file. A commit that git does not know, or a git that fails, counts as a
# change.
$(addprefix handoff-if-changed-,$(HANDOFF_RELEASES)): handoff-if-changed-%:
	@files="$(sort $(HANDOFF_FILES_$*))"; commit="$(HANDOFF_BUILT_AT_$*)"; \
	if [ -z "$$commit" ]; then \
	  echo "handoff $*: built, as no earlier release run built it"; \
	elif ! git rev-parse --quiet --verify "$$commit^{commit}" > /dev/null; then \
	  echo "handoff $*: built, as git does not know commit $$commit"; \
	elif ! changed=$$(git diff --name-only $$commit -- $$files && git ls-files --others --exclude-standard -- $$files); then \
	  echo "handoff $*: built, as git cannot compare its files with commit $$commit"; \
	elif [ -n "$$changed" ]; then \
	  echo "handoff $*: built, as files that it reads changed since $$commit:"; \
	  echo "$$changed" | sed 's/^/  /'; \
	else \
	  echo "handoff $*: not built, as no file that it reads changed since $$commit"; \
	  exit 0; \
	fi; \
	$(MAKE) --no-print-directory handoff-$*

# Release run
# make handoff runs two chains of hand-offs, side by side under make -j2:
# the 1 GHz grade's (1.3-base, then 1.3-change, which is made from the
# base's routed database) and the 850 MHz product's (1.0, then 1.1, each
# only where its files changed). Within a chain the hand-offs run one
# after the other, because each make brings the same partition's stage
# stamps up to date, and in the grade the base top's as well. The chains
# share no stamp. Without -j the grade's chain runs first.
HANDOFF_AFTER_1.1 = 1.0
HANDOFF_AFTER_1.3-change = 1.3-base

handoff: handoff-if-changed-1.3-change handoff-if-changed-1.1

$(foreach release,$(HANDOFF_RELEASES),$(eval handoff-if-changed-$(release): \
  $(addprefix handoff-if-changed-,$(HANDOFF_AFTER_$(release)))))

# Run one session in OpenROAD, or in the timer given, showing its progress
# lines, and stop on a name that matches nothing. The session reads the
# settings of the level's flow level and the release's period.
# Arguments: level, script, log, further environment, program
define handoff_session
	@mkdir -p $(dir $3)
	@echo "handoff $(HANDOFF_RELEASE): $2 for $1, log $3"
	@( set -o pipefail; LEVEL=$(HANDOFF_FLOW_$1) BUILD_DIR=$(HANDOFF_FOLDER_$1) PLATFORM_DIR=$(PLATFORM_DIR) \
	  HANDOFF_INPUTS=$(HANDOFF_INPUTS) SIGNOFF_SDC_HELPER=$(SIGNOFF_SDC_HELPER) HANDOFF_PERIOD_PS=$(HANDOFF_PERIOD_PS) \
	  $(HANDOFF_SDC_SETTINGS) $4 \
	  $(or $5,$(OPENROAD)) -no_init -threads $(HANDOFF_THREADS) -exit $2 2>&1 | tee $3 | { grep --line-buffered "^handoff:" || true; } ) || \
	  { tail -20 $3; echo "handoff: $2 for $1 FAILED"; exit 1; }
	@! grep -E "not found|does nothing|no valid objects" $3 || \
	  { echo "handoff: $3 names something that the design does not hold"; exit 1; }
endef

# Choose each level's parasitics and write copies that OpenROAD reads.
# The list is rewritten only when the choice or the files change.
$(HANDOFF_INPUTS): $(HANDOFF_LAYOUTS) flow/handoff_inputs.py FORCE
	@mkdir -p $(HANDOFF_WORK)
	@$(PYTHON) flow/handoff_inputs.py --work $(HANDOFF_WORK) \
	  $(foreach level,$(HANDOFF_LEVELS),--level $(level) $(HANDOFF_FOLDER_$(level)) \
	    $(SIGNOFF_OUT)/$(notdir $(HANDOFF_FOLDER_$(level))))

# Layouts, with the partition's merge into the top checked
$(foreach level,$(HANDOFF_LEVELS),$(eval $(HANDOFF_DIR)/gds/$(level).gds: $(HANDOFF_FOLDER_$(level))/final.gds ; \
  @mkdir -p $$(dir $$@) && cp $$< $$@))

$(HANDOFF_WORK)/gds.txt: $(HANDOFF_DIR)/gds/cab_part.gds $(HANDOFF_DIR)/gds/cab_top.gds flow/handoff_gds.py
	@mkdir -p $(dir $@)
	$(KLAYOUT) -zz -rd part_gds=$(HANDOFF_DIR)/gds/cab_part.gds -rd top_gds=$(HANDOFF_DIR)/gds/cab_top.gds \
	  -rd part=cab_part -rd top=cab_top -rd placements=4 -rd report=$@ -r flow/handoff_gds.py

# Abstracts: the partition's from its views, the top's from its final DEF
$(HANDOFF_DIR)/lef/cab_part.lef: $(HANDOFF_PART_VIEWS)/cab_part.lef
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/lef/cab_top.lef: $(HANDOFF_LAYOUTS) $(HANDOFF_PART_VIEWS)/cab_part.lef flow/handoff_abstract.tcl
	@mkdir -p $(dir $@)
	$(call handoff_session,cab_top,flow/handoff_abstract.tcl,$(HANDOFF_WORK)/logs/abstract.log,HANDOFF_LEF=$@)

# Timing models: the partition's views, and the top's of each mode and
# corner, one a session, from its constraints without driving cells and
# loads. The model writer counts a driver on the clock pin and the loads on
# the outputs into every arc, and the timer that reads the model adds its
# own. The edges that the drivers make come from the constraint sessions.
$(HANDOFF_DIR)/lib/cab_part_%.lib: $(HANDOFF_PART_VIEWS)/cab_part.lef
	@mkdir -p $(dir $@)
	cp $(HANDOFF_PART_VIEWS)/cab_part_$*.lib $@

$(HANDOFF_WORK)/cab_top_views.sdc: $(HANDOFF_SDC_cab_top)
	@mkdir -p $(dir $@)
	grep -v -E '^\s*(set_driving_cell|set_load)\s' $< > $@

# Arguments: mode
define handoff_model_rules
$(HANDOFF_DIR)/lib/cab_top_$1_%.lib: $(HANDOFF_WORK)/sdc/cab_top_$1_%.figures $(HANDOFF_WORK)/cab_top_views.sdc \
  flow/handoff_model.tcl flow/handoff_design.tcl scripts/handoff_ports.tcl scripts/unannotated_drivers.tcl \
  flow/handoff_liberty.py
	@mkdir -p $$(dir $$@) $(HANDOFF_WORK)/models
	$$(call handoff_session,cab_top,flow/handoff_model.tcl,$(HANDOFF_WORK)/logs/model_$1_$$*.log,\
	  CORNER=$$(HANDOFF_CORNER_$$*) SIGNOFF_MODE=$1 HANDOFF_SDC=$(HANDOFF_WORK)/cab_top_views.sdc \
	  HANDOFF_SLEWS=$(HANDOFF_WORK)/sdc/cab_top_$1_$$*.slews HANDOFF_MODEL=$(HANDOFF_WORK)/models/cab_top_$1_$$*.lib \
	  HANDOFF_EARLY=$(HANDOFF_WORK)/models/cab_top_$1_$$*_early.tsv \
	  HANDOFF_CHECKS=$(HANDOFF_WORK)/models/cab_top_$1_$$*_checks.tsv)
	$(PYTHON) flow/handoff_liberty.py --model $(HANDOFF_WORK)/models/cab_top_$1_$$*.lib \
	  --early $(HANDOFF_WORK)/models/cab_top_$1_$$*_early.tsv --checks $(HANDOFF_WORK)/models/cab_top_$1_$$*_checks.tsv \
	  --out $$@ --level cab_top --corner $$* --mode $1 --source $(HANDOFF_SDC_cab_top) \
	  $$(addprefix --setting ,$$(HANDOFF_SDC_SETTINGS))

endef

$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_model_rules,$(mode))))

# Netlists and parasitics
$(foreach level,$(HANDOFF_LEVELS),$(eval $(HANDOFF_DIR)/netlist/$(level).v: $(HANDOFF_FOLDER_$(level))/final.v \
  $(HANDOFF_LAYOUTS) ; @mkdir -p $$(dir $$@) && cp $$< $$@))

$(HANDOFF_WORK)/spef.txt: $(HANDOFF_INPUTS)
	rm -rf $(HANDOFF_DIR)/spef
	mkdir -p $(HANDOFF_DIR)/spef
	grep -v '^#' $< | tail -n +2 | cut -f 3,5 | sort -u | while read -r source name; do \
	  echo "handoff: $$source -> spef/$$name"; cp $$source $(HANDOFF_DIR)/spef/$$name || exit 1; \
	done
	grep -v '^#' $< | tail -n +2 | cut -f 1,2,5,7 > $@

# Constraints of one level and mode, written from the signed-off SDC at SS
# and read back at each corner, which gives the arrivals that the port
# budgets count from and the edges that the driving cells make; the file in
# the hand-off is read once more at SS and must time as the signed-off SDC
# did
# Arguments: level, mode
define handoff_sdc_rules
$(HANDOFF_WORK)/sdc/$1_$2_SS.figures: $(HANDOFF_INPUTS) $(HANDOFF_SDC_$1) flow/handoff_sdc.tcl flow/handoff_design.tcl \
  scripts/unannotated_drivers.tcl
	@mkdir -p $$(dir $$@)
	$$(call handoff_session,$1,flow/handoff_sdc.tcl,$(HANDOFF_WORK)/logs/sdc_$1_$2_SS.log,\
	  CORNER=slow SIGNOFF_MODE=$2 HANDOFF_SDC=$(HANDOFF_SDC_$1) HANDOFF_SDC_OUT=$(HANDOFF_WORK)/sdc/$1_$2.sdc \
	  HANDOFF_FIGURES=$$@ HANDOFF_SLEWS=$$(basename $$@).slews)

$(HANDOFF_WORK)/sdc/$1_$2_TT.figures $(HANDOFF_WORK)/sdc/$1_$2_FF.figures: \
  $(HANDOFF_WORK)/sdc/$1_$2_%.figures: $(HANDOFF_WORK)/sdc/$1_$2_SS.figures
	$$(call handoff_session,$1,flow/handoff_sdc.tcl,$(HANDOFF_WORK)/logs/sdc_$1_$2_$$*.log,\
	  CORNER=$$(HANDOFF_CORNER_$$*) SIGNOFF_MODE=$2 HANDOFF_SDC=$(HANDOFF_WORK)/sdc/$1_$2.sdc HANDOFF_FIGURES=$$@ \
	  HANDOFF_SLEWS=$$(basename $$@).slews)

$(HANDOFF_DIR)/sdc/$1_$2.sdc: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/sdc/$1_$2_$(corner).figures) \
  flow/handoff_constraints.py
	@mkdir -p $$(dir $$@)
	$(PYTHON) flow/handoff_constraints.py write --level $1 --mode $2 --source $(HANDOFF_SDC_$1) \
	  --body $(HANDOFF_WORK)/sdc/$1_$2.sdc --figures $$(filter %.figures,$$^) --out $$@ \
	  $$(addprefix --setting ,$$(HANDOFF_SDC_SETTINGS))

$(HANDOFF_WORK)/sdc/$1_$2_check.figures: $(HANDOFF_DIR)/sdc/$1_$2.sdc
	$$(call handoff_session,$1,flow/handoff_sdc.tcl,$(HANDOFF_WORK)/logs/sdc_$1_$2_check.log,\
	  CORNER=slow SIGNOFF_MODE=$2 HANDOFF_SDC=$$< HANDOFF_FIGURES=$$@.new)
	$(PYTHON) flow/handoff_constraints.py check --expected $(HANDOFF_WORK)/sdc/$1_$2_SS.figures --actual $$@.new
	mv $$@.new $$@

endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rules,$(level),$(mode)))))

# Scan description of the release, held to the final layouts. The chain
# check traces each layout's chains in the order of its chain list, the
# description is made again from those lists, and the files handed over
# must equal it. The top's check reads the partition's chain lengths from
# the partition's own chain check, which runs first.
$(HANDOFF_WORK)/scan.txt: $(HANDOFF_LAYOUTS) $(wildcard $(HANDOFF_SCAN)/*.txt) scripts/check_scan.tcl \
  scripts/scan_description.tcl | check-scan-$(HANDOFF_FLOW_cab_part)
	@mkdir -p $(HANDOFF_WORK)/logs $(HANDOFF_WORK)/levels
	@rm -f $@ $@.new
	@for level in $(HANDOFF_LEVELS); do \
	  case $$level in \
	    cab_part) folder=$(HANDOFF_FOLDER_cab_part); flow_level=$(HANDOFF_FLOW_cab_part);; \
	    cab_top) folder=$(HANDOFF_FOLDER_cab_top); flow_level=$(HANDOFF_FLOW_cab_top);; \
	  esac; \
	  log=$(HANDOFF_WORK)/logs/check_scan_$$level.log; \
	  echo "handoff $(HANDOFF_RELEASE): chains of the final $$level in $$folder, log $$log"; \
	  LEVEL=$$flow_level BUILD_DIR=$$folder STAGE=final PLATFORM_DIR=$(PLATFORM_DIR) \
	    SCAN_REPORT=$(HANDOFF_WORK)/check_scan_$$level.rpt \
	    $(OPENROAD) -no_init -threads $(HANDOFF_THREADS) -exit scripts/check_scan.tcl > $$log 2>&1 || \
	    { tail -20 $$log; echo "handoff: the chains of the final $$level fail their check"; exit 1; }; \
	  grep "^check_scan: $$flow_level passed" $$log >> $@.new || { echo "handoff: no verdict in $$log"; exit 1; }; \
	  ln -sfn $$(realpath $$folder) $(HANDOFF_WORK)/levels/$$level; \
	done
	rm -rf $(HANDOFF_WORK)/scan $(HANDOFF_DIR)/scan
	$(HANDOFF_SDC_SETTINGS) tclsh scripts/scan_description.tcl $(HANDOFF_WORK)/levels $(HANDOFF_WORK)/scan
	$(if $(HANDOFF_SCAN_TITLE_$(HANDOFF_RELEASE)),$(HANDOFF_SCAN_TITLE_$(HANDOFF_RELEASE)) $(HANDOFF_WORK)/scan/cab_top_segments.txt)
	@test -n "$(wildcard $(HANDOFF_SCAN)/*.txt)" || { echo "handoff: FAIL $(HANDOFF_SCAN) holds no scan description"; exit 1; }
	mkdir -p $(HANDOFF_DIR)/scan
	cp $(HANDOFF_SCAN)/*.txt $(HANDOFF_DIR)/scan/
	@for file in $(HANDOFF_WORK)/scan/*.txt $(HANDOFF_DIR)/scan/*.txt; do \
	  name=$$(basename $$file); \
	  cmp -s $(HANDOFF_WORK)/scan/$$name $(HANDOFF_DIR)/scan/$$name || \
	    { echo "handoff: FAIL $(HANDOFF_SCAN)/$$name does not describe the chains of the final layouts"; exit 1; }; \
	done
	@for file in $(HANDOFF_DIR)/scan/*.txt; do \
	  echo "$(HANDOFF_SCAN)/$$(basename $$file) describes the chains of the final layouts"; \
	done | sort -u >> $@.new
	@mv $@.new $@
	@sed 's/^/handoff: /' $@

# IR drop results of the release's layouts. Results older than a layout's
# DEF were computed on an earlier layout in the same folder.
$(HANDOFF_WORK)/ir.txt: $(HANDOFF_IR_RUN) FORCE
	rm -rf $(HANDOFF_DIR)/ir
	mkdir -p $(HANDOFF_DIR)/ir $(HANDOFF_WORK)
	@for file in $(HANDOFF_IR_FILES); do \
	  test -f $(HANDOFF_IR)/$$file || { echo "handoff: FAIL $(HANDOFF_IR) holds no $$file"; exit 1; }; \
	done
	@for pair in cab_part:$(HANDOFF_FOLDER_cab_part) cab_top:$(HANDOFF_FOLDER_cab_top); do \
	  named=$$(sed -n "s/^$${pair%%:*}: \(.*\) of .*/\1/p" $(HANDOFF_IR)/summary.txt); \
	  test -n "$$named" && test "$$(realpath -m $$named)" = "$$(realpath -m $${pair#*:}/final.def)" || \
	    { echo "handoff: FAIL $(HANDOFF_IR) is of $${named:-no layout}, not $${pair#*:}/final.def"; exit 1; }; \
	  test $(HANDOFF_IR)/summary.txt -nt $${pair#*:}/final.def || \
	    { echo "handoff: FAIL $(HANDOFF_IR) is older than $${pair#*:}/final.def"; exit 1; }; \
	done
	cp $(addprefix $(HANDOFF_IR)/,$(HANDOFF_IR_FILES)) $(wildcard $(HANDOFF_IR)/drop_map_*.txt) $(HANDOFF_DIR)/ir/
	ls $(HANDOFF_DIR)/ir > $@

# Read each view back: the top's abstract and models in a small harness,
# each compared with flat timing of the same mode and corner, and each
# netlist with its parasitics
define handoff_compare_rules
$(HANDOFF_WORK)/flat/$1_%.txt: $(HANDOFF_INPUTS) $(HANDOFF_SDC_cab_top) scripts/handoff_flat.tcl scripts/handoff_ports.tcl \
  scripts/unannotated_drivers.tcl
	@mkdir -p $$(dir $$@)
	$$(call handoff_session,cab_top,scripts/handoff_flat.tcl,$(HANDOFF_WORK)/logs/flat_$1_$$*.log,\
	  HANDOFF_CORNER=$$* SIGNOFF_MODE=$1 HANDOFF_SDC=$(HANDOFF_SDC_cab_top) \
	  HANDOFF_TOP_NETLIST=$(HANDOFF_FOLDER_cab_top)/final.v HANDOFF_PART_NETLIST=$(HANDOFF_FOLDER_cab_part)/final.v \
	  HANDOFF_REPORT=$$@,$(STA))

$(HANDOFF_WORK)/harness_$1_%.txt: $(HANDOFF_DIR)/lef/cab_part.lef $(HANDOFF_DIR)/lef/cab_top.lef \
  $(HANDOFF_DIR)/lib/cab_part_%.lib $(HANDOFF_DIR)/lib/cab_top_$1_%.lib scripts/handoff_harness.tcl scripts/handoff_ports.tcl
	$$(call handoff_session,cab_top,scripts/handoff_harness.tcl,$(HANDOFF_WORK)/logs/harness_$1_$$*.log,\
	  HANDOFF_CORNER=$$* HANDOFF_MODE=$1 HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_REPORT=$$@)

$(HANDOFF_WORK)/compare_$1_%.txt: $(HANDOFF_WORK)/harness_$1_%.txt $(HANDOFF_WORK)/flat/$1_%.txt flow/handoff_compare.py
	$(PYTHON) flow/handoff_compare.py --model $$< --flat $(HANDOFF_WORK)/flat/$1_$$*.txt --mode $1 --corner $$* --out $$@

endef

$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_compare_rules,$(mode))))

# Keep the figures that each comparison was made from
.SECONDARY: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_WORK)/flat/$(mode)_$(corner).txt $(HANDOFF_WORK)/harness_$(mode)_$(corner).txt))

$(HANDOFF_WORK)/netlist_%.txt: $(HANDOFF_DIR)/netlist/%.v $(HANDOFF_WORK)/spef.txt $(HANDOFF_DIR)/lib/cab_part_SS.lib \
  scripts/handoff_netlist.tcl scripts/unannotated_drivers.tcl
	$(call handoff_session,$*,scripts/handoff_netlist.tcl,$(HANDOFF_WORK)/logs/netlist_$*.log,\
	  HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SPEF_LIST=$(HANDOFF_WORK)/spef.txt HANDOFF_REPORT=$@,$(STA))

# Every view of the hand-off, and the checks that read them back
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/,gds/cab_part.gds gds/cab_top.gds lef/cab_part.lef lef/cab_top.lef \
  $(foreach corner,$(HANDOFF_CORNERS),lib/cab_part_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),lib/cab_top_$(mode)_$(corner).lib)) \
  netlist/cab_part.v netlist/cab_top.v \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),sdc/$(level)_$(mode).sdc)))
HANDOFF_CHECKS = $(addprefix $(HANDOFF_WORK)/,gds.txt spef.txt scan.txt ir.txt \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),compare_$(mode)_$(corner).txt)) \
  $(foreach level,$(HANDOFF_LEVELS),netlist_$(level).txt) \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),sdc/$(level)_$(mode)_check.figures)))

# Manifest and notes, written last
handoff-release: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS) flow/handoff_manifest.py
	$(PYTHON) flow/handoff_manifest.py --release "$(HANDOFF_TITLE_$(HANDOFF_RELEASE))" --handoff $(HANDOFF_DIR) --work $(HANDOFF_WORK) \
	  --part $(HANDOFF_FOLDER_cab_part) --top $(HANDOFF_FOLDER_cab_top) --scan $(HANDOFF_SCAN) --ir $(HANDOFF_IR) \
	  --part-level $(HANDOFF_FLOW_cab_part) --period-ps $(HANDOFF_PERIOD_PS)
	@cat $(HANDOFF_WORK)/comparison.txt
	@echo "handoff $(HANDOFF_RELEASE): $(HANDOFF_DIR) holds every view, listed in $(HANDOFF_DIR)/MANIFEST.txt"
