include = "signoff/iocu_order.limits.toml"
design = "designs/iocu_order.json"

[files]
synth = "build/iocu_order/synth.v"
def = "build/iocu_order/final.def"
gds = "build/iocu_order/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/iocu_order_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iocu_order_shift.sdc"]

# header and byte-enable memories
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# the slices' memories, simulated with the rest of the top
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# port budgets
[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.010, 0.650]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "disp_hold*"
modes = ["func"]
input_ns = [0.010, 0.660]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "disp_*"
modes = ["func"]
output_ns = [0.0, 0.740]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ret_*"
modes = ["func"]
input_ns = [0.010, 0.650]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "done_*"
modes = ["func"]
output_ns = [0.0, 0.650]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.010, 0.530]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.010, 0.650]
output_ns = [0.0, 0.650]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.010, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement, so the synthesized netlist has none"

# reserved header bits
[[allow]]
what = "unread_input"
names = ["req_header[56]", "req_header[57]", "req_header[58]", "req_header[59]", "req_header[60]", "req_header[61]", "req_header[62]", "req_header[63]"]
reason = "bits 63 to 56 of the request header are reserved and carry nothing that the ordering engine uses"
