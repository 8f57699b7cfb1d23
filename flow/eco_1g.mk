# Metal-only change layout rules, 1 GHz top

# The change reads the grade top's final database and writes its layout to
# its own folder. Only connections of spare cells, tie cells and wires
# change; the base top and its partition are only read.
ECO_1G_BASE_DIR = $(BUILD)/cab_top_1g
ECO_1G_THREADS = 6
ECO_1G_COMMON = $(FLOW_COMMON) flow/eco_1g.mk $(call FLOW_BLOCK,cab_top_1g) $(call FLOW_BLOCK,cab_top_1g_eco) \
  $(FLOW_INHERITED_cab_top_1g) $(FLOW_VIEW_FILES_cab_top_1g)
ECO_1G_ENV = BASE_DIR=$(ECO_1G_BASE_DIR)

# Nets of the base that the change taps, found by simulating the base
# netlist's logic around the register block, and the change's gates
# checked on them against the register block's function
ECO_1G_TAP_LIBS = $(SYNTH_CELL_LIBS)
ECO_1G_TAPS = python3 flow/cab_top_1g_eco/find_taps.py --liberty $(ECO_1G_TAP_LIBS)

$(ECO_1G_DIR)/taps.stamp: $(ECO_1G_BASE_DIR)/final.odb FORCE
	$(call update_stamp,$@,version=$(FLOW_VERSION),$(ECO_1G_BASE_DIR)/final.v $(ECO_1G_BASE_DIR)/final.def \
	  $(ECO_1G_TAP_LIBS) flow/cab_top_1g_eco/find_taps.py flow/cab_top_1g_eco/gates.tcl)

$(ECO_1G_DIR)/taps.tcl: $(ECO_1G_DIR)/taps.stamp
	mkdir -p $(ECO_1G_DIR)/reports
	$(ECO_1G_TAPS) --gates flow/cab_top_1g_eco/gates.tcl --def $(ECO_1G_BASE_DIR)/final.def \
	  --tcl $@.new --report $(ECO_1G_DIR)/reports/taps.rpt $(ECO_1G_BASE_DIR)/final.v
	mv $@.new $@

# Failure run of the tap finder: base_refused's driver turned from OR to
# AND in a copy of the netlist, which must leave that tap unfound
taps-fault-cab_top_1g_eco: $(ECO_1G_BASE_DIR)/final.odb
	@mkdir -p $(ECO_1G_DIR)/faults
	sed -f tests/cases/find_taps_refusal_and.sed $(ECO_1G_BASE_DIR)/final.v > $(ECO_1G_DIR)/faults/final_and.v
	@! cmp -s $(ECO_1G_BASE_DIR)/final.v $(ECO_1G_DIR)/faults/final_and.v || \
	  { echo "find_taps: tests/cases/find_taps_refusal_and.sed changes nothing in this netlist"; exit 1; }
	@if $(ECO_1G_TAPS) --tcl $(ECO_1G_DIR)/faults/taps.tcl --report $(ECO_1G_DIR)/faults/taps.rpt \
	  $(ECO_1G_DIR)/faults/final_and.v > $(ECO_1G_DIR)/faults/taps.log 2>&1; then \
	  echo "find_taps: the broken netlist passed"; exit 1; \
	fi
	@grep -q "base_refused: no net" $(ECO_1G_DIR)/faults/taps.log || \
	  { tail -5 $(ECO_1G_DIR)/faults/taps.log; echo "find_taps: the broken netlist failed for another reason"; exit 1; }
	@echo "find_taps: failed on the broken netlist as it must"

# Spare cells connected in place of their ties
$(ECO_1G_DIR)/change.stamp: $(ECO_1G_DIR)/taps.tcl FORCE
	$(call update_stamp,$@,version=$(FLOW_VERSION),$(ECO_1G_BASE_DIR)/final.odb $(ECO_1G_DIR)/taps.tcl \
	  $(ECO_1G_COMMON) flow/cab_top_1g_eco/gates.tcl flow/cab_top_1g_eco/change.tcl)

$(ECO_1G_DIR)/eco_change.odb: $(ECO_1G_DIR)/change.stamp
	$(call flow_run,cab_top_1g_eco,cab_top_1g_eco/change,change,$(ECO_1G_ENV),$(ECO_1G_THREADS))
	head -3 $(ECO_1G_DIR)/reports/eco_change.rpt

