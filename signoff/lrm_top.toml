include = "signoff/lrm_top.limits.toml"
design = "design.json"

[files]
synth = "build/top/synth/lrm_top.v"
def = "build/top/final/lrm_top.def"
gds = "build/top/final/lrm_top.gds"

# functional mode and scan shift
[[mode]]
name = "func"
sdc = ["constraints/lrm_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lrm_top_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[macro]]
name = "lrm_slice"
lef = "build/top/slice_views/lrm_slice.lef"
lib = { slow = "build/top/slice_views/lrm_slice_SS.lib", typical = "build/top/slice_views/lrm_slice_TT.lib", fast = "build/top/slice_views/lrm_slice_FF.lib" }

# Drivers and loads of the abutting blocks, as the constraints give them
[[timing.port]]
name = ["clk", "reg_clk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Test ports: no budget in func, a fifth of the period in shift
[[timing.port]]
name = ["scan_en", "test_mode", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_en", "test_mode", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Stream and register ports keep their functional budgets in shift
[[timing.port]]
name = ["in_valid", "in_data*", "in_ready"]
modes = ["shift"]
input_ns = [0.0, 0.290]
output_ns = [0.0, 0.290]

[[timing.port]]
name = ["rec_valid", "rec_data*", "rec_ready"]
modes = ["shift"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
