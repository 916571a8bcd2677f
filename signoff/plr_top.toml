# Sign-off of the top level with its four slices
include = ["signoff/plr_top.limits.toml", "signoff/plr_top.bumps.toml"]
design = "designs/plr_top.json"
patience = 6

[files]
synth = "build/plr_top/1_synth.v"
odb = "build/plr_top/6_final.odb"
gds = "build/plr_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/plr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/plr_top.shift.sdc"]

# Drivers and loads at every port, which the specification leaves to the block
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Ports that the specification gives no budget, with the budget of their neighbours
[[timing.port]]
name = "clk_axi_en"
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "rast*"
modes = ["func"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.940]

# In shift mode every port keeps its functional delay, so the bar is the smallest of them
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

# The slice, hardened and placed four times
[[macro]]
name = "plr_slice"
lef = "build/plr_slice/views/plr_slice.lef"
gds = "build/plr_slice/6_final.gds"
lib = { slow = "build/plr_slice/views/plr_slice_ss.lib", typical = "build/plr_slice/views/plr_slice_tt.lib", fast = "build/plr_slice/views/plr_slice_ff.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# Resets enter through their synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_axi_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through plr_reset_sync"

[[crossing]]
scheme = "static"
from = ["rst_n", "rst_axi_n"]
modes = ["shift"]
reason = "test_mode holds both synchronizers released during shift"

# Scan is stitched after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are swapped in and stitched by the flow's own script after synthesis"

# AXI4-Lite responses are OKAY (00) or SLVERR (10) only, so bit 0 of each is
# always 0 (interface specification, section Registers)
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the block answers OKAY or SLVERR only and never EXOKAY, so bit 0 of both responses is always 0"
