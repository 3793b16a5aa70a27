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
