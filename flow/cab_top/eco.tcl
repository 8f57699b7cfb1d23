# Top routed repair

# Time the routed design on extracted wires
extract_parasitics -ext_model_file $rules_file
write_spef $build_dir/route_eco.spef
read_spef $build_dir/route_eco.spef

# Repair setup and hold at both corners, then route the changed nets again
global_route -start_incremental
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
