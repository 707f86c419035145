# rbf_cluster resets and clock crossings, shared by both modes

# Resets
# rst_n and reg_rst_n are asynchronous and reach only reset synchronizers, so each gets a bound of one clk period instead of a budget.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}] $clk_period
# The core reset's bound ends at each slice's synchronizer, which the top sees
# only as the slice pin. The slice takes about 150 ps from its pin at SS, so
# the top keeps 500 ps of the period for the way to the pin.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_slice_*/rst_n] 500
# No hold check on the asynchronous resets: the synchronizers release them.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Register port crossing
# clk and reg_clk are asynchronous. Request and acknowledge cross through two-flop synchronizers, and address, data and read data are held while the synchronized levels qualify them, so each crossing is bounded to one clk period.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] $clk_period
# The reverse direction of the same crossing, with the same bound.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] $clk_period
# csr_write, csr_addr and csr_wdata are held for the whole request and sampled in clk only once the request level has crossed, so their bound is one clk period after the port budget.
set_max_delay -ignore_clock_latency -from [get_ports {csr_write csr_addr[*] csr_wdata[*]}] -to [get_clocks clk] [expr {$csr_budget + $clk_period}]
# No hold check across the asynchronous clocks: the bound above replaces it.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# The reverse direction, for the same reason.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
