# Scan shift simulation of the netlists

SHIFT_DIR = $(BUILD)/shiftsim
SHIFT_TIMEOUT ?= 900

# Netlists
# The routed netlists are taken once they exist, else the stitched ones.
SHIFT_TOP_NETLIST ?= $(firstword $(wildcard $(BUILD)/cab_top/final.v) $(BUILD)/cab_top/scan.v)
SHIFT_PART_NETLIST ?= $(firstword $(wildcard $(BUILD)/cab_part/final.v) $(BUILD)/cab_part/scan.v)

# Scan description that the netlists are held to
SHIFT_DESCRIPTION ?= doc/scan
SHIFT_SEGMENTS = $(SHIFT_DESCRIPTION)/cab_top_segments.txt
SHIFT_CHAINS = $(SHIFT_DESCRIPTION)/cab_part_chains.txt

# Bench and SRAM models with unknown read data
SHIFT_BENCH = tb/shift/shift_tb.sv $(sort $(wildcard tb/shift/fakeram*.sv))

# Broken input for the failure run
SHIFT_FAULT_CASE = tests/cases/shift_swapped_links.txt

# Cell models
# The platform models only the regular threshold cells, so renamed copies
# stand in for the low and super-low threshold ones, whose function is the same.
SHIFT_CELL_FILES = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))

.PHONY: shift-sim shift-sim-fault

$(SHIFT_DIR)/cells.v: $(SHIFT_CELL_FILES)
	@test -n "$(SHIFT_CELL_FILES)" || { echo "FAIL shift: no cell models under $(FLOW_HOME)/platforms/asap7"; exit 1; }
	@mkdir -p $(dir $@)
	@for flavour in R L SL; do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(SHIFT_CELL_FILES); \
	done > $@.new
	@mv $@.new $@

# Write the chain table and the flop probes of one run
# Arguments: run name
define shift_tables
	@mkdir -p $(SHIFT_DIR)/$1
	@python3 tb/shift/scan_tables.py $(SHIFT_SEGMENTS) $(SHIFT_CHAINS) $(SHIFT_DIR)/$1 || \
	  { echo "FAIL shift: cannot read the scan description in $(SHIFT_DESCRIPTION)"; exit 1; }

endef

# Sources and tables of one run
# Arguments: run name, top netlist, partition netlist
shift_sources = $(SHIFT_DIR)/$1/shift_probes.sv $(SHIFT_BENCH) $2 $3
shift_tables_args = +chains=$(SHIFT_DIR)/$1/chains.txt +places=$(SHIFT_DIR)/$1/places.txt

# Run the bench in four states
# The run is one shell line, so that its caller can judge the log.
# Arguments: run name, top netlist, partition netlist, plusargs
define shift_four_state
test -n "$(call four_state_sim,x)" || { echo "FAIL shift: four_state_sim is not defined in tools/tools.mk"; exit 1; }; \
	for file in $2 $3; do test -f $$file || { echo "FAIL shift: netlist $$file is missing"; exit 1; }; done; \
	echo "shift: $1 run on $2 and $3, described in $(SHIFT_DESCRIPTION)"; \
	timeout $(SHIFT_TIMEOUT) $(call four_state_sim,shift_tb,$(SHIFT_DIR)/cells.v,$(call shift_sources,$1,$2,$3),$(call shift_tables_args,$1) $4) \
	  2>&1 | tee $(SHIFT_DIR)/$1/run.log; \
	status=$${PIPESTATUS[0]}
endef

# Shift through every chain with unknown SRAM data
shift-sim: $(SHIFT_DIR)/cells.v
	$(call shift_tables,four_state)
	@$(call shift_four_state,four_state,$(SHIFT_TOP_NETLIST),$(SHIFT_PART_NETLIST),+xcheck=1 +alone=1); \
	  last=$$(tail -1 $(SHIFT_DIR)/four_state/run.log); \
	  if [ $$status -ne 0 ] || ! echo "$$last" | grep -q '^PASS scan shift'; then \
	    echo "$$last" | grep -q '^FAIL scan shift' || \
	      echo "FAIL scan shift: the simulator ended with status $$status (log $(SHIFT_DIR)/four_state/run.log)"; \
	    exit 1; \
	  fi

# Show that two swapped scan links fail
# The case swaps the scan inputs of two flops of one partition chain. The
# run counts only when the bench fails and finds flops out of place on that
# chain in all four partitions and on no other chain.
shift-sim-fault: $(SHIFT_DIR)/cells.v
	$(call shift_tables,fault)
	@python3 tb/shift/swap_links.py $(SHIFT_PART_NETLIST) $(SHIFT_CHAINS) $(SHIFT_FAULT_CASE) $(SHIFT_DIR)/fault/cab_part.v
	@$(call shift_four_state,fault,$(SHIFT_TOP_NETLIST),$(SHIFT_DIR)/fault/cab_part.v,+xcheck=1 +alone=0); \
	  chain=$$(awk '$$1 == "chain" { print $$2 }' $(SHIFT_FAULT_CASE)); \
	  misplaced=$$(grep -E '^chain [0-9]+\.[0-9]+ .*misplaced [1-9]' $(SHIFT_DIR)/fault/run.log | awk '{ print $$2 }' | tr '\n' ' '); \
	  echo "shift: chains with flops out of place: $$misplaced"; \
	  tail -1 $(SHIFT_DIR)/fault/run.log; \
	  if [ $$status -eq 0 ] && tail -1 $(SHIFT_DIR)/fault/run.log | grep -q '^FAIL scan shift: .*flop places' && \
	     [ "$$misplaced" = "0.$$chain 1.$$chain 2.$$chain 3.$$chain " ]; then \
	    echo "PASS shift fault: the bench failed on the swapped links of chain $$chain"; \
	  else \
	    echo "FAIL shift fault: the bench did not find the swapped links of chain $$chain (log $(SHIFT_DIR)/fault/run.log)"; exit 1; \
	  fi
