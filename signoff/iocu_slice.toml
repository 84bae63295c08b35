include = "signoff/iocu_slice.limits.toml"
design = "designs/iocu_slice.json"
patience = 2

[files]
synth = "build/iocu_slice/synth.v"
def = "build/iocu_slice/final.def"
gds = "build/iocu_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/iocu_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iocu_slice_shift.sdc"]

# directory ways and write buffer
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# the ordering engine's memories, simulated with the rest of the top
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# port budgets
[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "wd_*"
modes = ["func"]
input_ns = [0.010, 0.650]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "disp_hold"
modes = ["func"]
output_ns = [0.0, 0.660]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "disp_*"
modes = ["func"]
input_ns = [0.010, 0.580]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "snp_*"
modes = ["func"]
input_ns = [0.010, 0.650]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.010, 0.650]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rret_*"
modes = ["func"]
input_ns = [0.010, 0.650]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "mreq_*"
modes = ["func"]
input_ns = [0.010, 0.650]
output_ns = [0.0, 0.650]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "inv_*"
modes = ["func"]
input_ns = [0.010, 0.650]
output_ns = [0.0, 0.650]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "done_*"
modes = ["func"]
input_ns = [0.010, 0.650]
output_ns = [0.0, 0.690]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.010, 0.690]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "evt_*"
modes = ["func"]
output_ns = [0.0, 0.690]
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

# coverage
[[coverage.exclude]]
module = "iocu_slice_control"
text = ["row_state[{1'b0, dispatch_row}] <= dispatch_lookup ? ROW_LOOKUP : ROW_READY;"]
reason = "dispatch_lookup is dispatch_write, and the enclosing if already requires dispatch_write, so the ROW_READY arm can never be taken"
