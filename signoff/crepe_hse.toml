include = "signoff/crepe_hse.common.toml"
design = "design.json"

# The logic checks can be run on an earlier stage with -D stage=3_place.
[vars]
stage = "6_final"

[files]
synth = "build/crepe_hse/1_synth.v"
odb = "build/crepe_hse/$stage.odb"
gds = "build/crepe_hse/6_final.gds"
