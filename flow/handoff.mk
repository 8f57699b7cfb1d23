# Hand-off views

HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_WORK = $(BUILD)/handoff_work
HANDOFF_LEVELS = cab_part cab_top
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift capture
HANDOFF_THREADS ?= 4
HANDOFF_INPUTS = $(HANDOFF_WORK)/inputs.tsv
HANDOFF_LAYOUTS = $(BUILD)/cab_part/final.odb $(BUILD)/cab_top/final.odb
HANDOFF_PART_VIEWS = $(BUILD)/cab_part/views
SIGNOFF_SDC_HELPER ?= /opt/signoff/sdc.tcl
PYTHON ?= python3

# Flow corner of each kit corner
HANDOFF_CORNER_SS = slow
HANDOFF_CORNER_TT = typical
HANDOFF_CORNER_FF = fast

# The IR drop run's results, which the hand-off carries
HANDOFF_IR_FILES = summary.txt ir_drop.csv drop_map_cab_part.png drop_map_cab_top.png

# Flat timing that the top's model is compared with
HANDOFF_FLAT_CORNERS = SS FF
HANDOFF_FLAT_DIR = $(HANDOFF_WORK)/flattiming

.PHONY: handoff

# Run one session in OpenROAD, showing its progress lines, and stop on a
# name that matches nothing
# Arguments: level, script, log, further environment
define handoff_session
	@mkdir -p $(dir $3)
	@echo "handoff: $2 for $1, log $3"
	@( set -o pipefail; LEVEL=$1 BUILD_DIR=$(BUILD)/$1 PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_INPUTS=$(HANDOFF_INPUTS) \
	  SIGNOFF_SDC_HELPER=$(SIGNOFF_SDC_HELPER) $4 \
	  $(OPENROAD) -no_init -threads $(HANDOFF_THREADS) -exit $2 2>&1 | tee $3 | { grep --line-buffered "^handoff:" || true; } ) || \
	  { tail -20 $3; echo "handoff: $2 for $1 FAILED"; exit 1; }
	@! grep -E "not found|does nothing|no valid objects" $3 || \
	  { echo "handoff: $3 names something that the design does not hold"; exit 1; }
endef

# Choose each level's parasitics and write copies that OpenROAD reads.
# The list is rewritten only when the choice or the files change.
$(HANDOFF_INPUTS): $(HANDOFF_LAYOUTS) flow/handoff_inputs.py FORCE
	@mkdir -p $(HANDOFF_WORK)
	@$(PYTHON) flow/handoff_inputs.py --build $(BUILD) --signoff $(SIGNOFF_OUT) --work $(HANDOFF_WORK) \
	  --levels $(HANDOFF_LEVELS)

# Layouts, with the partition's merge into the top checked
$(HANDOFF_DIR)/gds/%.gds: $(BUILD)/%/final.gds
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_WORK)/gds.txt: $(HANDOFF_DIR)/gds/cab_part.gds $(HANDOFF_DIR)/gds/cab_top.gds flow/handoff_gds.py
	$(KLAYOUT) -zz -rd part_gds=$(HANDOFF_DIR)/gds/cab_part.gds -rd top_gds=$(HANDOFF_DIR)/gds/cab_top.gds \
	  -rd part=cab_part -rd top=cab_top -rd placements=4 -rd report=$@ -r flow/handoff_gds.py

# Abstracts: the partition's from its views, the top's from its final DEF
$(HANDOFF_DIR)/lef/cab_part.lef: $(HANDOFF_PART_VIEWS)/cab_part.lef
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/lef/cab_top.lef: $(HANDOFF_LAYOUTS) $(HANDOFF_PART_VIEWS)/cab_part.lef flow/handoff_abstract.tcl
	@mkdir -p $(dir $@)
	$(call handoff_session,cab_top,flow/handoff_abstract.tcl,$(HANDOFF_WORK)/logs/abstract.log,HANDOFF_LEF=$@)

