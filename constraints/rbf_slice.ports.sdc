# rbf_slice port budgets, shared by both modes

# Every slice port is registered inside the slice, and the top registers each
# slice signal beside the slice, so each port path runs register to register
# with the top's wire in between. The outside share is 45% of the period
# (333 ps at 740.74 ps): top clock-to-output near 60 ps at SS, up to 50 um of
# spine wire with one buffer near 40 ps, and the 5% derate, so about half of it
# is margin. The slice keeps 55% (about 385 ps) for its own pin-to-register
# wire across the core, some 215 um wide.
set port_budget [expr {0.45 * $clk_period}]

set data_inputs [get_ports -filter "direction == input" {fill_* ctx_* slot_* flush_* rbus_* test_scan_*}]
set data_outputs [all_outputs]

source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk] -max $port_budget $data_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $data_inputs
set_output_delay {*}[at_mean_arrival clk] -max $port_budget $data_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $data_outputs

# Reset
# rst_n is asynchronous and reaches only the reset synchronizer, so it gets a bound of one period instead of a budget.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
# No hold check on the asynchronous reset: the synchronizer releases it.
set_false_path -hold -from [get_ports rst_n]
