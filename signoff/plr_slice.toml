# Sign-off of the slice, hardened once and placed four times
include = "signoff/plr_slice.limits.toml"
design = "designs/plr_slice.json"
patience = 4

[files]
synth = "build/plr_slice/1_synth.v"
odb = "build/plr_slice/6_final.odb"
gds = "build/plr_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/plr_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/plr_slice.shift.sdc"]

# Drivers and loads at every port, which the specification leaves to the block
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Port budgets from the top's floorplan (design plan, timing budgets)
[[timing.port]]
name = "job_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "mreq_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = "irsp_*"
modes = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = "stat_*"
modes = ["func"]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "ireq_ready"
modes = ["func"]
input_ns = [0.0, 0.640]

[[timing.port]]
name = "ireq_*"
modes = ["func"]
output_ns = [0.0, 0.750]

[[timing.port]]
name = "rast_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "ft_*"
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

# In shift mode every port keeps its functional delay, so the bar is the smallest of them
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# Macros with our own behavioural models
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# The index tag SRAM of the top, which the slice's bench simulates around it
[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.sv"]

# Scan is stitched after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are swapped in and stitched by the flow's own script after synthesis"

# The index entry's attribute bits [15:4] carry nothing that the raster pipe
# takes, which receives bits [3:0] only (interface specification, index entry)
[[allow]]
what = "unread_input"
names = ["irsp_data[52]", "irsp_data[53]", "irsp_data[54]", "irsp_data[55]", "irsp_data[56]", "irsp_data[57]",
         "irsp_data[58]", "irsp_data[59]", "irsp_data[60]", "irsp_data[61]", "irsp_data[62]", "irsp_data[63]"]
reason = "attribute bits [15:4] of the index entry are not used by the slice; the raster pipe takes bits [3:0]"
