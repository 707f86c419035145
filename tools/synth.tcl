# Synthesis of one level; the settings arrive from tools.mk in the environment

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(THREADS)

# SS standard cells in every Vt first, since the first library sets the
# units; macros and the slice's view last
foreach lib [concat $::env(STD_LIB_FILES) $::env(MACRO_LIB_FILES) $::env(BLOCK_LIB_FILES)] {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)

# Wires from the LEF
foreach lef [concat $::env(TECH_LEF) $::env(STD_LEF_FILES) $::env(MACRO_LEF_FILES) $::env(BLOCK_LEF_FILES)] {
  read_lef $lef
}

# One tie cell for each constant output, which the scan stitching removes
set_tie_cells -per_port

# Registers stay one for one with the RTL, in the RTL's polarity, so that
# the register checks and the scan swap see every flop the RTL names
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_reset_inputs $::env(SYNTH_RESETS)
read_rtl -top $top -include $::env(RTL_INCLUDE) {*}$::env(SYNTH_SOURCES)
link_design $top

# Instantiated clock gates stay, also where their enable is constant
set gates [get_cells -hierarchical *u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# The stages guide the equivalence check of the netlists that follow
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
report_estimate > $out/estimate.rpt
report_memories > $out/memories.rpt
report_self_check > $out/self_check.rpt
write_netlist $out/$top.v
