include = "signoff/leeward_viu.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/1_synth.v"
def = "build/flow/results/6_final.def"
gds = "build/flow/results/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan is stitched in the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement, so only the layout has scan"

# Reset pin into the synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
modes = ["func"]
reason = "rst_n is asserted asynchronously by the SoC and released through the two-stage synchronizer"

# Ignored immediate bits of both slots
[[allow]]
what = "unread_input"
names = ["bnd_data[12]", "bnd_data[13]", "bnd_data[14]", "bnd_data[15]", "bnd_data[16]", "bnd_data[17]", "bnd_data[18]", "bnd_data[60]", "bnd_data[61]", "bnd_data[62]", "bnd_data[63]", "bnd_data[64]", "bnd_data[65]", "bnd_data[66]"]
reason = "immediate bits 18:12 of each slot are ignored by every operation, as the interface document states"

# Ports that the specification gives no budget, and mode shift

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.300]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "bnd_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.360]

[[timing.port]]
name = "sts_*"
modes = ["shift"]
output_ns = [0.0, 0.360]

[[timing.port]]
name = "ld_*"
modes = ["shift"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "st_*"
modes = ["shift"]
output_ns = [0.0, 0.410]

# Drivers and loads of the neighbouring blocks
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# Two bumps a rail on M9, a quarter and three quarters up the core centre line
[power]
sources.VDD = [["M9", 79.76, 47.79], ["M9", 79.76, 139.05]]
sources.VSS = [["M9", 68.96, 47.79], ["M9", 68.96, 139.05]]
