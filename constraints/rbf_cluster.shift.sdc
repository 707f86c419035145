# rbf_cluster, scan shift

set clk_period 10000
set port_budget 2500
set csr_budget $port_budget

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

source [file join [file dirname [info script]] rbf_common.sdc]

# Mode
# Scan shift holds test_mode high, which opens every clock gate.
set_case_analysis 1 [get_ports test_mode]
# Scan shift holds test_scan_en high for the whole pattern load.
set_case_analysis 1 [get_ports test_scan_en]

source /opt/signoff/sdc.tcl

# Ports: 2.5 ns on every port, on the clock of its registers
set reg_clk_inputs [get_ports -filter "direction == input" {csr_* test_scan_in[36]}]
set reg_clk_outputs [get_ports -filter "direction == output" {csr_* test_scan_out[36]}]
set clk_inputs [delete_from_list [all_inputs -no_clocks] [concat $reg_clk_inputs [get_ports {rst_n reg_rst_n test_mode test_scan_en}]]]
set clk_outputs [delete_from_list [all_outputs] $reg_clk_outputs]
set_input_delay {*}[at_mean_arrival clk] -max $port_budget $clk_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $clk_inputs
set_output_delay {*}[at_mean_arrival clk] -max $port_budget $clk_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $clk_outputs
set_input_delay {*}[at_mean_arrival reg_clk] -max $port_budget $reg_clk_inputs
set_input_delay {*}[at_mean_arrival reg_clk] -min 0 $reg_clk_inputs
set_output_delay {*}[at_mean_arrival reg_clk] -max $port_budget $reg_clk_outputs
set_output_delay {*}[at_mean_arrival reg_clk] -min 0 $reg_clk_outputs

source [file join [file dirname [info script]] rbf_cluster.crossings.sdc]
