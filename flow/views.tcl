# Abstract and timing view of a block, one corner a session

source flow/common.tcl

set corner $::env(VIEW_CORNER)
if {$corner ne "slow"} {
  set ::env(STD_LIB_FILES) $::env([string toupper $corner]_STD_LIB_FILES)
}
set ::views_without_drivers 1
set ::clock_tree_built [expr {[string index $::env(VIEW_STAGE) 0] >= 5}]
load_stage $::env(VIEW_STAGE)
file mkdir $build/views

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {[string match 6_* $::env(VIEW_STAGE)]} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/views.$corner.spef
  read_spef $build/views.$corner.spef
} else {
  estimate_parasitics -placement
}

# The abstract keeps the block's shapes as drawn, grown by one unit only.
# With the default growth they merged over the ends of the wires that leave
# the east pins inside the block, and the top's router broke the spacing to
# them at 6 to 8 pins of every slice. Blocked up to the edge on every layer,
# the north test pins could only be reached by a via into the block's M6.
# A hook may add options, such as closing the block's inside. The raw
# abstract then gives each signal pin its own wire (flow/abstract_pins.py).
if {$corner eq "slow"} {
  set ::abstract_options {}
  run_hook before_abstract
  write_abstract_lef -bloat_factor 1 {*}$::abstract_options $build/views/$block.raw.lef
}

write_timing_model -library_name ${block}_$corner $build/views/$block.$corner.lib
