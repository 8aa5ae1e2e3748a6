include = "signoff/fre.limits.toml"
design = "design.json"

[files]
synth = "build/fre/synth/fre_synth.v"
def = "build/fre/final/fre.def"
gds = "build/fre/final/fre.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/fre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fre_shift.sdc"]

# PORT DRIVERS AND SCAN BUDGETS

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.178]
output_ns = [0.0, 0.178]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
