# Luino-CAB build

SHELL := /bin/bash
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

BUILD ?= build
PACKAGE ?= rtl/cab_pkg.sv

include tools/tools.mk

# Sources by level
# The top reads only the partition's own file, which declares its black box.
WRAPPER_SOURCES = $(sort $(wildcard rtl/wrappers/*.sv))
SOURCES_cab_part = $(PACKAGE) $(WRAPPER_SOURCES) $(sort $(wildcard rtl/part/*.sv))
SOURCES_cab_top = $(PACKAGE) $(WRAPPER_SOURCES) $(sort $(wildcard rtl/top/*.sv)) rtl/part/cab_part.sv
SYNTH_BLACKBOXES_cab_top = cab_part
SYNTH_RESETS_cab_part = rst
SYNTH_RESETS_cab_top = rst_n rrst_n
SDC_cab_part ?= constraints/cab_part.sdc
SDC_cab_top ?= constraints/cab_top.sdc

# Clocks and held inputs of the equivalence check
# Scan enable is held low, since scan is compared in functional mode.
EQUIVALENCE_CLOCKS_cab_part = clk
EQUIVALENCE_CONSTANTS_cab_part = scan_en 0
EQUIVALENCE_CLOCKS_cab_top = clk rclk
EQUIVALENCE_CONSTANTS_cab_top = scan_en 0

LEVELS = cab_part cab_top

.PHONY: signoff help synth-cab_part synth-cab_top equivalence-cab_part equivalence-cab_top equivalence-layout-cab_part equivalence-layout-cab_top bench ci FORCE

help:
	@echo "Targets: synth-<level> floorplan-<level> place-<level> views-cab_part cts-<level> route-<level> finish-<level>"
	@echo "         equivalence-<level> equivalence-layout-<level> check-floorplan-<level> check-scan-<level>"
	@echo "         check-floorplan-fault check-scan-fault"
	@echo "         bench bench-faults unit unit-faults xsim xsim-faults shift-sim shift-sim-fault shift-sim-hold-fault"
	@echo "         flat-timing flat-timing-fault ir-drop ir-drop-fault check-targets check-targets-fault"
	@echo "         scan-doc signoff handoff (handoff-1.0 handoff-1.1 handoff-1.3 handoff-1.3-base handoff-1.3-change) ci"
	@echo "         (levels: cab_part cab_top)"
	@echo "Release 1.1 change: eco-source synth-cab_top_eco equivalence-cab_top_eco finish-cab_top_eco scan-doc-eco"
	@echo "         TOP_LEVEL=cab_top_eco runs the own checks (xsim, shift-sim, flat-timing, ir-drop,"
	@echo "         check-targets and their failure runs) on the changed top"
	@echo "Release 1.2 grade at 1 GHz: grade-source, and the stages above for the levels cab_part_1g and cab_top_1g"
	@echo "         path-classes-<level> scan-doc-1g pin-table; TOP_LEVEL=cab_top_1g runs the own checks on its top"
	@echo "Release 1.3 change of the 1 GHz top: eco-1g-source synth-cab_top_1g_eco equivalence-cab_top_1g_eco"
	@echo "Pictures: pictures (final layouts and the highlights of each release's changes into doc/images)"
	@echo "Stage outputs go to $(BUILD)/<level>/; a stage reruns only when the content of its inputs changes."

# Content stamps
# A stamp is rewritten only when the sums of its inputs or its settings
# change, so its date moves with content and not with file dates.
# Arguments: stamp file, settings, input files
define update_stamp
	@mkdir -p $(dir $1)
	@for file in $3; do test -f $$file || { echo "missing input: $$file"; exit 1; }; done
	@{ echo "$2"; sha256sum $3; } > $1.new
	@if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; echo "inputs changed: $1"; fi
endef

# Synthesis
$(foreach level,$(LEVELS),$(eval $(BUILD)/$(level)/synth.stamp: FORCE ; \
  $$(call update_stamp,$$@,$$(call synth_settings,$(level)) sdc=$$(SDC_$(level)),\
    $$(SOURCES_$(level)) $$(SDC_$(level)) $$(call synth_inputs,$(level)) scripts/count_cells.py)))

$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp
	$(call synth_run,$*,$(SOURCES_$*),$(SDC_$*),$(BUILD)/$*)

synth-cab_part: $(BUILD)/cab_part/synth.v
synth-cab_top: $(BUILD)/cab_top/synth.v

# Equivalence of netlist and RTL
$(foreach level,$(LEVELS),$(eval $(BUILD)/$(level)/equivalence.stamp: $(BUILD)/$(level)/synth.v FORCE ; \
  $$(call update_stamp,$$@,$$(call equivalence_settings,$(level)),\
    $(BUILD)/$(level)/synth.v $(BUILD)/$(level)/synth_reference.v $$(call equivalence_inputs,$(level)))))

$(BUILD)/%/equivalence.pass: $(BUILD)/%/equivalence.stamp
	rm -f $@
	$(call equivalence_run,$*,$(BUILD)/$*)
	touch $@

equivalence-cab_part: $(BUILD)/cab_part/equivalence.pass
equivalence-cab_top: $(BUILD)/cab_top/equivalence.pass

# Equivalence of the placed, stitched netlist and RTL
$(foreach level,$(LEVELS),$(eval $(BUILD)/$(level)/equivalence_layout.stamp: $(BUILD)/$(level)/place.odb FORCE ; \
  $$(call update_stamp,$$@,$$(call equivalence_settings,$(level)),\
    $(BUILD)/$(level)/scan.v $$(SOURCES_$(level)) tools/scan_netlist.py $$(call equivalence_inputs,$(level)))))

$(BUILD)/%/equivalence_layout.pass: $(BUILD)/%/equivalence_layout.stamp
	rm -f $@
	$(call equivalence_layout_run,$*,$(BUILD)/$*/scan.v,$(BUILD)/$*,$(SOURCES_$*))
	touch $@

equivalence-layout-cab_part: $(BUILD)/cab_part/equivalence_layout.pass
equivalence-layout-cab_top: $(BUILD)/cab_top/equivalence_layout.pass

# Sources and synthesis of the 1 GHz grade, whose layout stages follow
include grade/grade.mk

# Layout stages
-include flow/flow.mk

# Engineering change of release 1.1 and its layout stage
include eco/eco.mk
include eco/eco_1g.mk
-include flow/eco.mk
-include flow/eco_1g.mk

# Top that the own checks judge
# TOP_LEVEL=cab_top_eco runs them on the changed top with its patched
# sources and its own scan description, and keeps their outputs in its
# folder. TOP_LEVEL=cab_top_1g runs them on the 1 GHz grade's top with the
# grade's partition, sources, period and SRAM power figures, and
# TOP_LEVEL=cab_top_1g_eco on release 1.3's change of it. TOP_DIR and
# CHECK_DIR point a run at another layout or another output folder.
TOP_LEVEL ?= cab_top
TOP_DIR_cab_top = $(BUILD)/cab_top
TOP_SOURCE_cab_top =
TOP_SCAN_DOC_cab_top = doc/scan
TOP_CONFIG_cab_top = signoff/cab_top.toml
CHECK_DIR_cab_top = $(BUILD)
TOP_DIR_cab_top_eco = $(ECO_DIR)
TOP_SOURCE_cab_top_eco = $(ECO_SOURCE)/
TOP_SCAN_DOC_cab_top_eco = doc/scan-1.1
TOP_CONFIG_cab_top_eco = signoff/cab_top_eco.toml
CHECK_DIR_cab_top_eco = $(ECO_DIR)/checks
TOP_DIR_cab_top_1g = $(BUILD)/cab_top_1g
TOP_SOURCE_cab_top_1g = $(GRADE_SOURCE)/
TOP_SCAN_DOC_cab_top_1g = doc/scan-1.3
TOP_CONFIG_cab_top_1g = signoff/cab_top_1g.toml
CHECK_DIR_cab_top_1g = $(BUILD)/cab_top_1g/checks
TOP_DIR_cab_top_1g_eco = $(ECO_1G_DIR)
TOP_SOURCE_cab_top_1g_eco = $(ECO_1G_SOURCE)/
TOP_SCAN_DOC_cab_top_1g_eco = $(TOP_SCAN_DOC_cab_top_1g)
TOP_CONFIG_cab_top_1g_eco = signoff/cab_top_1g_eco.toml
CHECK_DIR_cab_top_1g_eco = $(ECO_1G_DIR)/checks
$(if $(TOP_DIR_$(TOP_LEVEL)),,$(error TOP_LEVEL must be cab_top, cab_top_eco, cab_top_1g or cab_top_1g_eco))
TOP_DIR ?= $(TOP_DIR_$(TOP_LEVEL))
TOP_SOURCE ?= $(TOP_SOURCE_$(TOP_LEVEL))
TOP_SCAN_DOC ?= $(TOP_SCAN_DOC_$(TOP_LEVEL))
TOP_CONFIG ?= $(TOP_CONFIG_$(TOP_LEVEL))
CHECK_DIR ?= $(CHECK_DIR_$(TOP_LEVEL))

# Partition level that each top places, and the flow level whose settings
# a check of the top reads. The changed top is read with the released
# top's settings, as its layout stage reads them.
PART_LEVEL_cab_top = cab_part
PART_LEVEL_cab_top_eco = cab_part
PART_LEVEL_cab_top_1g = cab_part_1g
PART_LEVEL_cab_top_1g_eco = cab_part_1g
TOP_FLOW_LEVEL_cab_top = cab_top
TOP_FLOW_LEVEL_cab_top_eco = cab_top
TOP_FLOW_LEVEL_cab_top_1g = cab_top_1g
TOP_FLOW_LEVEL_cab_top_1g_eco = cab_top_1g
PART_LEVEL ?= $(PART_LEVEL_$(TOP_LEVEL))
TOP_FLOW_LEVEL ?= $(TOP_FLOW_LEVEL_$(TOP_LEVEL))

# Core period of each top in ps, where it is not the constraints' own
# 1176, and the SRAM power of the specification's budget at that clock in
# mW (the grade's figures are the 850 MHz ones scaled by 1.176)
TOP_PERIOD_PS_cab_top =
TOP_PERIOD_PS_cab_top_eco =
TOP_PERIOD_PS_cab_top_1g = $(GRADE_PERIOD_PS)
TOP_PERIOD_PS_cab_top_1g_eco = $(GRADE_PERIOD_PS)
TOP_SRAM_MW_cab_top = fakeram7_64x256 2.0 fakeram_256x128 2.0 fakeram7_2048x39 2.5 fakeram_32x46 0.5
TOP_SRAM_MW_cab_top_eco = $(TOP_SRAM_MW_cab_top)
TOP_SRAM_MW_cab_top_1g = fakeram7_64x256 2.35 fakeram_256x128 2.35 fakeram7_2048x39 2.94 fakeram_32x46 0.59
TOP_SRAM_MW_cab_top_1g_eco = $(TOP_SRAM_MW_cab_top_1g)
TOP_PERIOD_PS ?= $(TOP_PERIOD_PS_$(TOP_LEVEL))
TOP_SRAM_MW ?= $(TOP_SRAM_MW_$(TOP_LEVEL))

# Give the constraints the top's period, as grade/grade.mk gives it to the
# grade's stages
ifneq ($(TOP_PERIOD_PS),)
export CORE_PERIOD_PS = $(TOP_PERIOD_PS)
endif

# Layout whose signal pins the top must keep: the 1 GHz grade drops into
# release 1.1's slot
TOP_KEPT_PINS_cab_top =
TOP_KEPT_PINS_cab_top_eco =
TOP_KEPT_PINS_cab_top_1g = $(ECO_DIR)/final.def
TOP_KEPT_PINS_cab_top_1g_eco = $(ECO_DIR)/final.def
TOP_KEPT_PINS ?= $(TOP_KEPT_PINS_$(TOP_LEVEL))

# Make the patched copy before a check reads the changed top's sources
TOP_SOURCES_READY = $(TOP_SOURCE)design.json

# Layout folder and flow level of each level under check
LEVEL_DIR_cab_part = $(BUILD)/$(PART_LEVEL)
LEVEL_DIR_cab_top = $(TOP_DIR)
FLOW_LEVEL_cab_part = $(PART_LEVEL)
FLOW_LEVEL_cab_top = $(TOP_FLOW_LEVEL)

# Testbench in Verilator
# Files, top and runs come from design.json; each run must end in BENCH PASS.
DESIGN_JSON = $(TOP_SOURCE)design.json
BENCH_DIR = $(CHECK_DIR)/bench
bench_query = $(shell jq -r '$1' $(DESIGN_JSON) 2>/dev/null)
BENCH_TOP = $(call bench_query,.bench.top)
BENCH_SOURCES = $(call bench_query,.files[]) $(sort $(wildcard $(TOP_SOURCE)sim/macros/*.sv)) $(call bench_query,.bench.files[])
BENCH_INCLUDES = $(addprefix -I,$(call bench_query,.inc[]) $(call bench_query,.bench.inc[]))
BENCH_PERIOD = $(call bench_query,.clocks[0].period_ns)
BENCH_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Build the bench
# Arguments: sources, build folder, further Verilator options
define bench_build
	@mkdir -p $2
	$(VERILATOR) --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module $(BENCH_TOP) \
	  --Mdir $2/obj $(BENCH_INCLUDES) $1 -v $(BENCH_CELL_MODELS) \
	  $3 -o bench > $2/build.log 2>&1 || { tail -40 $2/build.log; exit 1; }

endef

bench: $(TOP_SOURCES_READY)
	@test -f $(DESIGN_JSON) || { echo "bench: $(DESIGN_JSON) is missing"; exit 1; }
	$(call bench_build,$(BENCH_SOURCES),$(BENCH_DIR),)
	@jq -r '.bench.plusargs[]' $(DESIGN_JSON) | while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
	  echo "bench: run $$name"; \
	  $(BENCH_DIR)/obj/bench $$plusargs +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  grep "^FIGURE" $(BENCH_DIR)/$$name.log; \
	  if [ $$status -ne 0 ] || [ "$$(grep -v '^- ' $(BENCH_DIR)/$$name.log | tail -1)" != "BENCH PASS" ] || \
	     grep -q "BENCH FAIL" $(BENCH_DIR)/$$name.log; then \
	    echo "bench: $$name FAILED (log $(BENCH_DIR)/$$name.log)"; tail -5 $(BENCH_DIR)/$$name.log; exit 1; \
	  fi; \
	  echo "bench: $$name passed"; \
	done

# Show that the bench fails on broken copies of the top's RTL
# Each fault is a sed script in tests/cases that changes one line of one
# source file. The bench is built with the changed copy in place of that
# file and runs the design file's lines that start with the fault's test.
# A run counts only when it ends in BENCH FAIL and its log holds the
# message of the check that the fault breaks, since a crash, a time-out or
# another check's message shows nothing about that check. The broken copy's
# bench is compiled without C++ optimization: the changed tops' bench then
# builds in about 80 s and its resets line runs in under a minute, where
# the default took up to 24 minutes to build.
BENCH_FAULTS = cab_reg_port_rdata_and
BENCH_FAULT_FILE_cab_reg_port_rdata_and = rtl/top/cab_reg_port.sv
BENCH_FAULT_TEST_cab_reg_port_rdata_and = resets
BENCH_FAULT_MESSAGE_cab_reg_port_rdata_and = reg_rdata 0x[0-9a-f]{8} during register port reset
BENCH_FAULT_TIMEOUT = 600

# Arguments: fault, build folder
define bench_fault_run
	@mkdir -p $2
	@original=$(TOP_SOURCE)$(BENCH_FAULT_FILE_$1); changed=$2/$(notdir $(BENCH_FAULT_FILE_$1)); \
	  test -f $$original || { echo "bench: $$original is missing"; exit 1; }; \
	  sed -f tests/cases/$1.sed $$original > $$changed; \
	  lines=$$(diff $$original $$changed | grep -c '^>'); \
	  if [ "$$lines" != 1 ]; then echo "bench: tests/cases/$1.sed changes $$lines lines of $$original, not one"; exit 1; fi; \
	  echo "bench: build with $$changed in place of $$original"
	$(call bench_build,$(filter-out $(TOP_SOURCE)$(BENCH_FAULT_FILE_$1),$(wildcard $(BENCH_SOURCES))) \
	  $2/$(notdir $(BENCH_FAULT_FILE_$1)),$2,-MAKEFLAGS "OPT_FAST=-O0")
	@runs=$$(jq -r '.bench.plusargs[] | select(test("^[+]test=$(BENCH_FAULT_TEST_$1)([, ]|$$)"))' $(DESIGN_JSON)); \
	  if [ -z "$$runs" ]; then echo "bench: no line of $(DESIGN_JSON) runs the test $(BENCH_FAULT_TEST_$1)"; exit 1; fi; \
	  echo "$$runs" | while read -r plusargs; do \
	    name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); log=$2/$$name.log; \
	    echo "bench: run $$name with $1"; \
	    timeout $(BENCH_FAULT_TIMEOUT) $2/obj/bench $$plusargs +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 124 ] || [ "$$(grep -v '^- ' $$log | tail -1)" != "BENCH FAIL" ] || \
	       ! grep -q -E "$(BENCH_FAULT_MESSAGE_$1)" $$log; then \
	      echo "bench: $$name did not fail on $1 with its check's message (status $$status, log $$log)"; \
	      tail -5 $$log; exit 1; \
	    fi; \
	    echo "bench: $$name failed on $1 as it must: $$(grep -c -E "$(BENCH_FAULT_MESSAGE_$1)" $$log) reports"; \
	  done

endef

bench-faults: $(TOP_SOURCES_READY)
	@test -f $(DESIGN_JSON) || { echo "bench: $(DESIGN_JSON) is missing"; exit 1; }
	$(foreach fault,$(BENCH_FAULTS),$(call bench_fault_run,$(fault),$(BENCH_DIR)/faults/$(fault)))
	@echo "bench: every broken copy failed its test"

.PHONY: bench-faults

# Unit benches of the scan control
include tb/unit/unit.mk
include tb/xsim/xsim.mk
include tb/shift/shift.mk
include scripts/flat_timing.mk
include scripts/ir_drop.mk
include scripts/check_targets.mk
include flow/handoff.mk

# Copy the 1 GHz grade's scan description into the documents
# The grade's top writes it with the grade partition's chains, and the own
# checks of the grade hold its layout to this copy.
scan-doc-1g: finish-cab_top_1g
	mkdir -p doc/scan-1.3
	cp $(BUILD)/cab_top_1g/scan/*.txt doc/scan-1.3/

.PHONY: scan-doc-1g

# Sign-off of the whole design
# Two chains run side by side, each pinned to its own cores: the 850 MHz
# product (partition, top and release 1.1's change) and the 1 GHz grade
# (partition, base top and release 1.3's change). Each builds its levels
# to GDS, signs them off one at a time, partition first, since a top's run
# reads its partition's, and runs the project's own checks on its tops.
# The grade's base top is signed off only once the release 1.1 top's final
# DEF exists, which its [frozen] start and its kept-pin check read. Every
# step runs, and the target fails at the end if any step failed.
SIGNOFF_OUT = $(BUILD)/signoff
SIGNOFF_OWN_CHECKS = xsim xsim-faults shift-sim shift-sim-fault shift-sim-hold-fault flat-timing flat-timing-fault \
  ir-drop ir-drop-fault check-targets check-targets-fault
SIGNOFF_NETLISTS = XSIM_STAGE=final
ECO_SIGNOFF_VARS = -D eco_source=$(ECO_SOURCE)
SIGNOFF_FLAGS ?=
SIGNOFF_FAILED = $(SIGNOFF_OUT)/failed

# Cores, layouts, levels in order, tops and layout checks of each chain
SIGNOFF_CPUS_850 = 0-6
SIGNOFF_CPUS_1g = 7-14
SIGNOFF_LAYOUTS_850 = finish-cab_part views-cab_part finish-cab_top finish-cab_top_eco
SIGNOFF_LAYOUTS_1g = finish-cab_part_1g views-cab_part_1g finish-cab_top_1g finish-cab_top_1g_eco synth-cab_top_1g_eco
SIGNOFF_LEVELS_850 = cab_part cab_top cab_top_eco
SIGNOFF_LEVELS_1g = cab_part_1g cab_top_1g cab_top_1g_eco
SIGNOFF_TOPS_850 = cab_top cab_top_eco
SIGNOFF_TOPS_1g = cab_top_1g cab_top_1g_eco
SIGNOFF_LAYOUT_CHECKS_1g = check-spares-cab_part_1g check-spares-cab_top_1g check-spares-cab_top_1g_eco check-spares-fault \
  taps-fault-cab_top_1g_eco
SIGNOFF_VARS_cab_top_eco = $(ECO_SIGNOFF_VARS)

# Run one step of a chain, pinned to its cores, and note it if it fails.
# A chain's makes run one target at a time (-j1): the stage stamps do not
# name every layout that a later stage reads, such as the released top's
# chains that the ECO takes.
# Arguments: chain, command, name of the step
signoff_step = taskset -c $(SIGNOFF_CPUS_$1) $2 || echo "$3" >> $(SIGNOFF_FAILED)
SIGNOFF_MAKE = $(MAKE) -j1

# Layouts of each chain
$(foreach chain,850 1g,$(eval signoff-layouts-$(chain): ; \
  @$$(call signoff_step,$(chain),$$(SIGNOFF_MAKE) $$(SIGNOFF_LAYOUTS_$(chain)),layouts $(chain))))

# Partition of each chain, then its tops with their own checks
define signoff_chain_rules
signoff-part-$1: signoff-layouts-$1
	@$$(call signoff_step,$1,$$(SIGNOFF) run signoff/$$(firstword $$(SIGNOFF_LEVELS_$1)).toml $$(SIGNOFF_FLAGS) \
	  --out $$(SIGNOFF_OUT)/$$(firstword $$(SIGNOFF_LEVELS_$1)),signoff $$(firstword $$(SIGNOFF_LEVELS_$1)))

signoff-tops-$1: signoff-part-$1 $2
	@for level in $$(wordlist 2,9,$$(SIGNOFF_LEVELS_$1)); do \
	  $$(call signoff_step,$1,$$(SIGNOFF) run signoff/$$$$level.toml $$(SIGNOFF_VARS_$$$$level) $$(SIGNOFF_FLAGS) \
	    --out $$(SIGNOFF_OUT)/$$$$level,signoff $$$$level); \
	done
	@for top in $$(SIGNOFF_TOPS_$1); do \
	  for check in $$(SIGNOFF_OWN_CHECKS); do \
	    echo "signoff: own check $$$$check on $$$$top"; \
	    $$(call signoff_step,$1,$$(SIGNOFF_MAKE) TOP_LEVEL=$$$$top $$(SIGNOFF_NETLISTS) $$$$check,$$$$top $$$$check); \
	  done; \
	done
	@for check in $$(SIGNOFF_LAYOUT_CHECKS_$1); do \
	  $$(call signoff_step,$1,$$(SIGNOFF_MAKE) $$$$check,$$$$check); \
	done
endef

$(eval $(call signoff_chain_rules,850,))
$(eval $(call signoff_chain_rules,1g,signoff-layouts-850))

signoff:
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_FAILED)
	$(MAKE) -j2 signoff-tops-850 signoff-tops-1g
	@if [ -f $(SIGNOFF_FAILED) ]; then echo "signoff: FAILED: $$(tr '\n' ' ' < $(SIGNOFF_FAILED))"; exit 1; fi
	@echo "signoff: every level and every own check on every top passed"

.PHONY: signoff $(foreach chain,850 1g,signoff-layouts-$(chain) signoff-part-$(chain) signoff-tops-$(chain))

# Continuous integration
# Three parts run side by side once the patched sources exist. The first
# two run sign-off's function checks on every configuration: both levels
# and release 1.1's change on its patched sources, and both levels of the
# 1 GHz grade and release 1.3's change, each with the failure runs of the
# top benches of its tops. The third runs the top bench's failure runs on
# the 850 MHz top, the unit benches and their failure checks, the
# partition through placement with its floorplan and chain checks,
# equivalence of its stitched netlist, the top through placement with the
# same checks and their failure runs, the four-state reset check of both
# placed netlists with its failure runs, sign-off's early checks of both
# placed levels, equivalence of release 1.1's changed netlist with its
# patched RTL, and for the 1 GHz grade its partition through placement
# with the same checks, the spare check and its failure run, and
# sign-off's early checks. The top is placed and judged with the partition's
# views from its placement.
CI_OUT = $(BUILD)/ci
CI_FUNCTION_CHECKS = lock,design,bench,coverage,mutants

# The layout part's makes run one target at a time, as the sign-off
# chains' do, so that no job slot lets them build stages side by side
CI_MAKE = $(MAKE) -j1
SIGNOFF ?= signoff

ci:
	mkdir -p $(CI_OUT)
	$(MAKE) eco-source grade-source eco-1g-source
	$(MAKE) -j3 ci-function-850 ci-function-1g ci-layout
	@echo "ci: every check passed"

ci-function-850:
	$(SIGNOFF) run signoff/cab_top.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/cab_top-function
	$(SIGNOFF) run signoff/cab_part.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/cab_part-function
	$(SIGNOFF) run signoff/cab_top_eco.toml --only $(CI_FUNCTION_CHECKS) $(ECO_SIGNOFF_VARS) \
	  --out $(CI_OUT)/cab_top_eco-function
	$(CI_MAKE) TOP_LEVEL=cab_top_eco bench-faults

ci-function-1g:
	$(SIGNOFF) run signoff/cab_part_1g.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/cab_part_1g-function
	$(SIGNOFF) run signoff/cab_top_1g.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/cab_top_1g-function
	$(SIGNOFF) run signoff/cab_top_1g_eco.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/cab_top_1g_eco-function
	$(CI_MAKE) TOP_LEVEL=cab_top_1g bench-faults
	$(CI_MAKE) TOP_LEVEL=cab_top_1g_eco bench-faults

ci-layout:
	$(CI_MAKE) bench-faults
	$(CI_MAKE) unit unit-faults
	$(CI_MAKE) PARTITION_VIEW_STAGE=place place-cab_part views-cab_part check-floorplan-cab_part check-scan-cab_part
	$(CI_MAKE) equivalence-layout-cab_part
	$(CI_MAKE) PARTITION_VIEW_STAGE=place place-cab_top check-floorplan-cab_top check-scan-cab_top \
	  check-floorplan-fault check-scan-fault
	$(CI_MAKE) xsim xsim-faults
	$(SIGNOFF) run signoff/cab_part.toml --early $(BUILD)/cab_part/place.def --out $(CI_OUT)/cab_part-early
	$(SIGNOFF) run signoff/cab_top.toml --early $(BUILD)/cab_top/place.def -D part_views=$(BUILD)/cab_part/views \
	  --out $(CI_OUT)/cab_top-early
	$(CI_MAKE) equivalence-cab_top_eco
	$(CI_MAKE) PARTITION_VIEW_STAGE=place place-cab_part_1g check-floorplan-cab_part_1g check-scan-cab_part_1g
	$(CI_MAKE) SPARE_CHECK_STAGE=place check-spares-cab_part_1g check-spares-fault
	$(SIGNOFF) run signoff/cab_part_1g.toml --early $(BUILD)/cab_part_1g/place.def --out $(CI_OUT)/cab_part_1g-early

.PHONY: ci ci-function-850 ci-function-1g ci-layout

FORCE:
