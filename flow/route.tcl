# Routing

source flow/common.tcl
source flow/$block.tcl

set flow_corners {slow fast}
set ::clock_tree_built 1
load_stage 5_cts
set_propagated_clock [all_clocks]

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $route_adjustment
global_route -congestion_report_file $build/reports/6_congestion.rpt -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup
if {[info exists hold_cells]} {
  unset_dont_use [get_lib_cells $hold_cells]
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/reports/6_congestion.rpt
estimate_parasitics -global_routing
stage_report 6_groute
save_stage 6_groute

detailed_route -output_drc $build/reports/6_route_drc.rpt -droute_end_iter 64 -verbose 0
check_antennas -report_file $build/reports/6_route_antenna.rpt
run_hook after_route
save_stage 6_route
routed_report 6_route
write_verilog $build/6_route.v