# Timing models: the partition's views, and the top's in func, one corner a
# session, from its constraints without driving cells and loads. The model
# writer counts a driver on the clock pin and the loads on the outputs into
# every arc, and the timer that reads the model adds its own.
$(HANDOFF_DIR)/lib/cab_part_%.lib: $(HANDOFF_PART_VIEWS)/cab_part.lef
	@mkdir -p $(dir $@)
	cp $(HANDOFF_PART_VIEWS)/cab_part_$*.lib $@

$(HANDOFF_WORK)/cab_top_views.sdc: $(SDC_cab_top)
	@mkdir -p $(dir $@)
	grep -v -E '^\s*(set_driving_cell|set_load)\s' $< > $@

$(HANDOFF_DIR)/lib/cab_top_%.lib: $(HANDOFF_INPUTS) $(HANDOFF_WORK)/cab_top_views.sdc flow/handoff_model.tcl \
  flow/handoff_design.tcl scripts/unannotated_drivers.tcl flow/handoff_liberty.py
	@mkdir -p $(dir $@) $(HANDOFF_WORK)/models
	$(call handoff_session,cab_top,flow/handoff_model.tcl,$(HANDOFF_WORK)/logs/model_$*.log,\
	  CORNER=$(HANDOFF_CORNER_$*) SIGNOFF_MODE=func HANDOFF_SDC=$(HANDOFF_WORK)/cab_top_views.sdc \
	  HANDOFF_MODEL=$(HANDOFF_WORK)/models/cab_top_$*.lib HANDOFF_EARLY=$(HANDOFF_WORK)/models/cab_top_$*_early.tsv)
	$(PYTHON) flow/handoff_liberty.py --model $(HANDOFF_WORK)/models/cab_top_$*.lib \
	  --early $(HANDOFF_WORK)/models/cab_top_$*_early.tsv --out $@ --level cab_top --corner $* --mode func \
	  --source $(SDC_cab_top)

# Netlists and parasitics
$(HANDOFF_DIR)/netlist/%.v: $(BUILD)/%/final.v $(HANDOFF_LAYOUTS)
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_WORK)/spef.txt: $(HANDOFF_INPUTS)
	rm -rf $(HANDOFF_DIR)/spef
	mkdir -p $(HANDOFF_DIR)/spef
	grep -v '^#' $< | tail -n +2 | cut -f 3,5 | sort -u | while read -r source name; do \
	  echo "handoff: $$source -> spef/$$name"; cp $$source $(HANDOFF_DIR)/spef/$$name || exit 1; \
	done
	grep -v '^#' $< | tail -n +2 | cut -f 1,2,5,7 > $@

# Constraints of one level and mode, written from the signed-off SDC at SS
# and read back at each corner, which gives the arrivals that the port
# budgets count from; the file in the hand-off is read once more at SS and
# must time as the signed-off SDC did
# Arguments: level, mode
define handoff_sdc_rules
$(HANDOFF_WORK)/sdc/$1_$2_SS.figures: $(HANDOFF_INPUTS) $(SDC_$1) flow/handoff_sdc.tcl flow/handoff_design.tcl scripts/unannotated_drivers.tcl
	@mkdir -p $$(dir $$@)
	$$(call handoff_session,$1,flow/handoff_sdc.tcl,$(HANDOFF_WORK)/logs/sdc_$1_$2_SS.log,\
	  CORNER=slow SIGNOFF_MODE=$2 HANDOFF_SDC=$(SDC_$1) HANDOFF_SDC_OUT=$(HANDOFF_WORK)/sdc/$1_$2.sdc \
	  HANDOFF_FIGURES=$$@)

