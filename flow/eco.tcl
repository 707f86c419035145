# Timing ECO on the routed block

source flow/common.tcl
source flow/$block.tcl

set flow_corners {slow fast}
set ::clock_tree_built 1
load_stage 6_route
set_propagated_clock [all_clocks]

# Repair on the extracted wires, so that only real misses are touched. On
# global routes the repair resized some 5,600 cells of paths that met and
# left the extracted setup slack 10 ps lower.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_eco_input.spef
foreach corner $flow_corners {
  read_spef -corner $corner $build/6_eco_input.spef
}

# The router then redoes only the nets of the cells that the repair added,
# sized or moved, and keeps every other wire
global_route -start_incremental
reread_constraints
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
repair_design -slew_margin $eco_slew_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/6_eco_congestion.rpt
detailed_route -output_drc $build/reports/6_eco_drc.rpt -verbose 0
check_antennas -report_file $build/reports/6_eco_antenna.rpt

run_hook after_eco
save_stage 6_eco
routed_report 6_eco
