# RBF slice partition: sign-off configuration
include = "signoff/rbf_slice.limits.toml"
design = "designs/rbf_slice.json"

[files]
synth = "build/rbf_slice/synth/rbf_slice.v"
def = "build/rbf_slice/6_final.def"
gds = "build/rbf_slice/6_final.gds"

# macros and their simulation models
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/rbf_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rbf_slice.shift.sdc"]

# Port budgets, derived from the top's paths: every slice port is registered
# in the slice and again beside it in the spine, so 45% of the period goes to
# the outside (clock-to-output, up to 50 um of spine wire, derates) and 55% to
# the slice's own pin-to-register wire.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.3333]
output_ns = [0.0, 0.3333]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

# reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released by the slice's own synchronizer"

# register bus bits that no slice register takes
[[allow]]
what = "unread_input"
names = [
  "rbus_wdata[9]", "rbus_wdata[10]", "rbus_wdata[11]", "rbus_wdata[12]", "rbus_wdata[13]",
  "rbus_wdata[14]", "rbus_wdata[15]", "rbus_wdata[16]", "rbus_wdata[17]", "rbus_wdata[18]",
  "rbus_wdata[19]", "rbus_wdata[20]", "rbus_wdata[21]", "rbus_wdata[22]", "rbus_wdata[23]",
  "rbus_wdata[24]", "rbus_wdata[25]", "rbus_wdata[26]", "rbus_wdata[27]", "rbus_wdata[28]",
  "rbus_wdata[29]", "rbus_wdata[30]", "rbus_wdata[31]"
]
reason = "the register bus is 32 bits wide at every slice, and the slice's registers take write data bits 8:0 only"

# scan is stitched in the layout
[[inserted]]
hold = { test_scan_en = 0, test_mode = 0 }
ports = ["test_scan_in*", "test_scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

[power]
workload = "test=virus"
