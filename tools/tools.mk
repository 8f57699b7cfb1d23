# Tool commands

GATESYN ?= gatesyn
LAYPNR ?= laypnr

# Layout stages run in the place-and-route tool
PNR = $(LAYPNR)

# The top ECO brings the patched netlist in and repairs timing with the
# router's own command and options
ECO_NETLIST_HOOK = tools/eco_netlist.tcl
ECO_REPAIR_HOOK = tools/eco_repair.tcl

# Copy the router's lines on global route overflow from a log
# Arguments: log, report
route_overflow = grep -E "GRT-(1276|9010|0232|1288)" $1 > $2 || true

POPPY ?= poppy

# Four-state simulation of netlists, with the cells' models as libraries
# and their timing left out
# Arguments: bench top, cell model files, design files, plusargs
POPPY_FLAGS ?= -nospecify --timescale 1ns/1ps --threads 2
four_state_sim = $(POPPY) sim $(POPPY_FLAGS) --top $1 $(addprefix -v ,$2) $3 $4
EQCHECK ?= eqcheck
VERILATOR ?= verilator

# Slow-corner libraries
# Standard cells come first, because the first library sets the time unit.
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VT ?= LVT RVT SLVT
SYNTH_CELL_LIBS = $(foreach vt,$(SYNTH_VT),\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
SYNTH_MACRO_LIBS_cab_part = $(ASAP7_LIB_DIR)/fakeram7_64x256.lib $(ASAP7_LIB_DIR)/fakeram_256x128.lib
SYNTH_MACRO_LIBS_cab_top = $(ASAP7_LIB_DIR)/fakeram7_2048x39.lib $(ASAP7_LIB_DIR)/fakeram_32x46.lib

# Synthesis settings
# DFFHQx4 has no scan twin; the fractional drives are barred as the platform
# bars them; scan flops come in only at the scan swap.
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_THREADS = 8
SYNTH_EFFORT ?= medium
SYNTH_DONT_USE = DFFHQx4_ASAP7* *x1p*_ASAP7* *xp*_ASAP7* SDF*
SYNTH_KEEP_MODULES = cab_clock_gate cab_sync2 cab_clock_mux
SYNTH_MAX_SLVT_PERCENT = 25
SYNTH_SDC_DIR = /opt/signoff
SYNTH_VERSION := $(shell $(GATESYN) --version 2>/dev/null)

# Settings that a synthesis stamp covers
# Arguments: level
synth_settings = top=$1 vt=$(SYNTH_VT) threads=$(SYNTH_THREADS) effort=$(SYNTH_EFFORT) \
  dont_use=$(SYNTH_DONT_USE) keep=$(SYNTH_KEEP_MODULES) boxes=$(SYNTH_BLACKBOXES_$1) \
  resets=$(SYNTH_RESETS_$1) \
  max_slvt=$(SYNTH_MAX_SLVT_PERCENT) version=$(SYNTH_VERSION)
synth_inputs = $(SYNTH_SCRIPT) $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS_$1) $(wildcard $(SYNTH_SDC_DIR)/*.tcl)

# Run synthesis of one level
# Arguments: level, source files, SDC file, output folder
define synth_run
	rm -f $4/synth.v
	mkdir -p $4/reports
	SYNTH_TOP=$1 \
	SYNTH_OUT_DIR=$4 \
	SYNTH_NETLIST=$4/synth.v \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_LIBS="$(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS_$1)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_KEEP_MODULES="$(SYNTH_KEEP_MODULES)" \
	SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_$1)" \
	SYNTH_RESETS="$(SYNTH_RESETS_$1)" \
	SYNTH_SOURCES="$2" \
	SYNTH_SDC=$3 \
	SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
	$(GATESYN) $(SYNTH_SCRIPT) 2>&1 | tee $4/reports/synth.log; \
	test $${PIPESTATUS[0]} -eq 0
	grep -h "FLOW-040\|FLOW-046\|PROOF-001" $4/reports/synth.log > $4/reports/synth_summary.rpt || true
	python3 scripts/count_cells.py $4/synth.v --top $1 \
	  --max-slvt $(SYNTH_MAX_SLVT_PERCENT) > $4/reports/synth_cell_count.rpt || \
	  { cat $4/reports/synth_cell_count.rpt; exit 1; }
	head -18 $4/reports/synth_cell_count.rpt
	tail -1 $4/reports/synth_cell_count.rpt
endef

# Equivalence check
EQCHECK_TEMPLATE = tools/eqcheck_job.yaml.in
EQCHECK_JOB = tools/eqcheck_job.tcl
EQCHECK_THREADS = 4
EQCHECK_WALL_SECONDS = 3600
EQCHECK_VERSION := $(shell $(EQCHECK) --version 2>/dev/null)
equivalence_inputs = $(EQCHECK_TEMPLATE) $(EQCHECK_JOB) $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS_$1)
equivalence_settings = top=$1 clocks=$(EQUIVALENCE_CLOCKS_$1) constants=$(EQUIVALENCE_CONSTANTS_$1) \
  threads=$(EQCHECK_THREADS) wall=$(EQCHECK_WALL_SECONDS) version=$(EQCHECK_VERSION)

# Run the equivalence check of one level
# Arguments: level, output folder
# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real folder with copies of its inputs one folder below. It
# also refuses a slash in the name of an instance of a kept module, so the
# copy of the netlist has the slashes of flattened names turned into dots.
define equivalence_run
	rm -rf $2/eqcheck
	mkdir -p $2/eqcheck/inputs
	cp $2/synth_reference.v $2/synth_reference.v.boxes $2/eqcheck/inputs/
	sed -E ':next; s/(\\[^ /]*)\//\1./; t next' $2/synth.v > $2/eqcheck/inputs/synth.v
	cp -r $2/synth_stages $2/eqcheck/inputs/stages
	tclsh $(EQCHECK_JOB) $(EQCHECK_TEMPLATE) $2/synth_reference.findings \
	  $2/synth.v $2/eqcheck/job.yaml $1 \
	  "$(realpath $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS_$1))" "$(EQUIVALENCE_CLOCKS_$1)" \
	  "$(EQUIVALENCE_CONSTANTS_$1)" $(EQCHECK_THREADS) $(EQCHECK_WALL_SECONDS)
	cd $$(realpath $2/eqcheck) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -20 run.log; echo "equivalence: exit $$status (0 is a pass)"; test $$status -eq 0
endef

# Run the equivalence check of a stitched layout netlist
# Arguments: level, stitched netlist, output folder, RTL sources
# Scan is compared in functional mode: scan_en is held low and the scan_out
# ports come off both the reference and a copy of the netlist.
define equivalence_layout_run
	rm -rf $3/eqcheck_layout
	mkdir -p $3/eqcheck_layout/inputs
	$(GATESYN) ref --top $1 $(addprefix --lib ,$(realpath $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS_$1))) \
	  $(addprefix --blackbox ,$(SYNTH_BLACKBOXES_$1)) --remove-port scan_out \
	  --findings $3/eqcheck_layout/inputs/synth_reference.findings \
	  -o $3/eqcheck_layout/inputs/synth_reference.v $4 > $3/eqcheck_layout/reference.log 2>&1 || \
	  { tail $3/eqcheck_layout/reference.log; exit 1; }
	python3 tools/scan_netlist.py $2 $3/eqcheck_layout/inputs/synth.v
	sed -E -i ':next; s/(\\[^ /]*)\//\1./; t next' $3/eqcheck_layout/inputs/synth.v
	cp -r $3/synth_stages $3/eqcheck_layout/inputs/stages
	tclsh $(EQCHECK_JOB) $(EQCHECK_TEMPLATE) $3/eqcheck_layout/inputs/synth_reference.findings \
	  $3/eqcheck_layout/inputs/synth.v $3/eqcheck_layout/job.yaml $1 \
	  "$(realpath $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS_$1))" "$(EQUIVALENCE_CLOCKS_$1)" \
	  "$(EQUIVALENCE_CONSTANTS_$1)" $(EQCHECK_THREADS) $(EQCHECK_WALL_SECONDS)
	cd $$(realpath $3/eqcheck_layout) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -20 run.log; echo "equivalence of the layout netlist: exit $$status (0 is a pass)"; test $$status -eq 0
endef
