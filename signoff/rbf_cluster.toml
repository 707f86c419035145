# RBF cluster top level: sign-off configuration
include = ["signoff/rbf_cluster.limits.toml", "signoff/rbf_cluster.power.toml"]
design = "design.json"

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
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released by a synchronizer in their own domain"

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
