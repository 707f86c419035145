# Placement and scan stitching

source flow/common.tcl
source flow/scan.tcl
source flow/$block.tcl

load_stage 3_pdn

# A first placement with the pins where the floorplan left them, then the
# pins by connectivity inside their edge intervals
global_placement -skip_io -density $place_density
place_block_pins

global_placement -timing_driven -routability_driven -density $place_density
set port_registers {}
if {[info procs place_port_registers] ne ""} {
  set port_registers [place_port_registers]
}

stitch_scan_chains $scan_chains $build/scan_chains.txt
global_placement -incremental -timing_driven -density $place_density
foreach register $port_registers {
  $register setPlacementStatus PLACED
}

# A buffer at every port. buffer_ports passes by test_mode, which is under
# case analysis, so it gets its own.
buffer_ports
insert_buffer -net test_mode -buffer_cell $port_buffer -buffer_name test_mode_port -net_name test_mode_port

# Timing repair takes a port buffer out again where its path is short of time
# (ctx_start lost its own after the clock tree), so every port net but the
# clock's stays as it is from here on
set held_ports [concat [all_inputs -no_clocks] [all_outputs]]
if {[info exists free_ports]} {
  set held_ports [delete_from_list $held_ports [get_ports $free_ports]]
}
set_dont_touch [get_nets -of_objects $held_ports]

estimate_parasitics -placement
repair_design
run_hook after_repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

run_hook after_place
save_stage 4_place
write_verilog $build/4_place.v
stage_report 4_place
