include = "signoff/crepe_hse.common.toml"
design = "eco/design.json"

[vars]
stage = "6_final"

[files]
synth = "build/eco/crepe_hse/1_synth.v"
odb = "build/eco/crepe_hse/$stage.odb"
gds = "build/eco/crepe_hse/6_final.gds"

# Release 1.1's routed database
[frozen]
start = "build/crepe_hse/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.2 changes two registers of the host interface by a functional ECO on release 1.1's routed database"
