# Fill

source flow/common.tcl
source flow/$block.tcl

set flow_corners {slow fast}
set ::clock_tree_built 1
load_stage 6_eco
set_propagated_clock [all_clocks]

filler_placement $fill_cells
global_connect
check_placement

save_stage 6_final
routed_report 6_final
write_verilog $build/6_final.v
