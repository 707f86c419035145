# Floorplan and scan flop swap

source flow/common.tcl
source flow/scan.tcl
source flow/$block.tcl

read_physical_libraries
read_libraries
read_verilog $build/synth/$block.v
link_design $block
read_constraints
run_hook after_load

# Synthesis leaves buffer trees to the layout, which rebuilds them once
# cells have places
remove_buffers

block_floorplan
place_block_macros
place_block_pins

# Taps: every 25 um in a row, staggered between rows, so that no cell is
# farther than the kit's 30 um from one along either well
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
tap_short_rows $::env(TAP_CELL)

swap_scan_flops test_scan_en
if {[info procs place_block_regions] ne ""} {
  place_block_regions
}

# Regions for registers that must stand beside a macro, on the scan flops
if {[info procs block_regions] ne ""} {
  block_regions
}

run_hook after_floorplan
save_stage 2_floorplan
stage_report 2_floorplan
