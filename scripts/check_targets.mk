# Layout and scan targets of the final layouts

TARGETS_DIR = $(CHECK_DIR)/targets
TARGETS_THREADS ?= 3

.PHONY: check-targets check-targets-fault

# Check one level's final DEF against the top's scan description, and the
# top's pins against the layout that it must keep them from
# Arguments: level, output folder, further environment
targets_step = ( set -o pipefail; \
  LEVEL=$(FLOW_LEVEL_$1) BUILD_DIR=$(LEVEL_DIR_$1) PLATFORM_DIR=$(PLATFORM_DIR) TARGETS_DIR=$2 \
  SCAN_DOC_DIR=$(abspath $(TOP_SCAN_DOC)) $(if $(and $(filter cab_top,$1),$(TOP_KEPT_PINS)),KEPT_PINS_DEF=$(TOP_KEPT_PINS)) $3 \
  $(OPENROAD) -no_init -threads $(TARGETS_THREADS) -exit scripts/check_targets.tcl 2>&1 | \
  tee $2/$1.log | { grep --line-buffered "^check_targets:" || true; } )

check-targets: $(LEVEL_DIR_cab_part)/final.odb $(TOP_DIR)/final.odb $(TOP_KEPT_PINS)
	@mkdir -p $(TARGETS_DIR)
	@status=0; \
	$(call targets_step,cab_part,$(TARGETS_DIR)) || status=1; \
	$(call targets_step,cab_top,$(TARGETS_DIR)) || status=1; \
	cat $(TARGETS_DIR)/$(FLOW_LEVEL_cab_part).txt $(TARGETS_DIR)/$(FLOW_LEVEL_cab_top).txt > $(TARGETS_DIR)/summary.txt 2>/dev/null; \
	exit $$status

# Failure runs on the top
# The first gives a chain list whose longest chain needs more than 800
# shift cycles, so the shift length must fail. The second swaps two
# message pins, so a top that must keep its pins fails on their order.
TARGETS_FAULT_DIR = $(TARGETS_DIR)/fault
TARGETS_FAULTS = long_chain $(if $(TOP_KEPT_PINS),swapped_pins)
TARGETS_FAULT_long_chain = CHAINS_FILE=tests/cases/check_targets_long_chain.tsv
TARGETS_FAULT_swapped_pins = LAYOUT_EDIT=tests/cases/check_targets_swapped_pins.tcl
TARGETS_FAULT_CASE_long_chain = the chain list tests/cases/check_targets_long_chain.tsv
TARGETS_FAULT_CASE_swapped_pins = tests/cases/check_targets_swapped_pins.tcl
TARGETS_FAULT_EXPECT_long_chain = FAIL shift_cycles
TARGETS_FAULT_EXPECT_swapped_pins = FAIL kept_pin_order

# Run the top's check on one case, which must fail for its reason
# Arguments: case
define targets_fault_run
	@mkdir -p $(TARGETS_FAULT_DIR)/$1
	@echo "check_targets: the top with $(TARGETS_FAULT_CASE_$1)"
	@if $(call targets_step,cab_top,$(TARGETS_FAULT_DIR)/$1,$(TARGETS_FAULT_$1)); then \
	  echo "check_targets: the check passed $(TARGETS_FAULT_CASE_$1)"; exit 1; \
	fi
	@grep -q "$(TARGETS_FAULT_EXPECT_$1)" $(TARGETS_FAULT_DIR)/$1/cab_top.log || \
	  { tail -5 $(TARGETS_FAULT_DIR)/$1/cab_top.log; echo "check_targets: the check did not fail on $1"; exit 1; }
	@echo "check_targets: failed on $1 as it must: $$(grep -m 1 '$(TARGETS_FAULT_EXPECT_$1)' $(TARGETS_FAULT_DIR)/$1/cab_top.log)"

endef

check-targets-fault: $(TOP_DIR)/final.odb $(TOP_KEPT_PINS)
	$(foreach case,$(TARGETS_FAULTS),$(call targets_fault_run,$(case)))
	@echo "check_targets: the check failed on every case"
