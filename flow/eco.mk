# Top ECO layout rules

# The ECO takes the released top's final database and the patched top's
# netlist, and writes its layout to the ECO folder. The released top and the
# partition are only read.
ECO_DIR ?= $(BUILD)/cab_top_eco
ECO_RELEASE_DIR = $(BUILD)/cab_top
NETLIST_cab_top_eco ?= $(ECO_DIR)/synth.v
SDC_cab_top_eco ?= $(SDC_cab_top)
ECO_THREADS = 6
ECO_ROUTE_THREADS = 8
ECO_ENV = RELEASE_DIR=$(ECO_RELEASE_DIR) ECO_NETLIST_HOOK=$(ECO_NETLIST_HOOK) ECO_REPAIR_HOOK=$(ECO_REPAIR_HOOK)

# Settings and views that every ECO step reads
ECO_COMMON = $(FLOW_COMMON) flow/eco.mk $(call FLOW_BLOCK,cab_top) $(call FLOW_BLOCK,cab_top_eco) flow/cab_top_eco/changes.tcl \
  $(FLOW_VIEW_FILES_cab_top)
ECO_TIMING = $(ECO_COMMON) $(SDC_cab_top_eco) flow/corners.tcl flow/cab_top/clock.tcl $(ECO_REPAIR_HOOK)

# Target netlist: the patched synthesis with the released scan swap and
# segments
$(ECO_DIR)/target.stamp: $(NETLIST_cab_top_eco) FORCE
	$(call update_stamp,$@,version=$(FLOW_VERSION),$(NETLIST_cab_top_eco) $(ECO_RELEASE_DIR)/scan_chains.tsv \
	  $(ECO_COMMON) flow/scan_swap.tcl flow/cab_top_eco/target.tcl)

$(ECO_DIR)/target.v: $(ECO_DIR)/target.stamp
	$(call flow_run,cab_top_eco,cab_top_eco/target,target,$(ECO_ENV),$(ECO_THREADS))
	cat $(ECO_DIR)/reports/target_scan.rpt | head -4

# Released database with the target netlist brought in
$(ECO_DIR)/eco_netlist.stamp: $(ECO_DIR)/target.v FORCE
	$(call update_stamp,$@,version=$(FLOW_VERSION),$(ECO_RELEASE_DIR)/final.odb $(ECO_DIR)/target.v \
	  $(ECO_COMMON) flow/corners.tcl flow/cab_top_eco/netlist.tcl $(ECO_NETLIST_HOOK))

$(ECO_DIR)/eco_netlist.odb: $(ECO_DIR)/eco_netlist.stamp
	$(call flow_run,cab_top_eco,cab_top_eco/netlist,eco_netlist,$(ECO_ENV),$(ECO_THREADS))
	head -4 $(ECO_DIR)/reports/netlist_changes.rpt

# New cells placed beside their connections, released cells locked
$(ECO_DIR)/eco_place.stamp: $(ECO_DIR)/eco_netlist.odb FORCE
	$(call update_stamp,$@,version=$(FLOW_VERSION),$(ECO_DIR)/eco_netlist.odb $(ECO_COMMON) flow/cab_top_eco/place.tcl)

$(ECO_DIR)/eco_place.odb: $(ECO_DIR)/eco_place.stamp
	$(call flow_run,cab_top_eco,cab_top_eco/place,eco_place,$(ECO_ENV),$(ECO_THREADS))
	cat $(ECO_DIR)/reports/eco_place.rpt

# New flops on clock leaves and scan segments
$(ECO_DIR)/eco_connect.stamp: $(ECO_DIR)/eco_place.odb FORCE
	$(call update_stamp,$@,version=$(FLOW_VERSION),$(ECO_DIR)/eco_place.odb $(ECO_RELEASE_DIR)/scan_chains.tsv \
	  $(ECO_COMMON) flow/cab_top_eco/connect.tcl)

$(ECO_DIR)/eco_connect.odb: $(ECO_DIR)/eco_connect.stamp
	$(call flow_run,cab_top_eco,cab_top_eco/connect,eco_connect,$(ECO_ENV),$(ECO_THREADS))
	grep -E "^(new_|scan_)" $(ECO_DIR)/reports/eco_connect.rpt

# Changed nets routed globally, timing and hold repaired
$(ECO_DIR)/eco.stamp: $(ECO_DIR)/eco_connect.odb FORCE
	$(call update_stamp,$@,version=$(FLOW_VERSION),$(ECO_DIR)/eco_connect.odb $(ECO_TIMING) flow/cab_top_eco/groute.tcl)

