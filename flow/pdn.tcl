# Power grid

source flow/common.tcl
source flow/$block.tcl

load_stage 2_floorplan

block_power_grid
set terminals [expr {$power_pins ? {} : {-dont_require_terminals}}]
check_power_grid -net VDD {*}$terminals
check_power_grid -net VSS {*}$terminals
report_macro_supply_landing $build/reports/3_pdn.macro_supply.rpt
if {[info procs write_power_sources] ne ""} {
  write_power_sources $build/power_sources.toml
}

run_hook after_pdn
save_stage 3_pdn
stage_report 3_pdn
