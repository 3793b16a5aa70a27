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

# Bump pads over the block, fed at each crossing of the net's M8 and M9 under a 16 um pad
# Written by scripts/power_feed.tcl (make power-feed) from the power grid database
[power]
sources.VDD = [
    ["M9", 12.76, 13.76], ["M9", 12.76, 20.16], ["M9", 19.16, 13.76], ["M9", 19.16, 20.16],  # pad at 13.72, 14.41
    ["M9", 12.76, 103.36], ["M9", 12.76, 96.96], ["M9", 19.16, 103.36], ["M9", 19.16, 96.96],  # pad at 13.72, 97.61
    ["M9", 12.76, 180.16], ["M9", 12.76, 186.56], ["M9", 19.16, 180.16], ["M9", 19.16, 186.56],  # pad at 13.72, 180.81
    ["M9", 51.16, 52.16], ["M9", 51.16, 58.56], ["M9", 57.56, 52.16], ["M9", 57.56, 58.56],  # pad at 56.92, 56.01
    ["M9", 51.16, 135.36], ["M9", 51.16, 141.76], ["M9", 57.56, 135.36], ["M9", 57.56, 141.76],  # pad at 56.92, 139.21
    ["M9", 102.36, 13.76], ["M9", 102.36, 20.16], ["M9", 95.96, 13.76], ["M9", 95.96, 20.16],  # pad at 100.12, 14.41
    ["M9", 102.36, 103.36], ["M9", 102.36, 96.96], ["M9", 95.96, 103.36], ["M9", 95.96, 96.96],  # pad at 100.12, 97.61
    ["M9", 102.36, 180.16], ["M9", 102.36, 186.56], ["M9", 95.96, 180.16], ["M9", 95.96, 186.56],  # pad at 100.12, 180.81
    ["M9", 140.76, 52.16], ["M9", 140.76, 58.56], ["M9", 147.16, 52.16], ["M9", 147.16, 58.56],  # pad at 143.32, 56.01
    ["M9", 140.76, 135.36], ["M9", 140.76, 141.76], ["M9", 147.16, 135.36], ["M9", 147.16, 141.76],  # pad at 143.32, 139.21
]
sources.VSS = [
    ["M9", 15.96, 55.36], ["M9", 15.96, 61.76], ["M9", 9.56, 55.36], ["M9", 9.56, 61.76],  # pad at 13.72, 56.01
    ["M9", 15.96, 138.56], ["M9", 15.96, 144.96], ["M9", 9.56, 138.56], ["M9", 9.56, 144.96],  # pad at 13.72, 139.21
    ["M9", 54.36, 10.56], ["M9", 54.36, 16.96], ["M9", 60.76, 10.56], ["M9", 60.76, 16.96],  # pad at 56.92, 14.41
    ["M9", 54.36, 100.16], ["M9", 54.36, 93.76], ["M9", 60.76, 100.16], ["M9", 60.76, 93.76],  # pad at 56.92, 97.61
    ["M9", 54.36, 176.96], ["M9", 54.36, 183.36], ["M9", 60.76, 176.96], ["M9", 60.76, 183.36],  # pad at 56.92, 180.81
    ["M9", 105.56, 55.36], ["M9", 105.56, 61.76], ["M9", 99.16, 55.36], ["M9", 99.16, 61.76],  # pad at 100.12, 56.01
    ["M9", 105.56, 138.56], ["M9", 105.56, 144.96], ["M9", 99.16, 138.56], ["M9", 99.16, 144.96],  # pad at 100.12, 139.21
    ["M9", 137.56, 10.56], ["M9", 137.56, 16.96], ["M9", 143.96, 10.56], ["M9", 143.96, 16.96],  # pad at 143.32, 14.41
    ["M9", 137.56, 100.16], ["M9", 137.56, 93.76], ["M9", 143.96, 100.16], ["M9", 143.96, 93.76],  # pad at 143.32, 97.61
    ["M9", 137.56, 176.96], ["M9", 137.56, 183.36], ["M9", 143.96, 176.96], ["M9", 143.96, 183.36],  # pad at 143.32, 180.81
]

# The project's own power goal for release 1.1: the workload at most 110 mW,
# from 153.4 mW in release 1.0, with the macro clocks gated by their enables
[[goal]]
figure = "power_mw"
max = 110

# Block views for the top level, committed and rebuilt by make abstracts
[[rebuilt]]
committed = "views/leeward_viu.lef"
built = "build/flow/results/leeward_viu.lef"

[[rebuilt]]
committed = "views/leeward_viu_ss.lib"
built = "build/flow/results/leeward_viu_ss.lib"

[[rebuilt]]
committed = "views/leeward_viu_ff.lib"
built = "build/flow/results/leeward_viu_ff.lib"