$(ECO_DIR)/eco.odb: $(ECO_DIR)/eco.stamp
	$(call flow_run,cab_top_eco,cab_top_eco/groute,eco,$(ECO_ENV),$(ECO_THREADS))
	$(call route_overflow,$(ECO_DIR)/reports/eco.log,$(ECO_DIR)/reports/eco_overflow.rpt)
	cat $(ECO_DIR)/reports/eco_overflow.rpt
	grep -E "^(slow|fast) " $(ECO_DIR)/reports/eco_corners.rpt
	grep slack_ps $(ECO_DIR)/reports/eco_republish_paths.rpt
	head -6 $(ECO_DIR)/reports/eco_changes.rpt

# Changed nets routed in detail and timed on extracted wires
$(ECO_DIR)/route.stamp: $(ECO_DIR)/eco.odb FORCE
	$(call update_stamp,$@,version=$(FLOW_VERSION),$(ECO_DIR)/eco.odb $(ECO_TIMING) flow/cab_top_eco/route.tcl)

$(ECO_DIR)/route.odb: $(ECO_DIR)/route.stamp
	$(call flow_run,cab_top_eco,cab_top_eco/route,route,$(ECO_ENV),$(ECO_ROUTE_THREADS))
	cat $(ECO_DIR)/reports/route_summary.rpt

# Fill, final views and the merged GDS, as for the released top, and the
# scan description of the changed chains
ECO_SCAN_LISTS = $(ECO_DIR)/scan_lists
$(ECO_DIR)/finish.stamp: $(ECO_DIR)/route.odb $(FINISH_BLOCK_GDS_cab_top) FORCE
	$(call update_stamp,$@,version=$(FLOW_VERSION),$(ECO_DIR)/route.odb $(ECO_DIR)/scan_chains.tsv $(ECO_COMMON) \
	  $(FINISH_SCRIPTS) $(FINISH_BLOCK_GDS_cab_top) scripts/scan_description.tcl)

$(ECO_DIR)/final.odb: $(ECO_DIR)/finish.stamp
	$(call flow_run,cab_top_eco,finish,finish,KLAYOUT=$(KLAYOUT) BLOCK_GDS="$(FINISH_BLOCK_GDS_cab_top)",$(ECO_THREADS))
	$(call flow_picture,cab_top_eco,final)
	rm -rf $(ECO_SCAN_LISTS) $(ECO_DIR)/scan
	mkdir -p $(ECO_SCAN_LISTS)/cab_part $(ECO_SCAN_LISTS)/cab_top
	cp $(BUILD)/cab_part/scan_chains.tsv $(ECO_SCAN_LISTS)/cab_part/
	cp $(ECO_DIR)/scan_chains.tsv $(ECO_SCAN_LISTS)/cab_top/
	tclsh scripts/scan_description.tcl $(ECO_SCAN_LISTS) $(ECO_DIR)/scan
	sed -i '1s#stitched at the first placement of cab_top#stitched at the first placement of cab_top and flow/cab_top_eco/connect.tcl extended with the flops of the ECO#' \
	  $(ECO_DIR)/scan/cab_top_segments.txt
	cat $(ECO_DIR)/reports/finish_summary.rpt
	{ echo "# global route"; cat $(ECO_DIR)/reports/eco_overflow.rpt; grep -E "^(slow|fast) " $(ECO_DIR)/reports/eco_corners.rpt; \
	  echo "# detailed route"; cat $(ECO_DIR)/reports/route_summary.rpt; \
	  echo "# scan"; grep -E "^(scan_|segment )" $(ECO_DIR)/reports/eco_connect.rpt; \
	  echo "# clock"; grep -E "^clock_buffer" $(ECO_DIR)/reports/eco_connect.rpt; \
	  echo "# republish paths"; grep slack_ps $(ECO_DIR)/reports/route_republish_paths.rpt; } > $(ECO_DIR)/reports/eco_summary.rpt

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb

# Pictures of the changed top, the second with the cells that the ECO added
# to the released top
$(eval $(call flow_picture_rules,cab_top_eco))
$(eval $(call flow_picture_rules,cab_top_eco,changes,PICTURE_REFERENCE=$(ECO_RELEASE_DIR)/final.def))

eco-cab_top_eco: $(ECO_DIR)/eco.odb
route-cab_top_eco: $(ECO_DIR)/route.odb
finish-cab_top_eco: $(ECO_DIR)/final.odb

# Trace every chain of the changed top against its chain list, with the
# top's own rules
check-scan-cab_top_eco: $(ECO_DIR)/final.odb
	LEVEL=cab_top BUILD_DIR=$(ECO_DIR) STAGE=final PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) -no_init -threads $(PNR_THREADS) -exit scripts/check_scan.tcl

.PHONY: eco-cab_top_eco route-cab_top_eco finish-cab_top_eco check-scan-cab_top_eco
