# Settings that both revisions of the top share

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


[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32-bit words at byte addresses, and the interface specification ignores address bits 1 and 0"

# Register port handshake between reg_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_regs.ack_flag"]
reason = "the request enters clk and the acknowledge enters reg_clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.port_we", "u_regs.port_addr", "u_regs.port_wdata"]
reason = "the access fields are held while the request is high and are taken only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_hold"]
reason = "the read data is held until the acknowledge falls and is loaded into reg_rdata on the synchronized acknowledge's rising edge"

# Resets, asserted asynchronously and released through their synchronizers.
# In scan shift test_mode bypasses the synchronizers, so the entries hold in
# the functional mode only.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage_first", "u_core_reset.stage_second"]
modes = ["func"]
reason = "rst_n clears the core reset synchronizer at once and is released on its second clk edge"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_regs.u_port_reset.stage_first", "u_regs.u_port_reset.stage_second", "u_regs.u_handshake_reset.stage_first", "u_regs.u_handshake_reset.stage_second"]
modes = ["func"]
reason = "reg_rst_n has a synchronizer in reg_clk for the port and one in clk for the core half of the handshake"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["core_rst_n", "slice_rst_n"]
modes = ["func"]
reason = "the synchronized core reset passes one more register for the top and each slice, which takes the synchronizer's asynchronous assertion at its next clk edge and holds it for the four or more cycles of a reset, and its release one cycle after the synchronizer's"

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
