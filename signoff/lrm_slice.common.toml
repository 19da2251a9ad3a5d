# Settings that both revisions of the slice share

[[allow]]
what = "unread_input"
names = ["csr_addr[0]", "csr_addr[1]"]
reason = "registers are 32-bit words at byte addresses, and the interface specification ignores address bits 1 and 0"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no reset synchronizer for test_mode to bypass, and the port stays so that both levels share one test interface"

# The slice has a bench of its own, so its index SRAM is its only macro
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Port budgets of the slice, derived in the plan from a top register 100 to
# 250 um away (400 um for the beat of a north slice)
[[timing.port]]
name = "*"
input_ns = [0.01, 0.28]
output_ns = [-0.015, 0.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "beat_*"
input_ns = [0.01, 0.4]

[[timing.port]]
name = "hit_*"
output_ns = [-0.015, 0.4]

[[timing.port]]
name = "scan_*"
input_ns = [0.01, 0.45]
output_ns = [-0.015, 0.45]