$(HANDOFF_WORK)/sdc/$1_$2_TT.figures $(HANDOFF_WORK)/sdc/$1_$2_FF.figures: \
  $(HANDOFF_WORK)/sdc/$1_$2_%.figures: $(HANDOFF_WORK)/sdc/$1_$2_SS.figures
	$$(call handoff_session,$1,flow/handoff_sdc.tcl,$(HANDOFF_WORK)/logs/sdc_$1_$2_$$*.log,\
	  CORNER=$$(HANDOFF_CORNER_$$*) SIGNOFF_MODE=$2 HANDOFF_SDC=$(HANDOFF_WORK)/sdc/$1_$2.sdc HANDOFF_FIGURES=$$@)

$(HANDOFF_DIR)/sdc/$1_$2.sdc: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/sdc/$1_$2_$(corner).figures) \
  flow/handoff_constraints.py
	@mkdir -p $$(dir $$@)
	$(PYTHON) flow/handoff_constraints.py write --level $1 --mode $2 --source $(SDC_$1) \
	  --body $(HANDOFF_WORK)/sdc/$1_$2.sdc --figures $$(filter %.figures,$$^) --out $$@

$(HANDOFF_WORK)/sdc/$1_$2_check.figures: $(HANDOFF_DIR)/sdc/$1_$2.sdc
	$$(call handoff_session,$1,flow/handoff_sdc.tcl,$(HANDOFF_WORK)/logs/sdc_$1_$2_check.log,\
	  CORNER=slow SIGNOFF_MODE=$2 HANDOFF_SDC=$$< HANDOFF_FIGURES=$$@.new)
	$(PYTHON) flow/handoff_constraints.py check --expected $(HANDOFF_WORK)/sdc/$1_$2_SS.figures --actual $$@.new
	mv $$@.new $$@

endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rules,$(level),$(mode)))))

