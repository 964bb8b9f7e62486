# Routing stage

source flow/lib/common.tcl
open_stage cts
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $constraint_file

# Route globally and repair on its parasitics
set_global_routing_layer_adjustment M2-M7 $route_adjustment
global_route -congestion_report_file $out_dir/reports/route.congestion.rpt
estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

# Route in detail
detailed_route -output_drc $out_dir/reports/route.drc.rpt -droute_end_iter 64 -or_seed 1
estimate_parasitics -global_routing

save_stage route
