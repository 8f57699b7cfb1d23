# Unknown-state simulation of the netlists

XSIM_DIR = $(CHECK_DIR)/xsim
XSIM_TIMEOUT = 120

# Netlists by level
# XSIM_STAGE=final runs the same check on the routed netlists. The changed
# top has only its routed netlist, and the 1 GHz grade is judged on its
# routed netlists.
XSIM_STAGE_cab_top = scan
XSIM_STAGE_cab_top_eco = final
XSIM_STAGE_cab_top_1g = final
XSIM_STAGE ?= $(XSIM_STAGE_$(TOP_LEVEL))
XSIM_NETLIST_cab_part ?= $(LEVEL_DIR_cab_part)/$(XSIM_STAGE).v
XSIM_NETLIST_cab_top ?= $(TOP_DIR)/$(XSIM_STAGE).v

# Cell and memory models
# The platform has models of the regular threshold cells only, so a copy of
# each netlist names the regular cell for every low and super-low threshold
# one. The function of a cell is the same at every threshold.
XSIM_CELL_MODELS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
XSIM_MEMORY_MODELS = $(sort $(wildcard $(TOP_SOURCE)sim/macros/*.sv))

# Benches by level
XSIM_BENCH_cab_part = $(TOP_SOURCE)tb/xsim/cab_part_xsim_tb.sv
XSIM_BENCH_cab_top = $(TOP_SOURCE)tb/xsim/cab_xsim_tb.sv
XSIM_TOP_cab_part = cab_part_xsim_tb
XSIM_TOP_cab_top = cab_xsim_tb

# Flop whose reset the failure check removes
XSIM_CUT_FLOP = upd_credit

.PHONY: xsim xsim-cab_part xsim-cab_top xsim-faults

# Map a netlist to the modelled cells
# Arguments: netlist, output
define xsim_map
	@test -f $1 || { echo "xsim: netlist $1 is missing"; exit 1; }
	@mkdir -p $(dir $2)
	sed -E 's/^(\s+[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' $1 > $2

endef

# Run one bench and hold it to its expected last line
# A run on a bad input must also name the output that the fault reaches.
# The run is one shell line, so that a caller can let it fail and go on.
# Arguments: name, bench top, design files, plusargs, expected result (PASS or FAIL), output
define xsim_run
test -n "$(XSIM_CELL_MODELS)" || { echo "xsim: cell models are missing"; exit 1; }; \
	test -n "$(call four_state_sim,x)" || { echo "xsim: four_state_sim is not defined in tools/tools.mk"; exit 1; }; \
	echo "xsim: run $1, expecting BENCH $5"; \
	timeout $(XSIM_TIMEOUT) $(call four_state_sim,$2,$(XSIM_CELL_MODELS),$3 $(XSIM_MEMORY_MODELS),$4) \
	  > $(XSIM_DIR)/$1.log 2>&1; \
	status=$$?; \
	grep -v "^ERROR\|^  *Time:" $(XSIM_DIR)/$1.log | tail -10; \
	last=$$(tail -1 $(XSIM_DIR)/$1.log); \
	if [ "$5" = PASS ] && { [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; }; then \
	  grep -m 5 "^ERROR" $(XSIM_DIR)/$1.log; \
	  echo "xsim: $1 FAILED (status $$status, log $(XSIM_DIR)/$1.log)"; exit 1; \
	fi; \
	if [ "$5" = FAIL ] && { [ $$status -eq 0 ] || [ "$$last" != "BENCH FAIL" ] || \
	  ! grep -q "^unknown $6 " $(XSIM_DIR)/$1.log; }; then \
	  echo "xsim: $1 did not fail on its bad input (status $$status, log $(XSIM_DIR)/$1.log)"; exit 1; \
	fi; \
	echo "xsim: $1 ended in BENCH $5 as expected"
endef

# Run lines by level
xsim_part_run = $(call xsim_run,cab_part,$(XSIM_TOP_cab_part),$(XSIM_BENCH_cab_part) $(XSIM_DIR)/cab_part.v,,PASS)
xsim_top_run = $(call xsim_run,cab_top,$(XSIM_TOP_cab_top),$(XSIM_BENCH_cab_top) $(XSIM_DIR)/cab_top.v $(XSIM_DIR)/cab_part.v,,PASS)

# Run both levels, then fail if either failed
xsim: $(TOP_SOURCES_READY)
	$(call xsim_map,$(XSIM_NETLIST_cab_part),$(XSIM_DIR)/cab_part.v)
	$(call xsim_map,$(XSIM_NETLIST_cab_top),$(XSIM_DIR)/cab_top.v)
	@rm -f $(XSIM_DIR)/failed
	@( $(xsim_part_run) ) || echo cab_part >> $(XSIM_DIR)/failed
	@( $(xsim_top_run) ) || echo cab_top >> $(XSIM_DIR)/failed
	@if [ -f $(XSIM_DIR)/failed ]; then echo "xsim: FAIL at $$(cat $(XSIM_DIR)/failed | tr '\n' ' ')"; exit 1; fi
	@echo "xsim: PASS at cab_part and $(TOP_LEVEL)"

xsim-cab_part: $(TOP_SOURCES_READY)
	$(call xsim_map,$(XSIM_NETLIST_cab_part),$(XSIM_DIR)/cab_part.v)
	@$(xsim_part_run)

# The top links the partition's netlist into its four instances.
xsim-cab_top: $(TOP_SOURCES_READY)
	$(call xsim_map,$(XSIM_NETLIST_cab_part),$(XSIM_DIR)/cab_part.v)
	$(call xsim_map,$(XSIM_NETLIST_cab_top),$(XSIM_DIR)/cab_top.v)
	@$(xsim_top_run)

# Show that the checks fail on bad inputs
# The partition runs with one control flop's reset removed, and the top
# runs with its resets never asserted. Each run must end in BENCH FAIL.
xsim-faults: $(TOP_SOURCES_READY)
	$(call xsim_map,$(XSIM_NETLIST_cab_part),$(XSIM_DIR)/cab_part.v)
	$(call xsim_map,$(XSIM_NETLIST_cab_top),$(XSIM_DIR)/cab_top.v)
	python3 tb/xsim/cut_reset.py $(XSIM_DIR)/cab_part.v $(XSIM_DIR)/cab_part_cut.v $(XSIM_CUT_FLOP)
	@$(call xsim_run,cab_part_cut_reset,$(XSIM_TOP_cab_part),$(XSIM_BENCH_cab_part) $(XSIM_DIR)/cab_part_cut.v,,FAIL,$(XSIM_CUT_FLOP))
	@$(call xsim_run,cab_top_no_reset,$(XSIM_TOP_cab_top),$(XSIM_BENCH_cab_top) $(XSIM_DIR)/cab_top.v $(XSIM_DIR)/cab_part.v,+no_reset,FAIL,evt_ready)
