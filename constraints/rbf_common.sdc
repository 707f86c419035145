# Derates, drivers and loads shared by every level and mode (ps, fF)

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Ports. A block's timing views are written without the driver (the flow sets
# views_without_drivers), which would else count into every arc of the view.
if {![info exists ::views_without_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 8 [all_outputs]
