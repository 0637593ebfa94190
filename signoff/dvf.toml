include = "signoff/dvf.limits.toml"
design = "design.json"
patience = 3

[vars]
build = "build/flow"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dvf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dvf_shift.sdc"]

# A neighbouring correlator block drives every input through a mid-size buffer,
# and every output sees a few gate inputs over a short abutted wire.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# In shift mode the tester takes 40 percent of the 4 ns period outside the block.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# The kit's models are empty or OR each write into the old word.
[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n"]
modes = ["func"]
reason = "outside resets, each entering only two-stage reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "axil_rst_n"]
modes = ["shift"]
reason = "scan_mode routes both resets around the synchronizers, and the tester holds them inactive while the chains shift"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are added after synthesis, and scan_out is tied low in the RTL"
