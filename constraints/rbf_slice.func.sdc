# rbf_slice, functional mode

set clk_period 740.74

# Clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

source [file join [file dirname [info script]] rbf_common.sdc]

# The SRAM macros have a typical view only, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
# The late side of the same macro derate.
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Mode
# test_mode is static and low in functional operation, so every clock gate follows its enable.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports test_scan_en]

source [file join [file dirname [info script]] rbf_slice.ports.sdc]

