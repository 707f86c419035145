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
if {$corner eq "slow"} {
  write_abstract_lef $build/views/$block.lef
}
write_timing_model -library_name ${block}_$corner $build/views/$block.$corner.lib
