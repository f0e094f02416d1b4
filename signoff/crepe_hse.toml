include = "signoff/crepe_hse.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/crepe_hse/1_synth.v"
odb = "build/crepe_hse/6_final.odb"
gds = "build/crepe_hse/6_final.gds"

# The requirements give the scan ports 4 ns without naming a mode, and the
# functional SDC must give every port a delay.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[mode]]
name = "func"
sdc = ["constraints/crepe_hse_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crepe_hse_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]
