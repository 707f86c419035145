# Clock tree

source flow/common.tcl
source flow/$block.tcl

set flow_corners {slow fast}
load_stage 4_place

# The tree builder gives SRAMs a tree of their own, which arrives well before
# the registers' and costs hold buffers on every macro input. Their clock pins
# leave the builder and join the register tree next to them afterwards.
set macro_clocks [detach_macro_clocks]

set_wire_rc -clock -layer M5
set distance [expr {[info exists cts_buffer_distance] ? [list -distance_between_buffers $cts_buffer_distance] : {}}]
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable \
  -max_skew $cts_max_skew {*}$distance
attach_macro_clocks $macro_clocks

set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

# Port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
reread_constraints
repair_timing -setup
if {[info exists hold_cells]} {
  unset_dont_use [get_lib_cells $hold_cells]
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

run_hook after_cts
save_stage 5_cts
stage_report 5_cts
report_clock_skew >> $build/reports/5_cts.rpt
