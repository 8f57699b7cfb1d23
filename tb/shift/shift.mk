# Scan shift simulation of the netlists

SHIFT_DIR = $(CHECK_DIR)/shiftsim
SHIFT_TIMEOUT ?= 900

# Netlists
# The routed netlists are taken once they exist, else the stitched ones.
SHIFT_TOP_NETLIST ?= $(firstword $(wildcard $(TOP_DIR)/final.v) $(TOP_DIR)/scan.v)
SHIFT_PART_NETLIST ?= $(firstword $(wildcard $(LEVEL_DIR_cab_part)/final.v) $(LEVEL_DIR_cab_part)/scan.v)

# Scan description that the netlists are held to
SHIFT_DESCRIPTION ?= $(TOP_SCAN_DOC)
SHIFT_SEGMENTS = $(SHIFT_DESCRIPTION)/cab_top_segments.txt
SHIFT_CHAINS = $(SHIFT_DESCRIPTION)/cab_part_chains.txt

# Bench and SRAM models with unknown read data, from the top's sources
SHIFT_MODELS = $(sort $(wildcard $(TOP_SOURCE)tb/shift/fakeram*.sv))
SHIFT_BENCH = $(TOP_SOURCE)tb/shift/shift_tb.sv $(SHIFT_MODELS)

# Broken inputs for the failure runs
SHIFT_FAULT_CASE = tests/cases/shift_swapped_links.txt
SHIFT_HOLD_FAULT_CASE = tests/cases/shift_read_hold_stuck.txt

# Cell functions
# The tables follow the hold flags' resets through the netlists with the
# regular threshold cells' functions, which the other flavours share.
SHIFT_CELL_LIBRARIES = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_TT_*.lib*))

# Cell models
# The platform models only the regular threshold cells, so renamed copies
# stand in for the low and super-low threshold ones, whose function is the same.
SHIFT_CELL_FILES = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))

.PHONY: shift-sim shift-sim-fault shift-sim-hold-fault

$(SHIFT_DIR)/cells.v: $(SHIFT_CELL_FILES)
	@test -n "$(SHIFT_CELL_FILES)" || { echo "FAIL shift: no cell models under $(FLOW_HOME)/platforms/asap7"; exit 1; }
	@mkdir -p $(dir $@)
	@for flavour in R L SL; do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(SHIFT_CELL_FILES); \
	done > $@.new
	@mv $@.new $@

# Write the chain table, the reset loads and the probes of one run
# The tables always come from the intact netlists, so that a failure run
# gets the same patterns as the good one.
# Arguments: run name
define shift_tables
	@mkdir -p $(SHIFT_DIR)/$1
	@test -n "$(SHIFT_CELL_LIBRARIES)" || { echo "FAIL shift: no Liberty files under $(FLOW_HOME)/platforms/asap7"; exit 1; }
	@python3 tb/shift/scan_tables.py $(SHIFT_SEGMENTS) $(SHIFT_CHAINS) $(SHIFT_DIR)/$1 \
	  --top $(SHIFT_TOP_NETLIST) --part $(SHIFT_PART_NETLIST) --library $(SHIFT_CELL_LIBRARIES) --models $(SHIFT_MODELS) || \
	  { echo "FAIL shift: cannot build the tables from $(SHIFT_DESCRIPTION) and the netlists"; exit 1; }

endef

# Sources and tables of one run
# Arguments: run name, top netlist, partition netlist
shift_sources = $(SHIFT_DIR)/$1/shift_probes.sv $(SHIFT_BENCH) $2 $3
shift_tables_args = $(foreach table,chains places holds resets macros,+$(table)=$(SHIFT_DIR)/$1/$(table).txt)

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
shift-sim: $(SHIFT_DIR)/cells.v $(TOP_SOURCES_READY)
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
shift-sim-fault: $(SHIFT_DIR)/cells.v $(TOP_SOURCES_READY)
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

# Show that a hold flag that never sets fails
# The case ties the partition's hold flag to its cleared state. The run
# counts only when the bench fails with unknowns on plain chains of all four
# partitions after two capture pulses.
shift-sim-hold-fault: $(SHIFT_DIR)/cells.v $(TOP_SOURCES_READY)
	$(call shift_tables,hold_fault)
	@python3 tb/shift/tie_hold.py $(SHIFT_PART_NETLIST) $(SHIFT_HOLD_FAULT_CASE) $(SHIFT_DIR)/hold_fault/cab_part.v \
	  --library $(SHIFT_CELL_LIBRARIES)
	@$(call shift_four_state,hold_fault,$(SHIFT_TOP_NETLIST),$(SHIFT_DIR)/hold_fault/cab_part.v,+xcheck=1 +alone=0); \
	  counts=$$(sed -n 's/^unknowns after two capture pulses: plain chain flops in u_part0 \([0-9]*\), u_part1 \([0-9]*\), u_part2 \([0-9]*\), u_part3 \([0-9]*\),.*/\1 \2 \3 \4/p' $(SHIFT_DIR)/hold_fault/run.log); \
	  echo "shift: plain chain flops holding X after two capture pulses, u_part0 to u_part3: $$counts"; \
	  tail -1 $(SHIFT_DIR)/hold_fault/run.log; \
	  if [ $$status -eq 0 ] && tail -1 $(SHIFT_DIR)/hold_fault/run.log | grep -q '^FAIL scan shift: .*X after two capture pulses' && \
	     echo "$$counts" | awk 'NF == 4 && $$1 > 0 && $$2 > 0 && $$3 > 0 && $$4 > 0 { found = 1 } END { exit !found }'; then \
	    echo "PASS shift hold fault: the bench failed with unknowns on plain chains of all four partitions"; \
	  else \
	    echo "FAIL shift hold fault: the bench did not find the stuck hold flag in every partition (log $(SHIFT_DIR)/hold_fault/run.log)"; exit 1; \
	  fi
