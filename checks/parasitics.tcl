# Netlist and parasitics of one level, for the flat timing check

source flow/common.tcl

set stage $::env(LEVEL_STAGE)
set out $build/checks
file mkdir $out

read_db $build/$stage.odb
read_libraries
source $platform/setRC.tcl

# A routed level is extracted; before routing the wires are estimated from
# the placement. Shorts and opens are the sign-off's routing check's to
# judge, and timing is still wanted while a few remain, so the hook may let
# the extraction go on past them.
if {[string match 6_* $stage]} {
  set extraction_options {}
  set hook [file join $::env(CHECKS_HOOK_DIR) before_extraction.tcl]
  if {[file exists $hook]} {
    source $hook
  }
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$extraction_options
  write_spef $out/$stage.spef
} else {
  estimate_parasitics -placement -spef_file $out/$stage.spef
}
# Fill, taps and decaps have no timing, and the top holds millions of them
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/$stage.v
