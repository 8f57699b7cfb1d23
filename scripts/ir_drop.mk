# Static IR drop through the hierarchy

IR_DIR = $(CHECK_DIR)/irdrop
IR_ACTIVITY_DIR = $(IR_DIR)/activity
IR_FAULT_DIR = $(IR_DIR)/fault
IR_THREADS ?= 3
IR_LAYOUTS = $(LEVEL_DIR_cab_part)/final.odb $(TOP_DIR)/final.odb

.PHONY: ir-drop ir-drop-fault

# Run one step of the check in OpenROAD on the level's final DEF, which
# OpenROAD reads where the router's database is not readable. Each level
# holds its power to sign-off's record of the level under check, and the
# SRAMs draw the top's figures.
# Arguments: level, step, output folder, further environment
ir_drop_step = ( set -o pipefail; \
  LEVEL=$(FLOW_LEVEL_$1) BUILD_DIR=$(LEVEL_DIR_$1) SDC_FILE=$(SDC_$1) PLATFORM_DIR=$(PLATFORM_DIR) IR_STEP=$2 IR_DIR=$3 \
  ACTIVITY_DIR=$(IR_ACTIVITY_DIR) PART_RECORD=$(PART_LEVEL) TOP_RECORD=$(TOP_LEVEL) IR_SRAM_MW="$(TOP_SRAM_MW)" \
  QT_QPA_PLATFORM=offscreen $4 $(OPENROAD) -no_init -threads $(IR_THREADS) -exit \
  scripts/ir_drop.tcl 2>&1 | tee $3/$1_$2.log | { grep --line-buffered "^ir_drop:" || true; } )

# Workload activity: the bench's spread run, with toggles and time at one
# of every net recorded over a window of taken events
IR_ACTIVITY_BENCH = $(TOP_SOURCE)tb/activity/cab_activity_tb.sv
$(IR_ACTIVITY_DIR)/run.log: $(DESIGN_JSON) $(BENCH_SOURCES) $(IR_ACTIVITY_BENCH)
	@mkdir -p $(IR_ACTIVITY_DIR)
	@echo "ir_drop: build the spread run with SAIF output"
	$(VERILATOR) --binary --timing -j $(IR_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --trace-saif --top-module cab_activity_tb --Mdir $(IR_ACTIVITY_DIR)/obj $(BENCH_INCLUDES) \
	  $(BENCH_SOURCES) $(IR_ACTIVITY_BENCH) -v $(BENCH_CELL_MODELS) \
	  -o activity > $(IR_ACTIVITY_DIR)/build.log 2>&1 || { tail -20 $(IR_ACTIVITY_DIR)/build.log; exit 1; }
	@echo "ir_drop: run the spread workload"
	cd $(IR_ACTIVITY_DIR) && ./obj/activity +test=workload +period_ns=$(BENCH_PERIOD) > run.log.new 2>&1 || \
	  { tail -20 run.log.new; exit 1; }
	@grep "^ACTIVITY" $(IR_ACTIVITY_DIR)/run.log.new
	@mv $(IR_ACTIVITY_DIR)/run.log.new $@

# Activity of each level's flops, clock gates and ports
$(IR_ACTIVITY_DIR)/summary.tsv: $(IR_ACTIVITY_DIR)/run.log $(IR_LAYOUTS) scripts/activity.py
	python3 scripts/activity.py --saif $(IR_ACTIVITY_DIR)/activity.saif --log $< \
	  --scope cab_activity_tb/bench/dut \
	  --level cab_part $(LEVEL_DIR_cab_part)/final.def u_part0,u_part1,u_part2,u_part3 \
	  --level cab_top $(TOP_DIR)/final.def . \
	  --out-dir $(IR_ACTIVITY_DIR)

# The partition's own grid from its joins, then the top's from the bump
# feed points of its sign-off configuration, with each partition's power
# over its pins. The top's step gives the verdict, the table of results
# (ir_drop.csv) and the drop maps.
ir-drop: $(IR_ACTIVITY_DIR)/summary.tsv $(IR_LAYOUTS)
	@mkdir -p $(IR_DIR)/cab_top
	@rm -f $(IR_DIR)/summary.txt $(IR_DIR)/ir_drop.csv $(IR_DIR)/drop_map_*
	@$(call ir_drop_step,cab_top,joins,$(IR_DIR))
	python3 scripts/bump_sources.py $(TOP_DIR)/final.def --points $(IR_DIR)/cab_top/bump_points.tsv \
	  --config $(TOP_CONFIG)
	@status=0; \
	$(call ir_drop_step,cab_part,drop,$(IR_DIR)) || status=1; \
	$(call ir_drop_step,cab_top,drop,$(IR_DIR)) || status=1; \
	test -f $(IR_DIR)/summary.txt || { echo "ir_drop: no summary written"; exit 1; }; \
	exit $$status

# Feed the first partition at one join a rail: its own drop must miss
IR_FAULT_SETTINGS = JOINS_FILE=tests/cases/ir_drop_one_join.tsv IR_INSTANCES=u_part0 IR_CASES=func
ir-drop-fault: $(IR_ACTIVITY_DIR)/summary.tsv $(LEVEL_DIR_cab_part)/final.odb
	@mkdir -p $(IR_FAULT_DIR)
	@echo "ir_drop: u_part0 fed only at the joins of tests/cases/ir_drop_one_join.tsv"
	@if $(call ir_drop_step,cab_part,drop,$(IR_FAULT_DIR),$(IR_FAULT_SETTINGS)); then \
	  echo "ir_drop: the check passed a partition fed at one join"; exit 1; \
	fi
	@grep -q "FAIL cab_part u_part0 func" $(IR_FAULT_DIR)/cab_part_drop.log || \
	  { tail -5 $(IR_FAULT_DIR)/cab_part_drop.log; echo "ir_drop: the check stopped before judging the drop"; exit 1; }
	@echo "ir_drop: the check failed on its bad input, as it must"