# Changed nets routed, every other wire held
$(ECO_1G_DIR)/route.stamp: $(ECO_1G_DIR)/eco_change.odb FORCE
	$(call update_stamp,$@,version=$(FLOW_VERSION),$(ECO_1G_DIR)/eco_change.odb $(ECO_1G_DIR)/changed_nets.txt \
	  $(ECO_1G_COMMON) $(SDC_cab_top) flow/corners.tcl flow/route_faults.tcl flow/cab_top_1g/clock.tcl \
	  flow/cab_top_1g_eco/route.tcl)

$(ECO_1G_DIR)/route.odb: $(ECO_1G_DIR)/route.stamp
	$(call flow_run,cab_top_1g_eco,cab_top_1g_eco/route,route,$(ECO_1G_ENV),$(ECO_1G_THREADS))
	cat $(ECO_1G_DIR)/reports/route_summary.rpt

# Final views and the merged GDS, as for the base top, the base's scan
# chains, which the change keeps, and the nets and layers that changed
ECO_1G_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

$(ECO_1G_DIR)/finish.stamp: $(ECO_1G_DIR)/route.odb $(FINISH_BLOCK_GDS_cab_top_1g) FORCE
	$(call update_stamp,$@,version=$(FLOW_VERSION),$(ECO_1G_DIR)/route.odb $(ECO_1G_BASE_DIR)/final.def \
	  $(ECO_1G_BASE_DIR)/scan_chains.tsv $(ECO_1G_COMMON) $(FINISH_SCRIPTS) $(FINISH_BLOCK_GDS_cab_top_1g) \
	  flow/cab_top_1g_eco/layers.py)

$(ECO_1G_DIR)/final.odb: $(ECO_1G_DIR)/finish.stamp
	$(call flow_run,cab_top_1g_eco,finish,finish,KLAYOUT=$(KLAYOUT) BLOCK_GDS="$(FINISH_BLOCK_GDS_cab_top_1g)",$(ECO_1G_THREADS))
	$(call flow_picture,cab_top_1g_eco,final)
	rm -rf $(ECO_1G_DIR)/scan
	cp $(ECO_1G_BASE_DIR)/scan_chains.tsv $(ECO_1G_DIR)/scan_chains.tsv
	cp -r $(ECO_1G_BASE_DIR)/scan $(ECO_1G_DIR)/scan
	python3 flow/cab_top_1g_eco/layers.py $(ECO_1G_BASE_DIR)/final.def $(ECO_1G_DIR)/final.def \
	  $(addprefix --lef ,$(ECO_1G_LEFS)) --report $(ECO_1G_DIR)/reports/eco_layers.rpt \
	  --nets $(ECO_1G_DIR)/reports/nets_rerouted.txt
	cat $(ECO_1G_DIR)/reports/finish_summary.rpt
	head -5 $(ECO_1G_DIR)/reports/eco_layers.rpt

$(ECO_1G_DIR)/final.gds: $(ECO_1G_DIR)/final.odb

# Pictures of the changed top, the second with the changed nets
$(eval $(call flow_picture_rules,cab_top_1g_eco))

change-cab_top_1g_eco: $(ECO_1G_DIR)/eco_change.odb
route-cab_top_1g_eco: $(ECO_1G_DIR)/route.odb
finish-cab_top_1g_eco: $(ECO_1G_DIR)/final.odb

# Trace every chain of the changed top against its chain list, with the
# top's own rules
check-scan-cab_top_1g_eco: $(ECO_1G_DIR)/final.odb
	LEVEL=cab_top_1g BUILD_DIR=$(ECO_1G_DIR) STAGE=final PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) -no_init -threads $(PNR_THREADS) -exit scripts/check_scan.tcl

check-spares-cab_top_1g_eco: $(ECO_1G_DIR)/final.odb
	LEVEL=cab_top_1g BUILD_DIR=$(ECO_1G_DIR) STAGE=final PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) -no_init -threads $(PNR_THREADS) -exit scripts/check_spares.tcl

.PHONY: taps-fault-cab_top_1g_eco change-cab_top_1g_eco route-cab_top_1g_eco finish-cab_top_1g_eco check-scan-cab_top_1g_eco check-spares-cab_top_1g_eco

# Pictures of release 1.3: the base top with its spare clusters, and the
# changed top with the nets that the change routed
$(eval $(call flow_picture_rules,cab_top_1g,spares))
$(eval $(call flow_picture_rules,cab_top_1g_eco,nets,PICTURE_NETS=$(ECO_1G_DIR)/reports/nets_rerouted.txt))