# Scan description from the final layouts' chains. The chain check holds
# each final layout to the chain list that the description is made from.
$(HANDOFF_WORK)/scan.txt: $(HANDOFF_LAYOUTS) scripts/check_scan.tcl scripts/scan_description.tcl
	@mkdir -p $(HANDOFF_WORK)/logs
	@rm -f $@
	@for level in $(HANDOFF_LEVELS); do \
	  log=$(HANDOFF_WORK)/logs/check_scan_$$level.log; \
	  echo "handoff: chains of the final $$level, log $$log"; \
	  LEVEL=$$level BUILD_DIR=$(BUILD)/$$level STAGE=final PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(OPENROAD) -no_init -threads $(HANDOFF_THREADS) -exit scripts/check_scan.tcl > $$log 2>&1 || \
	    { tail -20 $$log; echo "handoff: the chains of the final $$level fail their check"; exit 1; }; \
	  grep "^check_scan: $$level passed" $$log >> $@.new || { echo "handoff: no verdict in $$log"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR)/scan
	tclsh scripts/scan_description.tcl $(BUILD) $(HANDOFF_DIR)/scan
	@for file in $(HANDOFF_DIR)/scan/*.txt; do \
	  if cmp -s $$file doc/scan/$$(basename $$file); then echo "doc/scan/$$(basename $$file) agrees"; \
	  else echo "doc/scan/$$(basename $$file) differs, and make scan-doc updates it"; fi; \
	done >> $@.new
	@mv $@.new $@
	@sed 's/^/handoff: /' $@

# IR drop results of the run that the hand-off depends on
$(HANDOFF_WORK)/ir.txt: ir-drop
	rm -rf $(HANDOFF_DIR)/ir
	mkdir -p $(HANDOFF_DIR)/ir
	@for file in $(HANDOFF_IR_FILES); do \
	  test -f $(IR_DIR)/$$file || { echo "handoff: ir-drop left no $(IR_DIR)/$$file"; exit 1; }; \
	done
	cp $(addprefix $(IR_DIR)/,$(HANDOFF_IR_FILES)) $(wildcard $(IR_DIR)/drop_map_*.txt) $(HANDOFF_DIR)/ir/
	ls $(HANDOFF_DIR)/ir > $@

# Flat timing of the top in func, which the model is compared with
$(HANDOFF_FLAT_DIR)/func_%_message.rpt: $(HANDOFF_LAYOUTS)
	@rm -f $@
	@( $(call flat_timing_session,$(HANDOFF_FLAT_DIR),func,$*) ) || \
	  echo "handoff: flat timing at $* did not pass, see $(HANDOFF_FLAT_DIR)/func_$*.summary"
	@test -s $@ || { echo "handoff: flat timing at $* left no message report"; exit 1; }

# Read each view back: the top's abstract and model in a small harness
# against flat timing, and each netlist with its parasitics
$(HANDOFF_WORK)/harness_%.txt: $(HANDOFF_DIR)/lef/cab_part.lef $(HANDOFF_DIR)/lef/cab_top.lef \
  $(HANDOFF_DIR)/lib/cab_part_%.lib $(HANDOFF_DIR)/lib/cab_top_%.lib scripts/handoff_harness.tcl
	$(call handoff_session,cab_top,scripts/handoff_harness.tcl,$(HANDOFF_WORK)/logs/harness_$*.log,\
	  HANDOFF_CORNER=$* HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) \
	  HANDOFF_FLAT=$(if $(filter $*,$(HANDOFF_FLAT_CORNERS)),$(HANDOFF_FLAT_DIR)/func_$*_message.rpt) HANDOFF_REPORT=$@)

$(foreach corner,$(HANDOFF_FLAT_CORNERS),$(eval $(HANDOFF_WORK)/harness_$(corner).txt: $(HANDOFF_FLAT_DIR)/func_$(corner)_message.rpt))

$(HANDOFF_WORK)/netlist_%.txt: $(HANDOFF_DIR)/netlist/%.v $(HANDOFF_WORK)/spef.txt $(HANDOFF_DIR)/lib/cab_part_SS.lib \
  scripts/handoff_netlist.tcl scripts/unannotated_drivers.tcl
	@mkdir -p $(HANDOFF_WORK)/logs
	@echo "handoff: netlist and parasitics of $*, log $(HANDOFF_WORK)/logs/netlist_$*.log"
	@( set -o pipefail; LEVEL=$* BUILD_DIR=$(BUILD)/$* PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_DIR=$(HANDOFF_DIR) \
	  HANDOFF_SPEF_LIST=$(HANDOFF_WORK)/spef.txt HANDOFF_REPORT=$@ \
	  $(STA) -no_init -threads $(HANDOFF_THREADS) -exit scripts/handoff_netlist.tcl 2>&1 | \
	  tee $(HANDOFF_WORK)/logs/netlist_$*.log | { grep --line-buffered "^handoff:" || true; } ) || \
	  { tail -20 $(HANDOFF_WORK)/logs/netlist_$*.log; exit 1; }

# Every view of the hand-off, and the checks that read them back
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/,gds/cab_part.gds gds/cab_top.gds lef/cab_part.lef lef/cab_top.lef \
  $(foreach corner,$(HANDOFF_CORNERS),lib/cab_part_$(corner).lib lib/cab_top_$(corner).lib) \
  netlist/cab_part.v netlist/cab_top.v \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),sdc/$(level)_$(mode).sdc)))
HANDOFF_CHECKS = $(addprefix $(HANDOFF_WORK)/,gds.txt spef.txt scan.txt ir.txt \
  $(foreach corner,$(HANDOFF_CORNERS),harness_$(corner).txt) \
  $(foreach level,$(HANDOFF_LEVELS),netlist_$(level).txt) \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),sdc/$(level)_$(mode)_check.figures)))

# Manifest and notes, written last
handoff: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS) flow/handoff_manifest.py
	$(PYTHON) flow/handoff_manifest.py --handoff $(HANDOFF_DIR) --work $(HANDOFF_WORK)
	@cat $(HANDOFF_WORK)/comparison.txt
	@echo "handoff: $(HANDOFF_DIR) holds every view, listed in $(HANDOFF_DIR)/MANIFEST.txt"
