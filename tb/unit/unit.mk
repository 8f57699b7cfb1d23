# Unit benches of the clock control and the scan compactor

UNIT_DIR = $(BUILD)/unit
UNIT_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
UNIT_BENCHES = cab_clock_ctrl cab_scan_compactor
UNIT_TIMEOUT = 120

# Design files, broken copies and seeds by bench
UNIT_DESIGN_cab_clock_ctrl = rtl/wrappers/cab_clock_gate.sv rtl/top/cab_clock_ctrl.sv
UNIT_SEEDS_cab_clock_ctrl = 1 2 3 4 5 6 7 8
UNIT_DESIGN_cab_scan_compactor = rtl/top/cab_scan_compactor.sv
UNIT_SEEDS_cab_scan_compactor = 1 2 3

# Broken copies, each with the bench that must catch it
UNIT_FAULTS = cab_clock_ctrl_no_hold cab_scan_compactor_plain_xor cab_scan_compactor_test_reset
UNIT_FAULT_BENCH_cab_clock_ctrl_no_hold = cab_clock_ctrl
UNIT_FAULT_FILES_cab_clock_ctrl_no_hold = rtl/wrappers/cab_clock_gate.sv tests/cases/cab_clock_ctrl_no_hold.sv
UNIT_FAULT_BENCH_cab_scan_compactor_plain_xor = cab_scan_compactor
UNIT_FAULT_FILES_cab_scan_compactor_plain_xor = tests/cases/cab_scan_compactor_plain_xor.sv
UNIT_FAULT_BENCH_cab_scan_compactor_test_reset = cab_scan_compactor
UNIT_FAULT_FILES_cab_scan_compactor_test_reset = tests/cases/cab_scan_compactor_test_reset.sv

.PHONY: unit unit-faults

# Build one bench
# Arguments: bench, design files, build folder
define unit_build
	@test -f $(UNIT_CELL_MODELS) || { echo "unit: cell models $(UNIT_CELL_MODELS) are missing"; exit 1; }
	@mkdir -p $3
	@echo "unit: build $1_tb with $2"
	@$(VERILATOR) --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module $1_tb --Mdir $3/obj $2 tb/unit/$1_tb.sv -v $(UNIT_CELL_MODELS) \
	  -o $1_tb > $3/build.log 2>&1 || { tail -20 $3/build.log; echo "unit: $1_tb build FAILED"; exit 1; }

endef

# Run one bench for each seed, from a random start state
# Every run must end in BENCH PASS.
# Arguments: bench, build folder
define unit_run
	@for seed in $(UNIT_SEEDS_$1); do \
	  log=$2/seed$$seed.log; \
	  echo "unit: run $1_tb seed $$seed"; \
	  timeout $(UNIT_TIMEOUT) $2/obj/$1_tb +verilator+rand+reset+2 +verilator+seed+$$seed 2>&1 | tee $$log; \
	  status=$${PIPESTATUS[0]}; \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" $$log; then \
	    echo "unit: $1_tb seed $$seed FAILED (status $$status, log $$log)"; exit 1; \
	  fi; \
	done
	@echo "unit: $1_tb passed"

endef

# Run one bench on a broken copy for each seed
# A run counts only when it ends in BENCH FAIL, since a crash or time-out
# shows nothing about the bench's checks.
# Arguments: bench, build folder
define unit_fault_run
	@for seed in $(UNIT_SEEDS_$1); do \
	  log=$2/seed$$seed.log; \
	  timeout $(UNIT_TIMEOUT) $2/obj/$1_tb +verilator+rand+reset+2 +verilator+seed+$$seed > $$log 2>&1; \
	  status=$$?; \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ $$status -ne 0 ] || [ "$$last" != "BENCH FAIL" ]; then \
	    echo "unit: $1_tb seed $$seed did not fail on its broken copy (status $$status, log $$log)"; \
	    tail -5 $$log; exit 1; \
	  fi; \
	  echo "unit: $1_tb seed $$seed failed as it must, $$(grep '^errors:' $$log), first: $$(grep -m 1 '^ERROR' $$log)"; \
	done
	@echo "unit: $1_tb caught the broken copy in $2"

endef

unit:
	$(foreach bench,$(UNIT_BENCHES),$(call unit_build,$(bench),$(UNIT_DESIGN_$(bench)),$(UNIT_DIR)/$(bench)))
	$(foreach bench,$(UNIT_BENCHES),$(call unit_run,$(bench),$(UNIT_DIR)/$(bench)))
	@echo "unit: every bench passed"

unit-faults:
	$(foreach fault,$(UNIT_FAULTS),$(call unit_build,$(UNIT_FAULT_BENCH_$(fault)),$(UNIT_FAULT_FILES_$(fault)),$(UNIT_DIR)/$(fault)))
	$(foreach fault,$(UNIT_FAULTS),$(call unit_fault_run,$(UNIT_FAULT_BENCH_$(fault)),$(UNIT_DIR)/$(fault)))
	@echo "unit: every bench failed on its broken copy"
