include = "signoff/iocu.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/iocu/synth.v"
def = "build/iocu/final.def"
gds = "build/iocu/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/iocu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iocu_shift.sdc"]

# hardened partitions
[[macro]]
name = "iocu_slice"
lef = "build/iocu_slice/iocu_slice.lef"
gds = "build/iocu_slice/final.gds"
lib = { slow = "build/iocu_slice/view_slow.lib", typical = "build/iocu_slice/view_typical.lib", fast = "build/iocu_slice/view_fast.lib" }

[[macro]]
name = "iocu_order"
lef = "build/iocu_order/iocu_order.lef"
gds = "build/iocu_order/final.gds"
lib = { slow = "build/iocu_order/view_slow.lib", typical = "build/iocu_order/view_typical.lib", fast = "build/iocu_order/view_fast.lib" }

# memories inside the partitions
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asynchronous block reset, released through the clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
reason = "asynchronous APB reset, released through the apb_pclk reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["*apb_bridge*request", "*apb_bridge*acknowledge", "*apb_bridge*alive"]
reason = "APB handshake: the request level enters the clk domain, and the acknowledge and clk-side alive levels enter the apb_pclk domain, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["*apb_bridge*hold_*", "*apb_bridge*result_*"]
reason = "the APB holding registers are read in the clk domain only under the synchronized request, and the clk-side result under the synchronized acknowledge, and neither changes while the handshake is open"

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement, so the synthesized netlist has none"

# coverage
[[coverage.exclude]]
module = "iocu_slice_control"
text = ["row_state[{1'b0, dispatch_row}] <= dispatch_lookup ? ROW_LOOKUP : ROW_READY;"]
reason = "dispatch_lookup is dispatch_write, and the enclosing if already requires dispatch_write, so the ROW_READY arm can never be taken"

# scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch stands before each partition's chain segment, where a chain enters it from the top or from another partition, so that shift data survives the clock skew between levels; it is transparent while the clock is low and holds nothing in functional mode"
