# Global routing and repair on its wires

source flow/common.tcl
source flow/$block.tcl

set flow_corners {slow fast}
set ::clock_tree_built 1
load_stage 5_cts
set_propagated_clock [all_clocks]

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $route_adjustment
global_route -congestion_report_file $build/reports/6_congestion.rpt -allow_congestion
estimate_parasitics -global_routing
run_hook after_global_route
reread_constraints
repair_timing -setup
if {[info exists hold_cells]} {
  unset_dont_use [get_lib_cells $hold_cells]
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/reports/6_congestion.rpt
estimate_parasitics -global_routing
reread_constraints

save_stage 6_groute
stage_report 6_groute
report_clock_skew >> $build/reports/6_groute.rpt
