# rbf_cluster, functional mode

set clk_period 740.74
set reg_clk_period 5000
set csr_budget 2250

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

source [file join [file dirname [info script]] rbf_common.sdc]

# Mode
# test_mode is static and low in functional operation, so every clock gate follows its enable.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports test_scan_en]

source /opt/signoff/sdc.tcl

# Fill, context and write channel ports on clk
set clk_inputs [get_ports -filter "direction == input" {fill* ctx_* wch*}]
set clk_outputs [get_ports -filter "direction == output" {fill* ctx_* wch*}]
set_input_delay {*}[at_mean_arrival clk] -max 300 $clk_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $clk_inputs
set_output_delay {*}[at_mean_arrival clk] -max 370 $clk_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $clk_outputs

# Register port on reg_clk
set csr_inputs [get_ports -filter "direction == input" csr_*]
set csr_outputs [get_ports -filter "direction == output" csr_*]
set_input_delay {*}[at_mean_arrival reg_clk] -max $csr_budget $csr_inputs
set_input_delay {*}[at_mean_arrival reg_clk] -min 0 $csr_inputs
set_output_delay {*}[at_mean_arrival reg_clk] -max $csr_budget $csr_outputs
set_output_delay {*}[at_mean_arrival reg_clk] -min 0 $csr_outputs

# Test ports: chains 0 to 35 and the scan enable on clk, chain 36 on reg_clk
set scan_clk_inputs [get_ports {test_scan_en test_scan_in[*]}]
set scan_clk_inputs [delete_from_list $scan_clk_inputs [get_ports {test_scan_in[36]}]]
set scan_clk_outputs [delete_from_list [get_ports {test_scan_out[*]}] [get_ports {test_scan_out[36]}]]
set_input_delay {*}[at_mean_arrival clk] -max 300 $scan_clk_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $scan_clk_inputs
set_output_delay {*}[at_mean_arrival clk] -max 370 $scan_clk_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $scan_clk_outputs
set_input_delay {*}[at_mean_arrival reg_clk] -max $csr_budget [get_ports {test_scan_in[36]}]
set_input_delay {*}[at_mean_arrival reg_clk] -min 0 [get_ports {test_scan_in[36]}]
set_output_delay {*}[at_mean_arrival reg_clk] -max $csr_budget [get_ports {test_scan_out[36]}]
set_output_delay {*}[at_mean_arrival reg_clk] -min 0 [get_ports {test_scan_out[36]}]

source [file join [file dirname [info script]] rbf_cluster.crossings.sdc]

# Scan data
# With test_scan_en held low no scan data is captured, and the shift mode times these paths at 10 ns; hold stays checked.
set_false_path -setup -from [get_ports {test_scan_in[*]}]
# The scan outputs carry data only in shift, which the shift mode times.
set_false_path -setup -to [get_ports {test_scan_out[*]}]
