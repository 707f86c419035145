# Netlist and parasitics of one level, for the flat timing check

source flow/common.tcl

set stage $::env(LEVEL_STAGE)
set out $build/checks
file mkdir $out

read_db $build/$stage.odb
read_libraries
source $platform/setRC.tcl

# A routed level takes the parasitics that its stage wrote (extracted as
# sign-off extracts them); before routing the wires are estimated from the
# placement
if {[string match 6_* $stage]} {
  file copy -force $build/$stage.spef $out/$stage.spef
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
