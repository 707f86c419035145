# Detailed routing

source flow/common.tcl
source flow/$block.tcl

set flow_corners {slow fast}
set ::clock_tree_built 1
load_stage 6_groute
set_propagated_clock [all_clocks]

detailed_route -output_drc $build/reports/6_route_drc.rpt -droute_end_iter 64 -verbose 0
check_antennas -report_file $build/reports/6_route_antenna.rpt
run_hook after_route
save_stage 6_route
routed_report 6_route
write_verilog $build/6_route.v
