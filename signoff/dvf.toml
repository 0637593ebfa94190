include = "signoff/dvf.limits.toml"
design = "design.json"
patience = 3

# axil_clk is clk divided by two at the chip top, so the two keep a fixed phase.
related_clocks = [["axil_clk", "clk"]]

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

# The chains can also be shifted at the core clock in functional mode's timing,
# from a test controller on the chip that takes 400 ps of each side, as the
# functional SDC sets.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.400]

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

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_axis_trk_tdata[16]", "s_axis_trk_tdata[17]", "s_axis_trk_tdata[18]", "s_axis_trk_tdata[19]", "s_axis_trk_tdata[28]", "s_axis_trk_tdata[29]", "s_axis_trk_tdata[30]", "s_axis_trk_tdata[31]", "s_axis_trk_tdata[32]", "s_axis_trk_tdata[33]", "s_axis_trk_tdata[34]", "s_axis_trk_tdata[35]", "s_axis_trk_tdata[44]", "s_axis_trk_tdata[56]", "s_axis_trk_tdata[57]", "s_axis_trk_tdata[80]", "s_axis_trk_tdata[81]", "s_axis_trk_tdata[82]", "s_axis_trk_tdata[83]", "s_axis_trk_tdata[84]", "s_axis_trk_tdata[85]", "s_axis_trk_tdata[86]", "s_axis_trk_tdata[87]", "s_axis_trk_tdata[88]", "s_axis_trk_tdata[89]", "s_axis_trk_tdata[90]", "s_axis_trk_tdata[91]", "s_axis_trk_tdata[92]", "s_axis_trk_tdata[93]", "s_axis_trk_tdata[94]", "s_axis_trk_tdata[95]"]
reason = "the track record keeps phi0[11:4], tanl[15:8], z0[11:1] and d0[12:2], and bits 95:80 of the track word are reserved"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words and address bits 1:0 are ignored"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the port answers only OKAY and SLVERR, whose low bit is 0"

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

[[coverage.exclude]]
module = "dvf_axil_regs"
text = ["default: begin"]
reason = "The transfer state never takes its two unused codes, and a configuration write is only decoded at the addresses that the case statement lists."

[[coverage.exclude]]
module = "dvf_clusterer"
text = ["count_sum[9] ? 9'd511"]
reason = "An event has at most 496 pairs, so a cluster count stops at 496 and never reaches the clamp at 511."
