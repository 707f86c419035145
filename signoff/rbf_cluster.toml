# RBF cluster top level: sign-off configuration
include = ["signoff/rbf_cluster.limits.toml", "signoff/rbf_cluster.power.toml"]
design = "design.json"
# The routing check alone ran past three hours on the cluster
patience = 3

[files]
synth = "build/rbf_cluster/synth/rbf_cluster.v"
def = "build/rbf_cluster/6_final.def"
gds = "build/rbf_cluster/6_final.gds"

# the slice partition, hardened once and placed eight times
[[macro]]
name = "rbf_slice"
lef = "build/rbf_slice/views/rbf_slice.lef"
gds = "build/rbf_slice/6_final.gds"
lib = { slow = "build/rbf_slice/views/rbf_slice.slow.lib", typical = "build/rbf_slice/views/rbf_slice.typical.lib", fast = "build/rbf_slice/views/rbf_slice.fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/rbf_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rbf_cluster.shift.sdc"]

# resets
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_slice_*.rst_n"]
modes = ["func"]
reason = "each slice releases the core reset through its own two-flop synchronizer, which the slice's own sign-off checks"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released by synchronizers in their own domain; the register port's two sides each take both resets together into a synchronizer of their own clock"

# register port
[[crossing]]
scheme = "synchroniser"
from = ["u_csr_port.request_level", "u_csr_port.answer_level"]
modes = ["func"]
reason = "four-phase handshake: the request level crosses into clk and the answer level back into reg_clk, each through two flip-flops"

# The port's inputs carry no clock of their own, so no synchronizer of
# theirs can qualify them: the request that flags them comes from reg_clk
[[crossing]]
scheme = "other"
from = ["csr_write", "csr_addr", "csr_wdata"]
to = ["u_csr_port.write_q", "u_csr_port.addr_q", "u_csr_port.wdata_q"]
modes = ["func"]
reason = "the four-phase port holds the write bit, address and data while its request is up, and clk loads them only once the request, synchronized through two flip-flops, is seen; the bench's register runs check the values taken"

[[crossing]]
scheme = "qualified"
from = ["u_csr_port.read_hold"]
to = ["u_csr_port.rdata_q"]
modes = ["func"]
reason = "the read data is held in clk while the answer level is up, and reg_clk loads it only once the synchronized answer is seen"

# scan data
[[crossing]]
scheme = "other"
from = ["test_scan_in"]
to = ["u_slice_*.test_scan_in"]
modes = ["func"]
reason = "scan data is taken only in shift, where test_scan_en is 1; in functional mode the scan enable is held at 0"

[[inserted]]
hold = { test_scan_en = 0, test_mode = 0 }
ports = ["test_scan_in*", "test_scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

# bumps as the power grid stage writes them (make BLOCK=rbf_cluster power-sources)
[[rebuilt]]
committed = "signoff/rbf_cluster.power.toml"
built = "build/rbf_cluster/power_sources.toml"

[power]
workload = "test=virus"
# The slice's timing views carry no power, and the cluster's run found none
# for it, so each slice instance gets the virus power of the slice's own
# whole run (typical corner, ed9fe43)
macro_mw.rbf_slice = 78.2
