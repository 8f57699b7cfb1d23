# Layout and scan targets of the final layouts

TARGETS_DIR = $(CHECK_DIR)/targets
TARGETS_THREADS ?= 3

.PHONY: check-targets check-targets-fault

# Check one level's final DEF against the top's scan description
# Arguments: level, output folder, further environment
targets_step = ( set -o pipefail; \
  LEVEL=$1 BUILD_DIR=$(LEVEL_DIR_$1) PLATFORM_DIR=$(PLATFORM_DIR) TARGETS_DIR=$2 SCAN_DOC_DIR=$(abspath $(TOP_SCAN_DOC)) $3 \
  $(OPENROAD) -no_init -threads $(TARGETS_THREADS) -exit scripts/check_targets.tcl 2>&1 | \
  tee $2/$1.log | { grep --line-buffered "^check_targets:" || true; } )

check-targets: $(BUILD)/cab_part/final.odb $(TOP_DIR)/final.odb
	@mkdir -p $(TARGETS_DIR)
	@status=0; \
	$(call targets_step,cab_part,$(TARGETS_DIR)) || status=1; \
	$(call targets_step,cab_top,$(TARGETS_DIR)) || status=1; \
	cat $(TARGETS_DIR)/cab_part.txt $(TARGETS_DIR)/cab_top.txt > $(TARGETS_DIR)/summary.txt 2>/dev/null; \
	exit $$status

# Check the top against a chain list whose longest chain needs more than
# 800 shift cycles: the shift length must fail
TARGETS_FAULT_DIR = $(TARGETS_DIR)/fault
TARGETS_FAULT_SETTINGS = CHAINS_FILE=tests/cases/check_targets_long_chain.tsv

check-targets-fault: $(TOP_DIR)/final.odb
	@mkdir -p $(TARGETS_FAULT_DIR)
	@echo "check_targets: the top with the chain list tests/cases/check_targets_long_chain.tsv"
	@if $(call targets_step,cab_top,$(TARGETS_FAULT_DIR),$(TARGETS_FAULT_SETTINGS)); then \
	  echo "check_targets: the check passed a chain of more than 800 shift cycles"; exit 1; \
	fi
	@grep -q "FAIL shift_cycles" $(TARGETS_FAULT_DIR)/cab_top.log || \
	  { tail -5 $(TARGETS_FAULT_DIR)/cab_top.log; echo "check_targets: the check stopped before judging the shift length"; exit 1; }
	@echo "check_targets: the check failed on its bad input, as it must"
