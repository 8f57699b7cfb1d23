# Flat timing of the top with its partitions

FLAT_TIMING_DIR = $(CHECK_DIR)/flattiming
FLAT_TIMING_MODES = func shift capture
FLAT_TIMING_CORNERS = SS FF
FLAT_TIMING_THREADS = 4
FLAT_TIMING_TIMEOUT = 1800
FLAT_TIMING_INPUTS = FLAT_TIMING_TOP_NETLIST=$(TOP_DIR)/final.v FLAT_TIMING_PART_NETLIST=$(LEVEL_DIR_cab_part)/final.v \
  FLAT_TIMING_TOP_SPEF=$(TOP_DIR)/route.spef FLAT_TIMING_PART_SPEF=$(LEVEL_DIR_cab_part)/route.spef \
  FLAT_TIMING_SDC=constraints/cab_top.sdc

# Timer
# OpenSTA links each partition instance to the partition's netlist and joins
# the parasitics of both levels at the partition pins. OpenROAD's own
# hierarchical link leaves the nets across a partition edge without
# parasitics. The place-and-route tool links the hierarchy as well, but the
# SDC's port-budget helper picks its reference register there by another
# route, which moved the message outputs' slack by up to 47 ps, so OpenSTA,
# the timer that sign-off runs, is kept.
STA ?= sta

# Faults that the check must catch
# The first leaves out the partition's parasitics, the second makes the
# core clock arrive 700 ps late at its pin.
FLAT_TIMING_FAULT_DIR = $(FLAT_TIMING_DIR)/fault
FLAT_TIMING_FAULTS = missing_parasitics late_clock
FLAT_TIMING_FAULT_missing_parasitics = FLAT_TIMING_PART_SPEF=$(FLAT_TIMING_FAULT_DIR)/absent.spef
FLAT_TIMING_FAULT_late_clock = FLAT_TIMING_SDC="constraints/cab_top.sdc tests/cases/flat_timing_late_clock.sdc"
FLAT_TIMING_EXPECT_missing_parasitics = FAIL run: cannot read
FLAT_TIMING_EXPECT_late_clock = FAIL insertion

.PHONY: flat-timing flat-timing-fault

# Run one mode at one corner
# A run passes only when the timer ends cleanly and its summary ends in
# RESULT PASS, so a crash or time-out fails it.
# Arguments: output folder, mode, corner, further environment
define flat_timing_session
mkdir -p $1; \
rm -f $1/$2_$3.summary; \
echo "flat-timing: $2 at $3, log $1/$2_$3.log"; \
$(FLAT_TIMING_INPUTS) $4 FLAT_TIMING_MODE=$2 FLAT_TIMING_CORNER=$3 FLAT_TIMING_OUT=$1 PLATFORM_DIR=$(PLATFORM_DIR) \
  timeout $(FLAT_TIMING_TIMEOUT) $(STA) -no_init -threads $(FLAT_TIMING_THREADS) -exit scripts/flat_timing.tcl 2>&1 | \
  tee $1/$2_$3.log | grep --line-buffered "^flat timing"; \
status=$${PIPESTATUS[0]}; \
test $$status -eq 0 && test "$$(tail -1 $1/$2_$3.summary 2>/dev/null)" = "RESULT PASS"
endef

flat-timing:
	@failed=""; \
	for mode in $(FLAT_TIMING_MODES); do \
	  for corner in $(FLAT_TIMING_CORNERS); do \
	    $(call flat_timing_session,$(FLAT_TIMING_DIR),$${mode},$${corner}) || failed="$$failed $${mode}_$${corner}"; \
	  done; \
	done; \
	for mode in $(FLAT_TIMING_MODES); do \
	  for corner in $(FLAT_TIMING_CORNERS); do \
	    summary=$(FLAT_TIMING_DIR)/$${mode}_$${corner}.summary; \
	    test -f $$summary || { echo "$${mode} $${corner}: no summary"; continue; }; \
	    grep -E "^(PASS|FAIL|RESULT)" $$summary | sed "s/^/$${mode} $${corner}: /"; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "flat-timing: FAILED in$$failed"; exit 1; fi; \
	echo "flat-timing: every mode and corner passed"

# Run one fault in func at SS, which must fail for its own reason
# Arguments: fault
define flat_timing_fault_run
	@if ( $(call flat_timing_session,$(FLAT_TIMING_FAULT_DIR)/$1,func,SS,$(FLAT_TIMING_FAULT_$1)) ); then \
	  echo "flat-timing-fault: $1 passed, but it must fail"; exit 1; \
	fi; \
	summary=$(FLAT_TIMING_FAULT_DIR)/$1/func_SS.summary; \
	if ! grep -q "^$(FLAT_TIMING_EXPECT_$1)" $$summary 2>/dev/null; then \
	  echo "flat-timing-fault: $1 did not end in '$(FLAT_TIMING_EXPECT_$1)'"; exit 1; \
	fi; \
	echo "flat-timing-fault: $1 failed as it must: $$(grep -m 1 '^$(FLAT_TIMING_EXPECT_$1)' $$summary)"

endef

flat-timing-fault:
	$(foreach fault,$(FLAT_TIMING_FAULTS),$(call flat_timing_fault_run,$(fault)))
	@echo "flat-timing-fault: the check caught every fault"
